Testbench run time
==================

The sign-off command repeats the testbench's twelve runs many times: in the bench and coverage checks, from four starts on each of two netlists in the gate-level check, and for every mutant. The mutants check took about an hour at each level in the whole runs of commit ``91a5f5d`` (3,150 to 3,656 s at 14 cores), so CI left it to those runs. This record covers the shorter runs that brought it back to CI, and what still sets the time.

Shorter runs
------------

Two runs made up more than half of the simulated cycles. The ordering run repeated every directed round on all four subchannels, and the registers run clocked the APB at the specified 10 ns through hundreds of accesses. We cut them as follows:

- ordering: the two random phases on hot lines run 800 cycles instead of 1,500. Subchannel 0, which the partition's sign-off watches, still runs every pick-order and queue-limit round, and each repeated round now runs on one of subchannels 1 to 3 in turn instead of all three. Every round type still runs on all four subchannels;
- registers: this run alone clocked the APB at 4 ns. No access or check was dropped. Since release 1.1 it is back at the specified 10 ns, because compiling rather than simulating sets the bench's time (below), and it takes 2.5 s of simulator time;
- the workload's window stays at 2,500 cycles, with its RFMsb check, so its figure did not move (56%).

The ordering run also gained four directed write-recovery rounds on each subchannel (a WR, a RD of the same line that must close the bank with auto-precharge, then a RD to another row of that bank), so the DRAM model's ``T_WRPRE`` rule is exercised in every run of the bench and by every mutant. With a local change that let the RTL close the bank without the WR's recovery, these rounds alone failed ("ACT to rank 0 BG 2 BA 1 3 cycles after it closed, T_RP is 17"). The latency run gained a peak-rate phase (run record Throughput) and the idle run the root-gate check (run record Root gate check), which lengthen them a little.

Cycles of each run, from the sign-off command's bench logs, before the change (whole run of ``91a5f5d`` at 14 cores) and after it (``--only lock,design,bench,coverage,mutants -j 4`` at the partition, before the root-gate check was added). The seconds are the simulator's wall time under different loads, so they are only a rough guide:

============= ============== ============= ========== =========
run           cycles before  cycles after  s before   s after
============= ============== ============= ========== =========
ordering      68,748         46,511        11.93      5.84
registers     43,906         24,354        4.11       1.87
refresh       23,234         23,234        6.13       3.67
reset_min     18,270         18,270        2.57       3.24
latency       10,258         11,004        2.09       2.05
starvation    9,441          9,441         2.07       1.79
bist          7,752          7,752         2.36       1.66
bist_fault    7,102          7,102         2.11       1.53
idle          6,311          6,311         0.83       0.79
reset_mesh    6,098          6,098         1.51       1.32
reset_each    4,075          4,075         1.25       1.11
workload      3,847          3,847         1.09       0.97
total         209,043        167,999       38.1       25.8
============= ============== ============= ========== =========

The root-gate check later added about 700 cycles to the idle run (7,029 cycles).

What sets the time
------------------

The runs were not what took long. In the partition's run with mutants above (55 minutes at four cores), the bench check took 2,734 s and the mutants check 3,303 s, and most of the bench check's time went into compiling the testbench. Its whole test dispatch had become one coroutine function of about 364,000 lines in a single 27 MB C++ file, because every task that a test calls was inlined into one initial block, and the compiler took over 12 minutes on that one file at ``-O1`` on an idle machine and far longer under load. The coverage, gate-level and mutants checks compile the same testbench again.

Each test now runs from an initial block of its own, still picked by ``+test``, and five small helpers that many tests call (``with_parameter``, ``make_line``, ``bank_line``, ``sub_register``, ``location_line``) stay out of line. Two loops are no longer unrolled. Every check, random draw and printed line is as before: the twelve runs give the same logs and ``FIGURE`` lines, apart from the source line of the simulator's ``$finish`` message. Measured with ``--only lock,design,bench -j 2`` at the partition:

================================ ===================== =====================
                                 one initial block     one block per test
================================ ===================== =====================
largest generated function       364,548 lines         40,806 lines (ordering)
largest C++ file                 27.3 MB               3.1 MB
all C++                          54.9 MB, 101 files    33.9 MB, 105 files
conversion to C++                79 s                  36 s
bench check                      872 s                 218 s
================================ ===================== =====================

The partition's ``--only lock,design,bench,coverage,mutants -j 2`` then took 27 minutes 54 seconds, with bench and coverage passing (lines 99.6%, branches 99.4%) and the mutants check catching 29 of 30 and 19 of 20. This change came after release 1.1, whose runs used the testbench with one initial block.

Mutants after the change
------------------------

