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
``t-floorplan-variants``          top             placement                                                                          band over the partitions, 3 um channels
``t-place-stub``                  top             placement          -483      -435,000   -15      0                                  RTL pipelining of router and returns
``t-place-handoff``               top             placement          -196      -22,526                                                timing repair at placement
``t-place-repair``                top             placement          +77       0          -20.5                          41,590         met with ideal clocks 
``bench-workload``                top             simulation                                                                          55% of column slots, see below
``bench-workload-open-page``      both            simulation                                                                          63% of column slots, not in the design
``mutants-partition``             partition       sign-off mutants                                                                   19 of 30 and 9 of 20 caught
``murphi``                        both            model check                                                                        both models pass, one deadlock found
``scan-shift-partition``          partition       final netlist                                                                      16 chains of 857 and 858 shift, reset check pass
``scan-shift-top``                top             scan-stage netlist                                                                 17 chains shift, but the current top has no scan
``equivalence``                   both            equivalence                                                       83,227 /        routed partition and synthesized top proved
                                                                                                                    37,991 cells    against the RTL, under a minute each
``flat-placed-top``               both            flat timing        +44.2     0          -16.0                                     ideal clocks on the placed top; mesh inputs need
                                                                                                                                    the top's hold repair
``idle-power-partition``          partition       power                                                                             idle 15.66% of full load, over 15%: the root
                                                                                                                                    gate stays open through T_RFC
``ir-partition``                  partition       sign-off ir                                                                       0.73% at a macro edge, then 0.26% with M5
                                                                                                                                    straps every 2.7 um, estimates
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

Sustained workload
------------------

The workload run printed 73% of column slots on the RTL at depth 32 and 55% at depth 16: ``window of 2500 cycles: 2793 column commands, 2764 ACT``. Every access pays an ACT because the page policy closes a row unless another queued entry hits it, and with 16 entries the next hit to a bank is not queued yet. ACT and CAS for every access fill the command bus at the column rate. A trial of close-on-conflict (keep the row open unless another queued entry needs the bank on another row) gave 67% with 218 ACTs, but left rows open that the refresh logic did not close, so no refresh issued in the window and the run failed. It is not in the design.

A later version of the same change (close on conflict, a rank idle after 64 cycles without entries, REFsb as soon as one quarter is owed) took the partition alone, fed from full queues, from 70% to 87% of column slots, and the testbench figure from 55% to 60 to 63%. With it the workload run finds no RFMsb in its window, because with rows kept open each bank sees about one ACT per refresh interval and never reaches RAAIMT. The bench figure is further held down by the top's front end, whose ports accepted about 62% of cycles, waiting on a full read queue in one subchannel or on a free tracker slot.

A third version, which no longer counts a miss that is being enqueued, gives 63% together with a refill of the tracker's free slots. Only the tracker refill is in the design (56%), because the workload still finds no RFMsb under the open-page policy. The runs are recorded in ``throughput.rst``.

Mutants
-------

The partition's mutants run caught 19 of 30 mutants (85% needed) and 9 of 20 in control logic (70% needed). The survivors sit where the testbench checks no rule: the order matrix (oldest and urgent first), the same-bank matrix, RAA counting, the ``dfi_init_complete`` gate, the BIST element order, and the root clock gate's enable, which no port can see. The bench is being extended from the specification.

Murphi models
-------------

Both models pass under ``make model`` at four threads: the message model in 59 s (1,114,332 states) and the pick pipeline model in 109 s (3,482,894 states). Eight known-wrong variants each fail. The pick model found that a drain which holds every read deadlocks when a queued write waits for one of them.

Scan shift
----------

The scan shift and reset check runs on the netlists have a record of their own, *Scan shift and reset check on the netlists*, in this folder.
