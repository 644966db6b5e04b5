Releases
========

Release 1.1
-----------

Commit ``41b9708`` was cloned into an empty folder where the lock is reachable, with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` was started there at 13:29. It rebuilt the partition from RTL to GDS and its hand-off views by about 13:33 and the top by about 13:48, the top's final DEF and netlist bit for bit the same as those of the stage-by-stage build (``t-eco-dfi-delay-1``), and began the partition's whole run.

Runs
~~~~

============================ ========================================== ============ =========================================
run                          command                                    time         verdict
============================ ========================================== ============ =========================================
``p-signoff-whole-7``        ``make signoff``, ``-j 14 --record``       3,412 s      SIGNOFF PASS, 28 checks
``t-signoff-whole-5``        the same ``make signoff``                  5,552 s      SIGNOFF OPEN, 28 checks, goals open on column slots
``p-signoff-release-3``      ``signoff run ... --release -j 7``         stopped      none: stopped twice by the OOM killer
``p-signoff-release-4``      ``signoff run ... --release -j 14``        3,383 s      SIGNOFF PASS, 29 checks, record 22 of 22
``t-signoff-release-4``      ``signoff run ... --release -j 10``        5,879 s      SIGNOFF FAIL, 29 checks passed, goals fails on column slots
============================ ========================================== ============ =========================================

Each release run was to start once its level's whole run had recorded, so the partition's began at 14:42 beside the top's whole run. At 15:12, after 30 minutes and its first checks, the kernel's out-of-memory killer stopped it, because a third sign-off run (the top's function checks, started to time CI) had joined the two on the machine. The release run had been given the higher out-of-memory score, so that the top's whole run would be the one kept. The third run was stopped, and the partition's release run was started again at 15:34. At 16:27, with the top's release run started beside it and the project's checks of ``make signoff`` running, memory ran out again: the killer stopped ``make`` itself, whose score had been raised so that a project check would go before a sign-off run, and then the partition's release run, after 53 minutes and six passed checks (design, crossings, lvs, equiv, grid, macros). The shell of ``make signoff``'s last step carried on through its remaining checks, so no check was left out, but ``make`` left no exit status. The partition's release run was started a third time, alone on the machine at 14 cores, once the top's runs had ended (``p-signoff-release-4``).

Each sign-off run holds 9 to 13 GB in its own process, and each level's timing check adds six timers of about 2 GB. Two sign-off runs and the project's checks fit in the machine's 47 GB only at times, so ``make release`` now runs its levels one after the other.

The top's release run started at 16:19, once the top's whole run had recorded, at ten cores, and ended after 5,879 s:

::

   PASS  slack        42 of 42 items passed, 510 s
   PASS  mutants      2 of 2 items passed, 5217 s
   PASS  drc          3 of 3 items passed, 5338 s
   PASS  clocks       16 of 16 items passed, 5872 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

29 checks passed and goals failed on the column-slot row alone, which a release run counts as a failure. The record check found 23 of 23 recorded figures within their bounds of ``t-signoff-whole-5``.

The partition's release run started at 18:19 on the same build, alone, and passed every check in 3,383 s:

::

   PASS  slack        36 of 36 items passed, 444 s
   PASS  bench        15 of 15 items passed, 1217 s
   PASS  gatesim      24 of 24 items passed, 2290 s
   PASS  mutants      2 of 2 items passed, 2328 s
   PASS  ir           2 of 2 items passed, 3339 s
   PASS  goals        1 of 1 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

The record check found 22 of 22 recorded figures within their bounds of ``p-signoff-whole-7``, and the mutants check left the whole run's two survivors (9 and 90). Alone at 14 cores the run took 3,383 s, against 3,412 s for the whole run. With the top's whole run alone at 3,745 s (``t-signoff-whole-4``), the two release runs one after the other should take about two hours.

Project checks
~~~~~~~~~~~~~~

In the same ``make signoff``, on the final netlists and databases: floorplan and utilization pass at both levels (partition 70.6%, top 63.2% flat, channels 3.048 um); the Vt mix gives SLVT 2.5% of the partition's cells and 3.4% of the top's own; equivalence proves both levels' routed netlists against their RTL and their last synthesized netlists; the four-state reset check passes on the RTL and both routed netlists; scan shift passes 16 partition chains of 858 cycles at most and 17 top chains of 4,320; the six memory BIST cases pass, 2,568 cycles from the ports' closing; flat timing gives worst setup +10.4 ps at SS and worst hold +5.1 ps at FF; idle power is 5.71% of full load at the partition and 12.37% at the top with its partitions (17.871 of 144.429 mW), both estimates.


After release 1.1
~~~~~~~~~~~~~~~~~

The commits after ``41b9708`` change the testbench (each test from an initial block of its own, the starvation run's sweep of the write entries, the registers run back at the APB's 10 ns), ``make release``, ``tb/bench.mk`` and documents, not the design. A clone of commit ``3c66de3`` was given a copy of the release build's layout folders, ``make handoff-partition handoff-top`` remade only the hand-off views and GDS merges that the new checkout's file dates asked for (the views and the DEFs and netlists bit for bit the same, the GDS files the same apart from their library and cell dates), and a whole run of each level followed, one after the other, alone at 14 cores and without ``--record``:

============================ ============ =============================================================================================================================
run                          time         verdict
============================ ============ =============================================================================================================================
``p-signoff-whole-8``        2,228 s      SIGNOFF PASS, 29 checks, record 22 of 22; mutants 29 of 30 and 20 of 20, survivor 9
``t-signoff-whole-6``        3,058 s      SIGNOFF OPEN, 29 checks passed, goals open on column slots alone, record 23 of 23; mutants 29 of 30 and 20 of 20, survivor 12
============================ ============ =============================================================================================================================

::

   PASS  gatesim      24 of 24 items passed, 1435 s
   PASS  mutants      2 of 2 items passed, 1542 s
           note: survivor 9 (all): rtl/partition/write_buffer.sv:197: bit 4 of a constant inverted ...
   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  gatesim      24 of 24 items passed, 865 s
   PASS  clocks       16 of 16 items passed, 3037 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF OPEN bannerstone_sch (not signed off): 29 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults

The layout figures are those of release 1.1. The gate-level check ran the new starvation sweep on both netlists of each level and passed, and the record check found every recorded figure of the release's whole runs within its bounds. The partition's run took 2,228 s against 3,412 s for ``p-signoff-whole-7``, and the top's 3,058 s against 3,745 s for ``t-signoff-whole-4`` (both alone on the machine), since the testbench compiles faster.

Scheduler mends
~~~~~~~~~~~~~~~

Commit ``7f7b8ce`` changes the design: the four scheduler mends and refresh management's due indexes in turn (run record Scheduler faults after release 1.1). A clone of it, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` alone on the machine from 08:47 to 10:19: both levels rebuilt from RTL to GDS and hand-off views, a whole run of each level that recorded its figures, the IR maps and the project's checks, every one passing (``make`` exit status 0). Test rounds that catch the new survivors of those runs' mutants checks were added after them, so the release runs that followed on the same build ran on later commits: the partition's on ``fa16fce`` (with the rounds for the partition's survivors 20 and 103), and the top's on ``bfe3a11`` (also with the rounds for the top's survivors 4 and 92), and then the partition's again on ``bfe3a11``, so that both levels have a release run on one commit. Those commits change the testbench and documents, not the design.

