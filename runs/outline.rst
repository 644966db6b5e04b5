Top outline and the routing band
================================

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

Result
------

============ ============================ ============= ================== ===============
level        die                          die area      utilization,       goal
                                                        placement
============ ============================ ============= ================== ===============
partition    107.352 x 212.760 um         22,840 um²    70.2% (65.1% of    at most 23,600
                                                        the whole core)    um², 63%
top          442.908 x 255.150 um         113,008 um²   60.3% flat         at most 110,000
                                                                           um², 62%
============ ============================ ============= ================== ===============

The partition meets both. The top misses its outline goal by 2.7% and its utilization target by 1.7 points after three attempts at the band and strip (26, 32 and 34 um), and both stand in the pending list with this cause. The die is 2,152 um² smaller than before.
