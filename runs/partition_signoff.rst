Partition sign-off
==================

Two whole sign-off runs were made on the routed partition, both modes, with the sign-off command's default settings and ``-j 4`` and ``-j 5``. The second one also wrote ``runs/signoff.csv`` (``--record``), which the command's record check compares later runs against.

First whole run
---------------

The first run, on the partition of commit ``e773256``, passed 23 checks and failed four:

::

   FAIL  structure    3 of 6 items passed
         fail latch: 16 latches not listed under [[allow]] what = "latch": scan_lockup_0, ...
         fail constant_output: 34 constant outputs not listed ...: dfi_address[28], ...
         fail unread_input: 20 unread inputs not listed ...: reg_wdata[12], ...
   FAIL  ir           0 of 2 items passed
         fail drop/VDD: 0.72971 % (at most 0.6), 5.11 mV at clkbuf_leaf_163__013971_ (25.326, 59.67)
   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,seed=1: fails from seed3, ones: mesh_ingress.sv:429: Assertion failed
         fail synth/test=bist_fault,seed=12: fails from seed1, seed2, seed3, ones: mbist_fail 0, expected 1
   ERROR record       runs/signoff.csv has no row for subchannel_scheduler

The structure items are the design's own: the lockup latches at the chain ends, the DFI phases 2 and 3 and the chip selects after phase 0, which the command encoding holds constant, and the register data bits above the widest subchannel register. They are listed under ``[[allow]]`` with their reasons. The IR drop was fixed in the partition's grid (see ``ir_drop.rst``).

Both gate-level failures were in the bench's support, not in the netlist. The top's RTL assertions run around the partition's netlist, and from a random power-up state they fired before the reset had reached the top's pipelined resets, so they now start once a reset has been seen. The planted SRAM fault of ``bist_fault`` named its macro by its RTL path, which the command's flattened netlist writes as ``u_u_write_buffer.u_ram1.u_macro``, so the fault package now compares names without their ``u_`` prefixes. A run of the gate-level check alone on the rebuilt partition then passed 24 of 24.

Second whole run
----------------

The second run, on the partition rebuilt with the denser M5 straps and the write watermarks' reset values (commit ``7218cb3``, whose bench predates the checks added for the mutants), passed 24 checks, left the listed mutants open and failed two:

::

   FAIL  clocks       8 of 10 items passed
         fail slew/func/TT: 63.965 ps (at most 60), u_write_buffer.byte_valid[7][44]$_DFFE_PP_/CLK; 102 of 13730 pins over
   FAIL  gatesim      23 of 24 items passed
         fail final/test=refresh,seed=6: fails from seed1, seed2, seed3, ones: subchannel 3 rank 0: no two REFabs T_REFI apart at the end of the idle time
   OPEN  mutants      21 of 30 caught (at least 26), 9 of 20 in control logic (at least 14)

The failing clock pins all hang on the leaves that also carry a write-buffer macro's clock pin, which the flow moves onto the nearest register leaf after the tree is built. A macro pin and its wire on top of a full leaf took the slew over the limit at TT. Giving the tree's own ``-max_sink_slew`` a tighter value changed nothing, because the tree builder sizes leaves by its own slew target, so the flow now gives those four leaves a root-size driver (BUFx16f) when it hangs the macros on them. A sign-off run of the layout checks on the rebuilt partition follows in the README's table.

The gate-level failure of the refresh run shows only on the routed netlist, on one rank of one subchannel and from every start state. The RTL and the synthesized netlist pass, and the routed netlist is proved equal to both with scan held off, so a race of the zero-delay simulation in the routed clock tree is suspected. It is not traced yet and is listed in ``signoff/pending``.

The mutants in this run ran on the bench before its new checks were merged. A separate run of the mutants check on the current bench is in the README's table.

========================== ============== ============== =================
figure                     first run      second run     limit
========================== ============== ============== =================
setup slack, SS            +23.8 ps       +13.4 ps       0
hold slack, FF             +13.5 ps       +13.5 ps       0
static drop, VDD           0.730%         0.256%         0.6%
power, workload, TT        42.0 mW        42.3 mW        (estimate)
synthesized cells          72,579         73,046         72,000 planned
checks passed              23             24
========================== ============== ============== =================

Third whole run
---------------

The third run was made on the partition of commit ``bdb3d4f``: the all-bank refresh wait on the free clock, the outline held fixed, and the scan pins in one band at the north end of the west and east edges. It ran with ``-j 3 --record`` beside the top's whole run, and took 11,500 s, most of it in the mutants check on a loaded machine. Every check passed:

::

   PASS  slack        36 of 36 items passed
   PASS  clocks       10 of 10 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc, lvs, gatesim, crossings, electrical, coverage, bench, mutants
   SIGNOFF PASS subchannel_scheduler: 27 passed; not applicable: frozen, antenna, rebuilt, levels, goals, faults, record

The gate-level refresh run that failed in the second run now passes on the final netlist, and the clock slew at the macro-carrying leaves stays under 60 ps at TT. The run wrote ``runs/signoff.csv``, with setup slack +11.4 ps, hold slack +12.7 ps, 42.3 mW with the four macros at their fixed power, and 72,958 synthesized cells.