============================ ========================================== ============ =========================================================================================
run                          command                                    time         verdict
============================ ========================================== ============ =========================================================================================
``p-signoff-whole-9``        ``make signoff``, ``-j 14 --record``       1,299 s      SIGNOFF PASS, 28 checks; mutants 28 of 30 and 19 of 20, survivors 9, 20 and 103
``t-signoff-whole-7``        the same ``make signoff``                  1,725 s      SIGNOFF OPEN, 28 checks passed, goals open on column slots; mutants 28 of 30 and 19 of 20,
                                                                                     survivors 4, 13 and 92
``p-signoff-release-5``      ``signoff run ... --release -j 14``        1,488 s      SIGNOFF PASS, 29 checks, record 22 of 22; mutants 29 of 30 and 20 of 20, survivor 9
``t-signoff-release-5``      ``signoff run ... --release -j 14``        1,674 s      SIGNOFF FAIL, 29 checks passed, goals fails on column slots alone, record 23 of 23; mutants
                                                                                     29 of 30 and 20 of 20, survivor 13
``p-signoff-release-6``      ``signoff run ... --release -j 14``        1,470 s      SIGNOFF PASS, 29 checks, record 22 of 22; mutants 29 of 30 and 20 of 20, survivor 9
============================ ========================================== ============ =========================================================================================

::

   PASS  mutants      2 of 2 items passed, 1191 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  mutants      2 of 2 items passed
           note: survivor 13 (all): rtl/partition/write_buffer.sv:205: bit 5 of the value after 'first_candidate = 6'(line);' stuck at 1 ...
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

