Runs
====

Every run that decided something, failed ones too. Slack is at SS with 5% OCV and 30 ps of setup uncertainty unless a row says otherwise; hold is at FF. Figures that rest on the SRAM macros' abstract views are estimates. The work tree of each run is named by the commit that followed it, since several runs were made on uncommitted work.

================================= =============== ================== ========= ========== ======== ========== ===== =============== ================================================
run                               level           stage reached      WNS (ps)  TNS (ps)   hold     overflow   DRC   cells / area    what it decided
================================= =============== ================== ========= ========== ======== ========== ===== =============== ================================================
``p-synth-depth32``               partition       synthesis          -322      -493,055                               117,795         too large for the plan and for sign-off
``p-synth-depth-trials``          partition       synthesis                                                           see below       ``QUEUE_DEPTH`` of 16
``p-place-depth32-a``             partition       placement          -139      -22,800                                                RTL paths and repair before legalizing
``p-place-depth32-b``             partition       placement          +49       0          -8.8     2 edges               119,866        synthesis derate 10%, repair_timing -setup
``p-place-depth16``               partition       placement          +57       0                                         75,677         utilization 65.1% after repair
``p-route-depth16``               partition       ECO, GDS           +27       0          +14.6    0          0     83,331 /        first routed partition (``354f2fd``)
                                                                                                                     11,837 um2
``p-signoff-layout``              partition       sign-off subset    +27       0          +14.0    0          0     80,508 placed   slack, clocks, routing pass; 10 slew misses
``t-floorplan-variants``          top             placement                                                                         band over the partitions, 3 um channels
``t-place-stub``                  top             placement          -483      -435,000   -15      0                                  RTL pipelining of router and returns
``t-place-handoff``               top             placement          -196      -22,526                                                timing repair at placement
``t-place-repair``                top             placement          +77       0          -20.5                          41,590         met with ideal clocks 
``t-route-first``                 top             global route       +0.8      0          +10.0    5,359                            tree added 9,800 hold cells, then stopped
``t-place-dfi-pins``              top             placement          0         0          +14.6    0                                DFI pins under their partition pins
``t-cts-leaf-chains``             top             clock tree         -6.1      -6.1       +4.1                                      scan chains dealt out by clock leaf
``t-route-34um``                  top             detailed route     -10.0                +6.5     0                                28,163 router violations left, stopped
``t-place-port-halves``           top             placement                                        14,348                           ports held to halves, taken back
``t-route-42um``                  top             ECO, GDS           +22.8     0          +6.7     0          0     61,772 /        quarter-track reserve; first routed top
                                                                                                                    9,561 um2
``t-route-39um``                  top             ECO, GDS           -11.3     -24.3      +6.5     0          0     68,059 /        new partition views; channel scan hops
                                                                                                                    9,973 um2
``p-signoff-whole-1``             partition       sign-off, whole                                                                   23 pass; structure, IR, gatesim, record fixed
``p-signoff-whole-2``             partition       sign-off, whole    +13.4     0          +13.5    0          0     73,046 synth    24 pass; clock slew at macro leaves, see
                                                                                                                                    partition_signoff.rst
``p-signoff-layout-2``            partition       sign-off subset    +16.8     0          +12.2    0          0                     clocks, slack, electrical, routing pass after the
                                                                                                                                    macro-leaf drivers
``t-route-39um-main``             top             ECO, GDS           -27.5     -6,621     +6.4     0          0     68,537          current partition views; DFI outputs miss; scan
                                                                                                                                    shift and equivalence of the routed top pass
``p-route-freeze``                partition       ECO, GDS           +28.7     0          +12.8    0          0     83,677          all-bank refresh wait on the free clock; outline
                                                                                                                                    held fixed (bit for bit as before)
``t-route-main-2``                top             ECO, GDS           +9.1      0          +8.2     0          0     61,534          on those views; DFI outputs met
``t-signoff-slack-1``             top             sign-off subset    -9.9      -9.9       +5.6                                      scan hop out of partition 3 over 120 um, see
                                                                                                                                    top_signoff.rst
