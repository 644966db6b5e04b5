Top outline, the routing band and its removal
=============================================

The outline goals ask for at most 23,600 um² of die for the partition and 110,000 um² for the top, and the utilization targets for at least 63% in the partition and 62% flat at the top, both counted at placement. The top of ``t-route-m9`` had a 39 um north strip over the row of partitions, a die of 442.908 x 260.010 um (115,160 um²) and 59.1% placed. At 62% the top's placed content (67,200 um²) needs a core of at most 108,300 um², a north strip of 26.7 um at most, and that strip also meets the 110,000 um² goal. The partition's outline meets its goal as it is (107.352 x 212.760 um, 22,840 um²) and is unchanged.

The strip was 39 um because the partitions' abstract blocked M1 to M6 over their whole area, so the roughly 1,400 east-west nets of the top had only the strip's M4 and M6. We moved part of them into a band along the partitions' north edge, in three steps, and then widened the strip until the top routed.

Runs
----

========================== =========== ============================================================== ==========================================
run                        level       change                                                         result
========================== =========== ============================================================== ==========================================
``p-route-band20``         partition   routing obstructions on M4 and M6 over the north 20 um,        1,162 router violations left, all in the
                                       cells left in the band                                         band (cells there need M4 among them)
``p-route-band20-norows``  partition   no rows under the band                                         183 left: 117 M4 shorts at the north pins,
                                                                                                      the rest where the core grew denser
``p-route-band16``         partition   16 um band, obstructions stop 1 um short of the north edge,    0 violations, +14.7 ps setup, +14.3 ps
                                       scan pins below the band, routability-driven placement         hold, 84,782 cells
``t-route-band-26``        top         26 um strip, band free on M4 and M6 in the abstract            global route 32,597 tracks over after 28
                                                                                                      rounds, stopped
``t-route-band-26-m5``     top         as above, M5 in the band given as drawn, so that the top        40,831 over after 15 rounds, stopped
                                       can reach the band's M4 from above
``t-route-band-32``        top         32 um strip                                                    4,072 over when global route gave up
                                                                                                      (2,076 on M4), stopped before routing
``t-route-band-34``        top         34 um strip, strip placed at a density of 0.72, not 0.85       1,309 over; router left 56 spacing faults
                                                                                                      beside partition pins on M5 (see below)
``t-route-band-34b``       top         M5 blocked whole again, band boxes kept apart from the         1,579 over after global route; router
                                       block's box                                                    and ECO close with no violation
``t-route-band-34c``       top         as above, hold repaired in the ECO alone                       2,284 over after global route; no
                                                                                                      violation, +47.1 ps setup, +4.6 ps hold
========================== =========== ============================================================== ==========================================

Cause
-----

At 26 um the strip holds the top's own 7,000 um² of cells and the two trackers (1,425 um²) in 11,460 um², about 74% full, before any wire crosses it. The global route's congestion was 85% horizontal, between 210 and 250 um in y, which is the strip and the upper half of the band. The band's lower half stayed almost empty: a top wire can enter the band's M6 from M7 anywhere, but its M4 only from the 3 um channels, because M5 is the partitions' own layer there. Giving M5 as drawn in the band did not help either, because the partitions' 433 north pins run down through it on M5 (58% of the band's M5 was drawn), and it brought the router's spacing faults below. At 32 and 34 um the overflow fell to a few thousand tracks, mostly on M4, on short runs in the strip.

So the band carries a share of the buses, worth about 5 um of strip, but the strip is set by its cells and macros as much as by the buses. Reaching 62% needs the trackers or part of the top's logic out of the north strip, or the buses' width reduced, which are architecture changes and are not part of this run.

The partition pays for the band with 1,700 um² of rows that it no longer has. Its utilization over its rows rose from 65.1% to 70.2% placed, and it still routes clean.

Spacing faults at the partition pins
------------------------------------

With M5 given as drawn in the band, the router left 56 spacing faults on M5 in the routed top, 14 in each partition copy, each between the top's wire into a partition pin and the partition's blocked area beside it. The same wires into the same kind of pins were clean when the abstract blocked M5 with one box. A check of the routed top against an abstract whose M4, M5 and M6 were single boxes found none of the 52 at the south edge (and 20,671 other faults, from the top's wires in the band). The router reads a pin that lies in a box of its own differently from one in a merged outline, so the abstract now keeps M5 as one box, and on M4 and M6 keeps the band's drawn shapes 0.1 um clear of the block's box and of the 1 um strip along the north edge.

Fourth attempt: the band given back
-----------------------------------

The figures above show why the band could not close the gap. Its 16.2 um of rows, 1,704 um² in each copy and 6,816 um² over the four, bought about 5 um of north strip, which is 2,204 um² of the top's core. Flat utilization counts the partitions' empty rows against the top just as it counts the strip, so the band lost about three times the area that it saved.

We therefore took the band out and gave its height back to the partition's rows. The partition's core is now 105.192 x 194.400 um, which holds the same cells at the row utilization that the band layout had already routed (70.6% at placement, against 70.2% over the rows before), and the top's north strip returns to the 39 um that carries every bus without the band (``t-route-m9`` routed there). The abstract blocks M1 to M6 over the whole partition again, and the cut of the band, its routing obstructions and the row removal are gone from the scripts.

========================== =========== ============================================================== ==========================================
run                        level       change                                                         result
========================== =========== ============================================================== ==========================================
``p-route-noband``         partition   no band, core 16.2 um lower, scan pins 2 to 12 um below the    0 violations, +18.3 ps setup, +13.1 ps
                                       north edge                                                     hold, 84,207 cells, 6 minutes
``t-route-noband``         top         39 um strip over the shorter partitions                        global route with no overflow, 0 router
                                                                                                      violations, +9.5 ps setup, +6.9 ps hold
                                                                                                      in the flow, 59,791 cells
========================== =========== ============================================================== ==========================================

The top's routing stage took 1.5 minutes, against 6.6 on the band layout of the release, whose global route had ended with 2,284 tracks over after its extra rounds. The project's utilization check on the two placed databases::

   top flat 63.16% (at least 62%, at most 75%): cells and taps 54243 um2, macros 13023 um2 over a core of 106507 um2, with 4 copies of the partition
   partition 70.61% (at least 63%, at most 75%): cells and taps 11539 um2, macros 2899 um2 over a core of 20449 um2

Result
------

============ ============================ ============= ================== ===============
level        die                          die area      utilization,       goal
                                                        placement
============ ============================ ============= ================== ===============
partition    107.352 x 196.560 um         21,101 um²    70.6%              at most 23,600
                                                                           um², 63%
top          442.908 x 243.810 um         107,985 um²   63.2% flat         at most 110,000
                                                                           um², 62%
============ ============================ ============= ================== ===============

Both levels now meet their outline goals and utilization targets at placement, and the two pending rows for the top's outline and utilization are removed. The band's three attempts stay above as the record of why it was dropped.