=================== ================ ================
figure              second run       third run
=================== ================ ================
setup slack         +13.4 ps         +11.4 ps
hold slack          +13.5 ps         +12.7 ps
power               42.29 mW         42.28 mW
synthesized cells   73,046           72,958
wire length         537,662 um       548,420 um
checks failed       clocks, gatesim  none
=================== ================ ================

Fourth and fifth whole runs
---------------------------

Both runs were made on the partition with the 16 um routing band (run ``p-route-band16``): no rows under the band, the partition's wires off M4 and M6 there, the scan pins below it, and the bench with the write-buffer read check and the free-line assertion. The outline is unchanged, 22,840 um² against the goal of 23,600 um².

The fourth run (``p-signoff-whole-4``, ``-j 10 --record``, 4,887 s) passed 27 checks and failed the gate-level check in all 24 runs:

::

   FAIL  gatesim      0 of 24 items passed
         fail synth/test=workload,seed=1: ... subchannel 1 write-buffer macro 0 read at cycle 64 with no write data beat on its DFI port at cycle 66 and no memory BIST

The fault was the read check's own. Gate-level runs start every register at a random value, so the macros read during reset, and the check compared the macros' read counts at its first judged cycle with zero and charged all of those reads to that cycle. The check now takes the counts at that cycle as its baseline. The RTL runs start at zero and never showed it.

The fifth run (``p-signoff-whole-5``, ``-j 14 --record``, 4,816 s, alone on the machine) passed every check:

::

   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ================ ================
figure              third run        fifth run
=================== ================ ================
setup slack         +11.4 ps         +16.1 ps
hold slack          +12.7 ps         +13.9 ps
power               42.28 mW         42.18 mW
IR drop             0.256%           0.256%
clock slew, TT      not recorded     36.9 ps
die area            22,840 um²       22,840 um²
wire length         548,420 um       523,486 um
checks failed       none             none
=================== ================ ================

Release 1.0
-----------

The release runs of commit 917e852 (``p-signoff-release`` and ``t-signoff-release``, with ``--release``) judged the same layout again from a clean rebuild; their verdicts and figures are in the run record Releases.

Sixth run, without the routing band
-----------------------------------

The sixth run (``p-signoff-whole-6``, ``-j 14 --record``) judged the partition of commit ``91a5f5d``, rebuilt from an empty build folder by ``make signoff``: the band taken out and the core 16.2 um lower (run record on the top outline). It passed every check:

::

   PASS  slack        36 of 36 items passed, 832 s
   PASS  gatesim      24 of 24 items passed, 3387 s
   PASS  mutants      2 of 2 items passed, 3580 s
   PASS  ir           2 of 2 items passed, 4020 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=================== ================ ================
figure              fifth run        sixth run
=================== ================ ================
setup slack         +16.1 ps         +15.6 ps
hold slack          +13.9 ps         +12.9 ps
power               42.18 mW         42.58 mW
IR drop             0.256%           0.256%
clock slew, TT      36.9 ps          46.1 ps
port skew, SS       18.0 ps          11.6 ps
die area            22,840 um²       21,101 um²
utilization         72.0%            72.3%
wire length         523,486 um       536,025 um
mutants             28 of 30, 19     28 of 30, 19
                    of 20            of 20
checks failed       none             none
=================== ================ ================

Sign-off's utilization counts the routed cells against the core's rows, so the fifth run's 72.0% leaves out the band, which had none. The project's check reads 70.6% at placement, against the whole core. The clock slew rose by 9 ps with the denser core, inside its 60 ps limit.

Seventh run, release 1.1
------------------------

The seventh run (``p-signoff-whole-7``, ``-j 14 --record``) judged the partition of commit ``41b9708``, rebuilt from an empty build folder by ``make signoff``. The layout is that of the sixth run, bit for bit, and the testbench has the shorter ordering and registers runs, the write-recovery rounds, the peak-rate phase and the root-gate check (run records Testbench run time and Root gate check). It passed every check in 3,412 s, against 4,020 s for the sixth:

::

   PASS  slack        36 of 36 items passed, 474 s
   PASS  bench        15 of 15 items passed, 1550 s
   PASS  mutants      2 of 2 items passed, 2237 s
   PASS  gatesim      24 of 24 items passed, 2742 s
   PASS  ir           2 of 2 items passed, 3412 s
   PASS  goals        1 of 1 items passed, 0 s
   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Every layout figure is that of the sixth run (setup +15.6 ps, hold +12.9 ps, 42.58 mW, IR drop 0.256%, clock slew 46.1 ps at TT, port skew 11.6 ps at SS). The mutants check caught 29 of 30 and 19 of 20, against 28 and 19: the idle run's root-gate check catches mutants 16 and 100, and mutant 90 now survives the shorter ordering run. Coverage reached 99.6% of lines and 99.4% of branches. The bench adds the figure ``bench_peak_column_slot_pct`` (100).

The partition's release run of the same build (``p-signoff-release-4``, ``--release -j 14``) ran alone on the machine after the top's runs had ended, and passed in 3,383 s with the record check within its bounds (22 of 22):

::

   PASS  gatesim      24 of 24 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 3339 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Its figures are those of the seventh run, and its mutants check left the same two survivors, 9 and 90.

Mutant 90 is caught since: a later ``--only lock,design,bench,coverage,mutants -j 3`` on the same RTL, whose starvation run sweeps every write entry, caught 29 of 30 and 20 of 20, with mutant 9 the one survivor (run record Testbench run time).