``p-route-scanband``              partition       ECO, GDS           +12.1     0          +12.9    0          0     84,208          scan pins in one band at the north end
``t-route-scanband``              top             ECO, GDS           +23.1     0          +6.4     0          0     66,681          hops across the channels; sign-off slack passes
``p-idle-power-3``                partition       power                                                                             idle 5.61% of full load (1.625 of 28.977 mW)
``p-signoff-whole-3``             partition       sign-off, whole                                                                   SIGNOFF PASS, 27 checks; +11.4 ps setup, +12.7 ps hold
``t-signoff-whole-1``             top             sign-off, whole                                                                   23 pass; ir (stale feed points), drc (M9 width), clocks (60.1 ps),
                                                                                                                                    levels (ran before the partition's run) fail
``t-signoff-ir-2``                top             sign-off ir                                                                       0.867% VDD, 0.922% VSS with clipped feed points; partitions' current left out
``t-eco-clock-leaf``              top             ECO trial                                                                         leaf sized up, moved 7.5 um, 67.5 ps at TT; dropped
``t-route-m9-nomargin``           top             ECO, GDS           +1.3      0          +6.4     0          0     64,654          2 um M9 straps in pairs every 6 um; tracker leaf driver upsized
``t-route-m9``                    top             ECO, GDS           +15.5     0          +6.4     0          0     64,654          ECO repairs setup to a 15 ps margin
``t-idle-power-1``                top             power                                                                             idle 12.35% of full load (17.828 of 144.312 mW)
``t-signoff-whole-2``             top             sign-off, whole    +36.6     0          +5.8                                      26 pass; clocks and drc pass every item, fail on stale pending rows; goals open
``t-signoff-cd``                  top             sign-off subset                                                                   clocks and drc alone without those rows: both pass
``t-eco-rcx``                     top             ECO, fill          +13.9     0          +6.4     0          0     64,658          routed stages extracted as sign-off does, ECO setup margin 5 ps
``p-route-band20``                partition       detailed route                                              1,162                 cells left in the band need M4 among them
``p-route-band20-norows``         partition       detailed route                                              183                   no rows under the band; M4 shorts at north pins
``p-route-band16``                partition       ECO, GDS           +14.7     0          +14.3    0          0     84,782          16 um band without rows, 1 um pin reach
``t-route-band-26``               top             global route                                     32,597                           26 um strip over the band: stopped
``t-route-band-26-m5``            top             global route                                     40,831                           M5 drawn in the band: stopped
``t-route-band-32``               top             global route                                     4,072                            32 um strip: stopped
``t-route-band-34``               top             ECO, GDS           +13.1     0          +5.8     1,309      56    69,142          34 um strip; spacing faults at partition pins
``t-route-band-34b``              top             ECO, GDS           +33.8     0          +6.9     1,579      0     58,197          M5 blocked whole; 8,335 hold cells
``t-route-band-34c``              top             ECO, GDS           +47.1     0          +4.6     2,284      0     57,643          hold in the ECO alone; 8,434 hold cells (final)
``p-signoff-whole-4``             partition       sign-off, whole                                                                   27 pass; gatesim fails on a bench baseline fault
``p-signoff-whole-5``             partition       sign-off, whole    +16.1     0          +13.9               0                     SIGNOFF PASS, 28 checks, outline goal met
``t-signoff-whole-3``             top             sign-off, whole    +49.4     0          +4.6                0     55,990 placed   27 pass; ir stopped on stale feed points; goals open
``t-signoff-ir-3``                top             sign-off ir                                                                       stopped unfinished with its session
``t-signoff-ir-4``                top             sign-off ir                                                                       1.339% VDD, 1.759% VSS on the final top; both pass
``clean-rebuild``                 both            ECO, GDS, views                                                                   clean checkout of 917e852: both layouts the same bit for bit
``p-signoff-release``             partition       sign-off, release  +16.1     0          +13.9               0                     SIGNOFF PASS, 29 checks, with --release
``t-signoff-release``             top             sign-off, release  +49.4     0          +4.6                0     55,990 placed   29 pass; goals fail on the two listed items
``p-idle-power-release``          partition       power                                                                             idle 5.54% of full load (1.598 of 28.854 mW)
``t-idle-power-release``          top             power                                                                             idle 12.49% of full load (17.907 of 143.386 mW)
``ci-local-release``              both            CI                                                                                15 steps pass, one listed miss, about 31 minutes
``p-route-noband``                partition       ECO, GDS           +18.3     0          +13.1    0          0     84,207          band taken out, core 16.2 um lower; 70.6% placed
``t-route-noband``                top             ECO, GDS           +9.5      0          +6.9     0          0     59,791          39 um strip over it; 107,985 um2 die, 63.2% flat
``t-signoff-quick-noband``        top             sign-off subset    +10.4     0          +6.9                                      slack, clocks, electrical, ir pass in the working build
``unit-partition-smoke``          partition       simulation                                                                        partition smoke bench fixed; a unit test in both simulators
``p-signoff-whole-6``             partition       sign-off, whole    +15.6     0          +12.9               0                     SIGNOFF PASS, 28 checks; 21,101 um2 die
``t-signoff-whole-4``             top             sign-off, whole    +10.4     0          +6.9                0     57,949 placed   28 pass; goals open on column slots alone
``ci-local-noband``               both            CI                                                                                16 steps pass, no listed miss, 1,805 s
``p-signoff-release-2``           partition       sign-off, release                                                                 stopped unfinished after 30 minutes, 12 checks passed
``t-signoff-release-2``           top             sign-off, release                                                                 stopped unfinished after 30 minutes, 12 checks passed
``t-signoff-release-3``           top             sign-off, release  +10.4     0          +6.9                0     57,949 placed   29 pass; goals fail on the listed column-slot item alone
``t-eco-dfi-delay-2``             top             ECO, GDS           +9.9      0          +3.6     0          0     60,186          two delay buffers on the DFI clock branch: 9,736
                                                                                                                                    hold cells, 2,800 into the DFI registers; dropped
``t-eco-dfi-delay-1``             top             ECO, GDS           +10.4     0          +6.9     0          0     59,543          one delay buffer: DFI registers 22.4 ps before the
                                                                                                                                    mean at SS, 9,094 hold cells (335 on DFI outputs)
``t-signoff-clocks-dfi``          top             sign-off clocks                                                                   clocks pass; port skew 22.2 ps at SS, 10.7 ps at FF
``p-signoff-whole-7``             partition       sign-off, whole    +15.6     0          +12.9                                      SIGNOFF PASS, 28 checks; mutants 29 of 30, 19 of 20
``t-signoff-whole-5``             top             sign-off, whole    +11.3     0          +6.9                                       SIGNOFF OPEN, goals on column slots alone; port skew 22.2 ps at SS
``p-signoff-release-3``           partition       sign-off, release                                                                 stopped twice by the OOM killer beside the top's runs; no verdict
``t-signoff-release-4``           top             sign-off, release                                                                 29 pass; failed: goals
``p-signoff-release-4``           partition       sign-off, release  +15.6     0          +12.9                                      SIGNOFF PASS, 29 checks, record 22 of 22; alone at 14 cores
``p-signoff-whole-8``             partition       sign-off, whole    +15.6     0          +12.9                                      SIGNOFF PASS, 29 checks; commit 3c66de3's testbench, mutants 29 of 30, 20 of 20
``t-signoff-whole-6``             top             sign-off, whole    +11.3     0          +6.9                                       SIGNOFF OPEN, goals on column slots alone; commit 3c66de3's testbench
``t-route-burst-south``           top             ECO, GDS           +9.7      0          +2.0     0          33    65,237          slot release from the partitions' south-edge bursts;
                                                                                                                                    33 router violations in the north strip
``t-route-burst-north``           top             detailed route                                   191,765                          bursts at the partitions' north edge: tracker decode
                                                                                                                                    in mid-strip, stopped
``p-route-faults``                partition       ECO, GDS           +23.4     0          +13.6    0          0     88,238          scheduler mends (``7f7b8ce``)
``t-route-faults``                top             ECO, GDS           +8.7      0          +6.7     0          0     59,643          scheduler mends, slot release 32 cycles after
                                                                                                                                    the response
``p-signoff-whole-9``             partition       sign-off, whole    +28.7     0          +13.3                     76,984 synth    SIGNOFF PASS, 28 checks; ``7f7b8ce``, 1,299 s
``t-signoff-whole-7``             top             sign-off, whole    +7.8      0          +6.7                      39,016 synth    SIGNOFF OPEN, goals on column slots alone;
                                                                                                                                    ``7f7b8ce``, 1,725 s
``p-signoff-release-5``           partition       sign-off, release  +28.7     0          +13.3                                     SIGNOFF PASS, 29 checks, record 22 of 22; ``fa16fce``
``t-signoff-release-5``           top             sign-off, release  +7.8      0          +6.7                                      SIGNOFF FAIL on the column-slot row alone, 29 passed,
                                                                                                                                    record 23 of 23; ``bfe3a11``, mutants 29 of 30, 20 of 20
``p-signoff-release-6``           partition       sign-off, release  +28.7     0          +13.3                                     SIGNOFF PASS, 29 checks, record 22 of 22; ``bfe3a11``,
                                                                                                                                    mutants 29 of 30, 20 of 20
``p-route-urgency``               partition       ECO, GDS           +22.5     0          +13.5    0          0     89,389          urgency lift and refresh-state flag (``758715d``,
                                                                                                                                    ``5c0b9a0``)
``t-route-urgency-1``             top             ECO, GDS           +38.1     0          +5.4     0          0     58,196          first layout of those mends (``758715d``)
``p-signoff-whole-10``            partition       sign-off, whole    +24.3     0          +13.5                     77,393 synth    SIGNOFF PASS, 28 checks; ``758715d``; new
                                                                                                                                    survivor 104 (lift of write entry 2)
``t-signoff-whole-8``             top             sign-off, whole    +38.2     0          +5.4                      39,215 synth    SIGNOFF FAIL on IR, VSS 2.96% in the row under a
                                                                                                                                    tracker; ``758715d``; new survivor 0
``flat-timing-758715d``           both            flat timing        +22.5     0          -1.0                                      DFI output's reference register inside a
                                                                                                                                    partition: ECO takes 30 ps more hold
``t-route-urgency``               top             ECO, GDS           +48.7     0          +7.3     0          0     60,665          M5 straps 1 um from the trackers; DFI outputs'
                                                                                                                                    hold 30 ps tighter (``5c0b9a0``)
``p-signoff-whole-11``            partition       sign-off, whole    +24.3     0          +13.5                     77,393 synth    SIGNOFF PASS, 28 checks; ``5c0b9a0``; mutants
                                                                                                                                    29 of 30, 20 of 20
``t-signoff-whole-9``             top             sign-off, whole    +49.9     0          +7.3                      39,215 synth    SIGNOFF OPEN, goals on column slots alone;
                                                                                                                                    ``5c0b9a0``; IR 1.582%, flat hold +7.3 ps
``p-signoff-release-7``           partition       sign-off, release  +24.3     0          +13.5                                     SIGNOFF PASS, 29 checks, record 22 of 22;
                                                                                                                                    ``6242931``, mutants 29 of 30, 20 of 20
``t-signoff-release-6``           top             sign-off, release  +49.9     0          +7.3                                      SIGNOFF FAIL on the column-slot row alone, 29
                                                                                                                                    passed, record 23 of 23; ``6242931``, mutants 29
                                                                                                                                    of 30, 20 of 20
``p-route-resetcut``              partition       ECO, GDS           +22.0     0          +12.4    0          0     90,348          refresh state counted on the pins (``07e07e1``)
``t-route-resetcut``              top             ECO, GDS           +91.2     0          +6.5     0          0     60,680          on those views (``07e07e1``)
``p-signoff-whole-12``            partition       sign-off, whole    +22.7     0          +12.4                     78,343 synth    SIGNOFF PASS, 28 checks; ``07e07e1``; new
                                                                                                                                    survivor 110 (``late`` of write entry 11)
``t-signoff-whole-10``            top             sign-off, whole    +91.3     0          +6.6                      39,406 synth    SIGNOFF OPEN, goals on column slots alone;
                                                                                                                                    ``07e07e1``; IR 1.592%, flat hold +6.5 ps
``p-signoff-release-8``           partition       sign-off, release  +22.7     0          +12.4                                     SIGNOFF PASS, 29 checks, record 22 of 22;
                                                                                                                                    ``7f40d65``, mutants 29 of 30, 20 of 20
``t-signoff-release-7``           top             sign-off, release  +91.3     0          +6.6                                      SIGNOFF FAIL on the column-slot row alone, 29
                                                                                                                                    passed, record 23 of 23; ``7f40d65``, mutants 29
                                                                                                                                    of 30, 20 of 20
``memory-bist-final``             both            final netlists                                                                    six BIST cases pass on the routing-band netlists
``bench-workload``                top             simulation                                                                          55% of column slots, see below
``bench-workload-open-page``      both            simulation                                                                          63% of column slots, not in the design
``bench-workload-port-holding``   both            simulation                                                                          56% of column slots, not in the design
``mutants-partition``             partition       sign-off mutants                                                                  19 of 30 and 9 of 20 caught
``mutants-top``                   top             sign-off mutants                                                                  28 of 30 and 20 of 20 caught
``murphi``                        both            model check                                                                       both models pass, one deadlock found
``scan-shift-partition``          partition       final netlist                                                                     16 chains of 857 and 858 shift, reset check pass
``scan-shift-top``                top             scan-stage netlist                                                                17 chains shift, but the current top has no scan
``equivalence``                   both            equivalence                                                       83,227 /        routed partition and synthesized top proved
                                                                                                                    37,991 cells    against the RTL, under a minute each
``flat-placed-top``               both            flat timing        +44.2     0          -16.0                                     ideal clocks on the placed top; mesh inputs need
                                                                                                                                    the top's hold repair
``idle-power-partition``          partition       power                                                                             idle 15.66% of full load, over 15%: the root
                                                                                                                                    gate stays open through T_RFC
``ir-partition``                  partition       sign-off ir                                                                       0.73% at a macro edge, then 0.26% with M5
                                                                                                                                    straps every 2.7 um, estimates
``memory-bist``                   both            final netlists                                                                    BIST from APB, from the pin and with a planted
                                                                                                                                    fault passes on both routed netlists; 2,568 cycles
================================= =============== ================== ========= ========== ======== ========== ===== =============== ================================================

Queue depth
-----------

The first synthesis of the full partition, at the planned 32 entries per queue, gave 117,795 cells, well over the 72,000 planned and over the roughly 110,000 that the sign-off command fits on this machine. Trial syntheses at other depths gave:

=========== ========
depth       cells
=========== ========
12          66,666
16          74,990
20          84,285
24          95,169
32          117,795
=========== ========

16 is nearest 72,000, so ``QUEUE_DEPTH`` is 16. The write watermarks and the router's rank cap follow it (12, 4 and 12). With later RTL changes the partition synthesizes to 72,436 cells at this depth.

Partition placement
-------------------

The first placement at depth 32 missed by 139 ps. The worst paths were the command register to the bank state's busy flags (35 levels), a write entry's wait flag to the picker's write-ready summary (19 levels on weak RVT cells over long wires) and the RAA counters into the refresh bank choice (29 levels). Synthesis then timed with a 10% late derate, 5% above the layout's, and placement ran ``repair_timing -setup`` before legalizing. The next run met with +49 ps.

=================== =========== ===========
figure              before      after
=================== =========== ===========
WNS                 -139 ps     +49 ps
TNS                 -22.8 ns    0
=================== =========== ===========

Partition routing and sign-off subset
-------------------------------------

The depth-16 partition went through the clock tree, routing, a scripted ECO and fill with no overflow and no router violation. A sign-off run limited to slack, electrical, clocks, placement and routing read:

::

   placement  pass  check_placement: clean; taps at most 12.42 um (30 allowed)
   routing    pass  router_violations 0
   slack      pass  setup_slack_func_SS 0.0267 ns, hold_slack_func_FF 0.0140 ns
   clocks     pass  clock_skew 0.019 ns, clock_latency 0.264 ns, clock_slew 51.4 ps (60 allowed)
   electrical fail  slew/func/SS: 10 pins over; worst rebuffer470/A 0.322 ns (at most 0.32)

The ten slew misses are the open item of this level's layout. The whole sign-off (function, logic, power, IR, DRC and LVS) has not been run yet.

Top floorplan
-------------

The plan's floorplan (30 um north strip, 5 um channels) gave 57.7% flat utilization, and its global route was crowded in the middle of the north strip, where 1,000 to 1,400 nets cross, more than the 800 planned. Leaving a 20 um band of M4 and M6 free along the partitions' north edge (with M5 open at the pin feeds) let those buses run over the partitions, and with 3 um channels and narrower strips the flat figure rose to 61.5% (62.5% estimated after the top's scan swap) with no global-route overflow. With M5 closed in the band, or without the band, the router's forecast did not route. These runs used build-only partition views.

Top placement
-------------

On a stub of the partition whose pins all had 350 ps of setup and clock-to-output, the first placement missed by 483 ps. The worst paths were the router's data registers, whose select fanned out to 1,024 bits for each partition, and the response merge and register file fed from partition 3 across 280 to 390 um. Registered copies of the select and a return stage next to each partition went into the RTL. On the partition's real hand-off views, after further rounds of the same kind, placement still missed by 180 to 196 ps, the worst path being the ingress grant loop. A ``repair_timing -setup`` step before legalizing, as the partition's placement already has, then met with +77.3 ps and no negative slack (ideal clocks; hold at -20.5 ps before the clock tree). The top has not yet been taken past placement: its global route overflows, because the 4.1 um west strip is too narrow for the 641 nets that cross it and the clock tree adds about 10,000 hold buffers.

Top routing
-----------

The first attempt at the top stopped in global routing with 5,359 overflowing gcell edges, and its clock tree stage had added 9,800 hold cells before hold repair hit its cap. Three faults sat behind the overflow. The 4 um west strip held the APB bridge, test control and the scan enable's buffer tree, and about 600 nets had to leave it through its two ends. The DFI die pins were placed by wire length before their registers stood, so the south strip carried long east-west jogs (334% of capacity under partition 3). The DFI reset gates were not held to the south strip, and their nets crossed the die twice. We moved every west pin beside the north strip, next to its logic, and left the west strip (now 2 um) to the wires down to partition 0's scan pins. Each DFI die pin now sits on the M5 track of the partition pin that its port register takes, the south strip is 6 um, and the port buffers go in before placement so that each lands in its port's strip. The placed global route then had no overflow.

Most hold cells of the first tree were on scan hops. The chains had been stitched by location before the tree stood, and two hops in three joined flip-flops on different leaf nets. At FF, before repair, every hop within a leaf met hold by more than 10 ps, while of the hops across leaves 370 missed and 5,335 met by under 10 ps. The tree stage now deals each chain's flip-flops out again by whole leaves, in bands by height, from the leaf nearest partition 3's scan_out westwards. Hold cells on scan inputs fell from about 7,000 to about 150. The hold margin at the top is 4 ps, since the top has no paths inside a block that flat timing reads worse.

The north strip was then the limit. About 1,400 nets cross the middle of the die there, 576 of them the two ports' beat buses, which every partition takes. At 34 um and full track capacity the global route showed no overflow, but the router stopped improving::

   [INFO DRT-0199]   Number of violations = 28163.
   [INFO DRT-9984] Why: the count falls too slowly to reach 0 (41616 to 30761 in 16 passes).

Holding each port's logic to its own half of the strip crowded both halves against the middle (14,348 overflowing edges) and was taken back. What worked was to spread the mesh pins evenly over their partitions, which keeps each port's ingress over its own partitions, and to give the global route the quarter-track reserve that the platform's own flow uses. With the reserve, 565 gcell edges exceeded the reserve (none exceeded the tracks), the router's forecast fell from 7.5% of the die over what detailed routing can fill to 0.5%, and the router closed in a few passes. The strip went from 42 um back to 39 um with the router still clean, so that the placed flat utilization stays above 59%.

Two kinds of half-cycle path were left. The lockup latches now stand beside the scan_out pins, and the repair no longer buffers the 48 scan hops between partitions, whose buffers could only stand in the strips and made the way over 300 um long. The last miss is such a hop::

   u_subchannel1/scan_out[10] (subchannel_scheduler)   423.6  1050.7 v
   u_subchannel2/scan_in[10] (subchannel_scheduler)      7.7  1058.4 v
                                                              -11.3   slack (VIOLATED)

Of the 476 ps, the partition spends 424 ps from its clock pin to scan_out, and partition 2's clock pin is 28 ps earlier than partition 1's. A lockup latch beside each scan_out pin inside the partition would leave the top enough. The equalization of the partitions' clock pins at the top was not tried.

=============================== ================ ================ ================
figure                          first attempt    ``t-route-42um`` ``t-route-39um``
=============================== ================ ================ ================
global route overflow           5,359 edges      0                0
router violations               not reached      0                0
setup WNS at SS                 not reached      +22.8 ps         -11.3 ps
hold WNS at FF                  not reached      +6.7 ps          +6.5 ps
hold cells                      9,800 (capped)   about 13,000     18,548
north strip                     30 um            42 um            39 um
flat utilization, routed                                          62.0%
flat utilization, placed                                          59.1%
=============================== ================ ================ ================

The hold cells are still the open item. Of the 18,548, about 4,400 pad the mesh input registers, 6,100 the partitions' DFI data into the DFI port registers and 3,200 the DFI outputs. All three are port or block boundaries with no common clock path to credit: with 5% derates on a tree of about 240 ps at FF, the early and late arrivals differ by about 24 ps before the 8 ps of hold uncertainty. A tree that clocks the partitions' pins a little later against the DFI registers, and the mesh input registers a little earlier, would spare most of them; building such skew with the tree builder's own latency option disturbed the whole tree and was not kept. The flat utilization reaches the 62% target only with these cells counted. Reaching it at placement would take about 3,400 um2 less core, which is 8 um of the north strip; the congestion above says that needs the band of free M4 and M6 over the partitions' north edge that the earlier floorplan trials assumed, and the partition's abstract blocks every layer today.

The top's make still rebuilds the partition when it has no database of its own, because the partition's view files have rules in the main Makefile. These runs passed ``-o build/handoff/subchannel_scheduler/views.stamp -o build/handoff/subchannel_scheduler/subchannel_scheduler.gds`` to make.

Sustained workload
------------------

The workload run printed 73% of column slots on the RTL at depth 32 and 55% at depth 16: ``window of 2500 cycles: 2793 column commands, 2764 ACT``. Every access pays an ACT because the page policy closes a row unless another queued entry hits it, and with 16 entries the next hit to a bank is not queued yet. ACT and CAS for every access fill the command bus at the column rate. A trial of close-on-conflict (keep the row open unless another queued entry needs the bank on another row) gave 67% with 218 ACTs, but left rows open that the refresh logic did not close, so no refresh issued in the window and the run failed. It is not in the design.

A later version of the same change (close on conflict, a rank idle after 64 cycles without entries, REFsb as soon as one quarter is owed) took the partition alone, fed from full queues, from 70% to 87% of column slots, and the testbench figure from 55% to 60 to 63%. With it the workload run finds no RFMsb in its window, because with rows kept open each bank sees about one ACT per refresh interval and never reaches RAAIMT. The bench figure is further held down by the top's front end, whose ports accepted about 62% of cycles, waiting on a full read queue in one subchannel or on a free tracker slot.

A third version, which no longer counts a miss that is being enqueued, gives 63% together with a refill of the tracker's free slots. Only the tracker refill is in the design (56%), because the workload still finds no RFMsb under the open-page policy. The runs are recorded in ``throughput.rst``.

Mutants
-------

The partition's mutants run caught 19 of 30 mutants (85% needed) and 9 of 20 in control logic (70% needed). The survivors sit where the testbench checks no rule: the order matrix (oldest and urgent first), the same-bank matrix, RAA counting, the ``dfi_init_complete`` gate, the BIST element order, and the root clock gate's enable, which no port can see. The bench is being extended from the specification.

The top's draw caught 25 of 30 on the bench of ``6c3ddd4`` and 28 of 30 once refresh management of open rows and the rounds at the queues' limits were added. Its record is *Mutants of the top level*, in this folder.

The root gate's enable turned out to be visible after all: a rank refreshed while the gate is closed gets its next ACT one cycle late. The idle run now checks that on every subchannel, which catches the partition's two root-gate survivors (16 and 100). Its record is *Root gate check*, in this folder.

Murphi models
-------------

Both models pass under ``make model`` at four threads: the message model in 59 s (1,114,332 states) and the pick pipeline model in 109 s (3,482,894 states). Eight known-wrong variants each fail. The pick model found that a drain which holds every read deadlocks when a queued write waits for one of them.

Scan shift
----------

The scan shift and reset check runs on the netlists have a record of their own, *Scan shift and reset check on the netlists*, in this folder.

Memory BIST
-----------

The memory BIST runs on both levels' routed netlists, with their bad inputs and how they relate to sign-off's gate-level check, are recorded in *Memory BIST on the routed netlists*, in this folder.

Urgency and the refresh state
-----------------------------

The two scheduler faults found after the mends of ``7f7b8ce``, their tests, the first whole runs of the mended design with their IR and flat-timing misses, and the sign-off of commit ``5c0b9a0`` are recorded in *Urgency behind a line and the refresh state in a pause*, in this folder.

Commands cut off the DFI port
-----------------------------

The refresh-state fault of commands cut off the DFI port by a reset of ``clk`` alone, its tests, the sweep written for the partition's new mutant survivor with the bar fault that its first form showed, and the sign-off of commit ``07e07e1`` are recorded in *Commands cut off the DFI port by a reset*, in this folder.