A release run counts the listed column-slot row as a failure, so the top's verdict is SIGNOFF FAIL where its whole run gave SIGNOFF OPEN; every other check passed, with the same slack, clocks and IR drop as its whole run. The new rounds caught the survivors that they were written for: 20 and 103 at the partition, 4 and 92 at the top. The partition's second release run, on the top's commit, gave the same verdict and figures as its first.

Urgency and refresh-state mends
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``758715d`` carries the mends of run record Urgency behind a line and the refresh state in a pause. A clone of it rebuilt both levels with ``make signoff SIGNOFF_FLAGS="-j 14 --record"``; the partition passed, and the top failed on IR drop, and the project's flat timing on hold at one DFI output. Commit ``5c0b9a0`` changes the top's power grid and ECO for those two. A clone of it, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` alone on the machine, and every part of it passed (exit 0). Its final DEFs are the same files as those of the stage-by-stage build in the work tree. ``make release`` followed on the same build from a clone of commit ``6242931``, whose testbench adds the ordering round that catches the top's new survivor 0.

============================ ========================================== ============ =========================================================================================
run                          command                                    time         verdict
============================ ========================================== ============ =========================================================================================
``p-signoff-whole-10``       ``make signoff``, ``-j 14 --record``       1,438 s      SIGNOFF PASS, 28 checks; mutants 29 of 30 and 19 of 20, survivors 9 and 104
                             on ``758715d``
``t-signoff-whole-8``        the same ``make signoff``                  1,823 s      SIGNOFF FAIL on IR drop (VSS 2.96%), goals open; mutants 28 of 30 and 20 of 20,
                                                                                     survivors 0 and 13
``p-signoff-whole-11``       ``make signoff``, ``-j 14 --record``       1,345 s      SIGNOFF PASS, 28 checks; mutants 29 of 30 and 20 of 20, survivor 9
                             on ``5c0b9a0``
``t-signoff-whole-9``        the same ``make signoff``                  2,184 s      SIGNOFF OPEN, 28 checks passed, goals open on column slots; mutants 28 of 30 and 20 of 20,
                                                                                     survivors 0 and 13
``p-signoff-release-7``      ``make release`` on ``6242931``            1,341 s      SIGNOFF PASS, 29 checks, record 22 of 22; mutants 29 of 30 and 20 of 20, survivor 9
``t-signoff-release-6``      the same ``make release``                  1,901 s      SIGNOFF FAIL, 29 checks passed, goals fails on column slots alone, record 23 of 23; mutants
                                                                                     29 of 30 and 20 of 20, survivor 13
============================ ========================================== ============ =========================================================================================

The times are those of each run's last check. The partition's survivor 104 of the first whole run was caught by the starvation round that commit ``5c0b9a0`` already held, and the top's survivor 0 by the ordering round of the release runs' testbench.

::

   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   pass drop/VSS: 1.5821 % (at most 1.8), 11.1 mV at u_subchannel3 (388.14, 103.197)

Refresh state on the pins
~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``07e07e1`` carries the mend of run record Commands cut off the DFI port by a reset. A clone of it, with ``build/`` linked to an empty folder, ran ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` alone on the machine, and every part of it passed (exit 0, 106 minutes). Its final figures are those of the stage-by-stage build in the work tree. ``make release`` followed on the same build from a clone of commit ``7f40d65``, whose testbench adds the sweep that catches the partition's new survivor 110.

============================ ========================================== ============ =========================================================================================
run                          command                                    time         verdict
============================ ========================================== ============ =========================================================================================
``p-signoff-whole-12``       ``make signoff``, ``-j 14 --record``       1,611 s      SIGNOFF PASS, 28 checks; mutants 29 of 30 and 19 of 20, survivors 9 and 110
                             on ``07e07e1``
``t-signoff-whole-10``       the same ``make signoff``                  2,205 s      SIGNOFF OPEN, 28 checks passed, goals open on column slots; mutants 29 of 30 and 20 of 20,
                                                                                     survivor 13
``p-signoff-release-8``      ``make release`` on ``7f40d65``            1,349 s      SIGNOFF PASS, 29 checks, record 22 of 22; mutants 29 of 30 and 20 of 20, survivor 9
``t-signoff-release-7``      the same ``make release``                  2,131 s      SIGNOFF FAIL, 29 checks passed, goals fails on column slots alone, record 23 of 23; mutants
                                                                                     29 of 30 and 20 of 20, survivor 13
============================ ========================================== ============ =========================================================================================

The times are those of each run's last check.