Before the root-gate check was added, the partition's draw caught 28 of 30 (as before) and 18 of 20 in control logic, one fewer than before. Mutant 90 (``queue_entry.sv``, ``age != 12'd0`` inverted in write entry 10) had been caught by the ordering run's longer random phases and now survives. With the root-gate check in the idle run, the partition's whole run ``p-signoff-whole-7`` caught 29 of 30 and 19 of 20: the idle run catches mutants 16 and 100, the two earlier survivors in the root clock gate, and the survivors are 90 and 9 (a constant bit of the write buffer's one-hot offer, which only matters with every line taken). Both bars pass, but mutant 90 needs a better directed test, which is listed.

Write-entry age sweep
---------------------

Mutant 90 makes the age of write entry 10 stay at ``AGE_LIMIT``, so a write held there never turns urgent by age. Every write entry has an age counter of its own, but the starvation run checked the specification's ``AGE_LIMIT + 200`` bound (interface specification, Scheduling) for one read and one write only, and that write found the write queue empty and took entry 0.

The starvation run now ends with a sweep of the 16 write entries on subchannel 0, the one that the partition's checks watch. A new write takes the lowest free entry, so the round for entry k first sends k writes to other banks from port 1 and then a row-miss write to the bank of the row hits. ``T_RCD`` is set to 40 to keep the k writes queued until the miss has arrived, and the bench fails the round if any of them reaches the DFI port within four cycles of the miss's acknowledgement. Which entry the miss takes cannot be seen at the ports; a probe of the write queue, used outside the commit, showed the miss in entry k in every round. The row hits are reads at QoS 15 from port 0, kept four ahead of the RD commands. ``AGE_LIMIT`` is 16, so that each miss turns urgent while older hits are still ahead of it. Each round asserts the same bound, 216 cycles, with the run's existing messages. Every miss was served 99 to 118 cycles after acceptance.

On a scratch copy of the RTL with mutant 90 applied by hand to write entry 10 alone, built with ``tb/bench.mk``, the starvation run fails in the round for that entry:

::

   %Error: bench_pkg.sv:403: Assertion failed in bench_pkg.fail: row miss (write) in write entry 10 accepted at cycle 11261 not served within 216 cycles, AGE_LIMIT 16

A round takes about 220 cycles, most of it in the hit bank: the miss's PRE, ``T_RP`` and ``T_RCD``, then write recovery, ``T_RP`` and ``T_RCD`` again before the hits resume. A first version that reused the other rounds' open hit stream (one read every five cycles) took 14,683 cycles, because up to 12 hits piled up ahead of each miss while the bank was closed.

The partition's ``--only lock,design,bench,coverage,mutants -j 3`` passed design, bench (15 of 15), coverage (3 of 3, lines 99.6%, branches 99.4%) and mutants (2 of 2, 1,057 s). Lock had nothing to compare from the work tree. The starvation run caught mutant 90, with the same message at cycle 11271 in the sign-off command's build. The cycles before the change come from ``--only design,bench -j 3`` on the previous testbench, and the mutants before from the whole run ``p-signoff-whole-7``. The seconds are the simulator's wall time, so they are only a rough guide:

========================== ================ ================
                           before           after
========================== ================ ================
starvation run             9,441 cycles     13,328 cycles
all twelve runs            168,713 cycles   172,600 cycles
starvation run             1.47 s           2.24 s
all twelve runs            21.7 s           23.3 s
mutants, whole draw        29 of 30         29 of 30
mutants, control logic     19 of 20         20 of 20
survivors                  9, 90            9
========================== ================ ================

The other eleven runs give the same cycles and ``FIGURE`` lines as before. The top's ``--only lock,design,bench -j 3`` passed design and bench (16 of 16, 189 s), with the same figures as its last recorded run. The gate-level check, which repeats the longer starvation run on both netlists, and the top's mutants were not run.

CI
--

Both function lanes of ``.ci/run`` run the mutants check again, at three cores each, beside the layout lane. The service's run of ``79a803b`` stopped after 1,001 s because the disk of the machine it ran on had filled up with old build folders, which were then removed.

``.ci/run`` was then run by hand on clean clones, with an empty ``HOME`` and nothing else on the 15-core, 47 GB machine, and memory in use sampled every 10 s. On ``66759ad`` (the split testbench, registers run at 4 ns) it passed 16 of 16 steps in 24 minutes 57 seconds. On ``3c66de3`` (with the write-entry sweep, the registers run at 10 ns, 192,152 cycles over the twelve runs) it passed 16 of 16 steps in 23 minutes 31 seconds, with 29.9 GB at most in use:

=================================== ============ =================================================
step                                seconds      result
=================================== ============ =================================================
partition function lane, mutants    977          29 of 30, 20 of 20; survivor 9
top function lane, mutants          1,394        29 of 30, 20 of 20; survivor 12
flow of the partition               156          routed
flow of the top                     482          routed
early checks of the partition       696          pass (beside the top's flow)
equivalence                         149          pass
unit tests                          146          pass
whole CI                            1,411        16 of 16 passed, no listed miss
=================================== ============ =================================================

The top's function lane sets the time: in it the bench check ended at 595 s, coverage at 669 s and the mutants check at 1,389 s. The partition's lane ended its mutants check at 974 s.

On ``313b18a`` (the scheduler mends and their tests, 221,187 cycles over the twelve runs, a new partition unit bench) ``.ci/run`` was run the same way, after the sign-off runs had ended, and passed 16 of 16 steps in 1,168 s (19 minutes 28 seconds); memory was not sampled this time. The partition's function lane took 789 s, the top's 1,163 s, the unit tests 102 s, the partition's flow 102 s and the top's 321 s.

On ``5444504`` (the urgency and refresh-state mends with their tests and mutant rounds, 229,953 cycles over the twelve runs, the partition's refresh bench at 69,000 cycles) ``.ci/run`` was run the same way on a clean checkout with an empty HOME, after the sign-off and release runs had ended, and passed 16 of 16 steps with no listed miss in about 1,283 s (21 minutes 23 seconds, from the start to the last line of its log); memory was not sampled. The partition's function lane took 905 s, the top's 1,279 s, the unit tests 143 s, the partition's flow 110 s and the top's 338 s.

On ``9812063`` (the reset-cut mend with its tests and the late-row-hit sweep through every queue entry, the partition's refresh bench at 85,100 cycles; the twelve runs' total was not counted) ``.ci/run`` was run the same way on a clean checkout with an empty HOME, after the sign-off and release runs had ended, and passed 16 of 16 steps with no listed miss in 1,393 s (23 minutes 13 seconds); memory was not sampled. The partition's function lane took 990 s, the top's 1,388 s, the unit tests 122 s, the partition's flow 115 s and the top's 336 s.