::

   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults
   PASS  record       23 of 23 items passed, 0 s
   pass drop/VSS: 1.5916 % (at most 1.8), 11.1 mV at u_subchannel3 (388.14, 103.197)

Release 1.0
-----------

What was run
~~~~~~~~~~~~

- Commit ``917e852`` was cloned into an empty folder with an empty build folder, and ``make signoff SIGNOFF_FLAGS="-j 14 --release"`` was started there. It rebuilt both levels from the RTL to GDS and their hand-off views, and began the partition's sign-off run. That checkout could not reach the lock that the sign-off command compares the limits against, so its lock check read N/A; the run was stopped there, in its fifth minute of sign-off.
- A second clone of the same commit, where the lock is reachable, took over the same build folder, and ``make signoff SIGNOFF_FLAGS="-j 14 --release"`` ran again from it. Since stages follow content, it rebuilt only what the new checkout's file dates asked for: the hand-off Liberty views of both levels (bit for bit the same as before) and the two GDS merges. It then ran the sign-off command with ``--release`` on the partition and on the top, the IR maps of both levels, and the project's own checks on the final netlists.

The clean rebuild reproduced the stage-by-stage build of the same design bit for bit: the partition's final DEF and netlist, its abstract and its timing views at SS and FF, and the top's final DEF and netlist are the same files as those of runs ``p-route-band16`` and ``t-route-band-34c``; the top's SPEF differs only in its date line.

The first checkout's build began at 22:49: the partition was synthesized, laid out and streamed by 22:55, the top by 23:10 (its detailed route took eight minutes), and the hand-off views and GDS merges followed. In the second ``make signoff`` the views and merges were remade by 23:23. The partition's sign-off run ended at 00:38, the top's at 01:57, and the project's checks followed.

Sign-off runs
~~~~~~~~~~~~~

Partition, ``p-signoff-release`` (``signoff run signoff/subchannel_scheduler.toml -j 14 --release``):

::

   PASS  lock         2 of 2 items passed
   PASS  slack        36 of 36 items passed
   PASS  gatesim      24 of 24 items passed
   PASS  mutants      2 of 2 items passed
   PASS  ir           2 of 2 items passed
   PASS  goals        1 of 1 items passed
   PASS  record       21 of 21 items passed
   SIGNOFF PASS subchannel_scheduler: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Top, ``t-signoff-release`` (``signoff run signoff/bannerstone_sch.toml -j 14 --release``):

::

   PASS  lock         2 of 2 items passed
   PASS  slack        42 of 42 items passed
   PASS  clocks       16 of 16 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   FAIL  goals        0 of 2 items passed
   PASS  record       22 of 22 items passed
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

The top's goals are the two items of the pending list, ``bench_column_slot_pct`` (56, at least 80) and ``die_area_um2`` (113,008, at most 110,000). A release run lets nothing stay open, so they fail it. Every other check passed at both levels, and the record check found every recorded figure within its bound of the whole runs ``p-signoff-whole-5`` and ``t-signoff-whole-3``.

================================ ===================== =====================
figure                           partition             top
================================ ===================== =====================
worst setup, SS                  +16.1 ps              +49.4 ps
worst hold, FF                   +13.9 ps              +4.6 ps
clock slew, TT                   36.9 ps               34.2 ps
port skew, SS                    18.0 ps               39.1 ps
power at the workload, TT        42.18 mW              198.1 mW (whole block)
IR drop VDD, VSS                 0.256%, 0.252%        1.339%, 1.759%
die                              22,840 um²            113,008 um²
mutants                          28 of 30, 19 of 20    29 of 30, 20 of 20
cells at sign-off                                      328,574 over both levels
================================ ===================== =====================

Power and IR drop rest on the SRAM macros' abstract views and are estimates. The IR maps that ``make signoff`` drew from these runs are the ones committed; they are the same as those of ``t-signoff-ir-4`` and ``p-signoff-whole-5``.

Project checks
~~~~~~~~~~~~~~

In the same ``make signoff``, on the final netlists and databases:

- floorplan: the partition passes (70.2% of its rows, 16 chains of 857 to 858 flip-flops); the top fails on utilization alone, 60.3% flat against 62%, which ``check_floorplan_top`` lists;
- utilization: the partition passes, the top fails as above (channels 3.05 um);
- Vt mix: SLVT 2.2% of the partition's cells and 3.0% of the top's own, against 35%;
- equivalence: both levels' routed netlists proved against their RTL, and each layout netlist against its last synthesized one;
- four-state reset check: the RTL and both levels' routed netlists, no unknown control output over 600 cycles after reset;
- scan shift: 16 partition chains of 858 cycles at most, 17 top chains of 4,321 at most, on the routed netlists;
- memory BIST: from APB, from the pin and with a planted macro fault, on both levels' routed netlists, 2,568 cycles from the ports' closing;
- flat timing: worst setup +14.7 ps at SS and worst hold +6.1 ps at FF across the partitions' pins;
- idle power: the partition's cells draw 5.54% of full load when idle (1.598 of 28.854 mW), the top's with its four partitions 12.49% (17.907 of 143.386 mW), against 15% (run record Idle power).

``make signoff`` ended at 02:50 with exit status 2, because the top's sign-off run and the floorplan and utilization checks failed on the listed items; every other part passed. The IR maps that it drew are the same files as those committed.

CI
~~

A run of ``.ci/run`` on a clean checkout of commit ``3a61c62`` (documents and tests after the release) passed 15 steps, with the top's floorplan check failing as listed, in about 31 minutes on 15 cores: the layout lane took about 27 minutes, now that the partition's early checks run beside the top's flow, and the two function lanes (the sign-off command's lock, design, bench and coverage checks at three cores each) about 28 minutes each after the first three minutes of views and unit tests.

After the release: the layout without the routing band
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Commit ``91a5f5d`` took the partition's routing band out and cut its core by the band's height (run record on the top outline). It was cloned where the lock is reachable, with ``build/`` linked to an empty folder, and ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` ran there once, in 207 minutes, ending with exit status 0:

- ``p-signoff-whole-6``: SIGNOFF PASS, 28 checks, outline goal met (21,101 um²);
- ``t-signoff-whole-4``: SIGNOFF OPEN, 28 checks passed, goals open on the column-slot item alone, outline goal met (107,985 um²);
- floorplan and utilization: both levels pass, the top at 63.2% flat and the partition at 70.6%;
- Vt mix: SLVT 2.5% of the partition's cells and 3.4% of the top's own;
- equivalence, the four-state reset check, scan shift (17 top chains of 4,320 cycles at most) and the six memory BIST cases: all pass on the routed netlists;
- flat timing: worst setup +9.5 ps at SS, worst hold +5.7 ps at FF;
- idle power: partition 5.71%, top with its partitions 12.38%.

Its final DEF and netlist of each level, the partition's abstract and the timing views compared were the same bit for bit as those of the stage-by-stage build in the working folder. No ``--release`` run was made on this layout.

A run of ``.ci/run`` on a clean checkout of commit ``99ebf6b`` passed all 16 steps with no listed miss in 1,805 s. The unit tests and the reset check now run at the end of the layout lane, beside the function lanes, whose two runs took 1,773 and 1,795 s and set the time. The run shared the machine with the last idle-power simulation of the ``make signoff`` above.

Release runs on this layout, stopped
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

``signoff run ... --release -j 7`` was started on both levels side by side (``p-signoff-release-2``, ``t-signoff-release-2``), on a clean checkout of commit ``34e8874`` over the build folder of the ``make signoff`` above. Each passed its first 12 checks (lock, size, placement, structure, design, crossings, equiv, lvs, parasitics, electrical, slack and corners) and none failed, but at seven cores each they ran at about half the pace of the whole runs at fourteen: slack ended after 1,672 s at the partition and 1,152 s at the top, against 832 s and 436 s. Both runs were stopped after 30 minutes, unfinished, because at that pace they would have ended after the time left for this work. No release verdict exists for this layout, and release 1.0 remains the last release.

The top's release run was then made alone at fourteen cores (``t-signoff-release-3``, ``signoff run signoff/bannerstone_sch.toml -j 14 --release``, on the same checkout and build folder). It ended after 3,281 s:

::

   PASS  slack        42 of 42 items passed, 383 s
   PASS  clocks       16 of 16 items passed, 2703 s
   PASS  mutants      2 of 2 items passed, 3150 s
   PASS  drc          3 of 3 items passed, 3281 s
   PASS  levels       1 of 1 items passed, 0 s
   FAIL  goals        1 of 2 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF FAIL bannerstone_sch (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Goals fails on its one listed item, the column slots of the sustained workload (56%, at least 80), which a release run counts as a failure; the outline item passes. Every other check passes, and the record check finds every recorded figure within its bound of ``t-signoff-whole-4``. The partition's release run on this layout was not repeated; its whole run ``p-signoff-whole-6`` gave SIGNOFF PASS.

