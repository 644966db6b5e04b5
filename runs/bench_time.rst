Testbench run time
==================

The sign-off command repeats the testbench's twelve runs many times: in the bench and coverage checks, from four starts on each of two netlists in the gate-level check, and for every mutant. The mutants check took about an hour at each level in the whole runs of commit ``91a5f5d`` (3,150 to 3,656 s at 14 cores), so CI left it to those runs. This record covers the shorter runs that brought it back to CI, and what still sets the time.

Shorter runs
------------

Two runs made up more than half of the simulated cycles. The ordering run repeated every directed round on all four subchannels, and the registers run clocked the APB at the specified 10 ns through hundreds of accesses. We cut them as follows:

- ordering: the two random phases on hot lines run 800 cycles instead of 1,500. Subchannel 0, which the partition's sign-off watches, still runs every pick-order and queue-limit round, and each repeated round now runs on one of subchannels 1 to 3 in turn instead of all three. Every round type still runs on all four subchannels;
- registers: this run alone clocks the APB at 4 ns. No access or check was dropped. The other eleven runs keep the specified 10 ns, so the sign-off command still sees the stated period;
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

The runs are not what takes long. In the partition's run with mutants above (55 minutes at four cores), the bench check took 2,734 s and the mutants check 3,303 s, and nearly all of the bench check's time was spent compiling the testbench. Its whole test dispatch becomes one coroutine function of about 364,000 lines in a single 27 MB C++ file, because every task that a test calls is inlined into it, and that one file takes over 30 minutes to compile at ``-O1``. The mutants check compiles the same testbench around the mutated design before its first run. A testbench that starts each test from an initial block of its own would give the compiler a dozen smaller functions. That change was not in the release.

Mutants after the change
------------------------

At the partition the draw caught 28 of 30 (as before) and 18 of 20 in control logic, one fewer than before. Mutant 90 (``queue_entry.sv``, ``age != 12'd0`` inverted in write entry 10) was caught by the ordering run's longer random phases and now survives. Both bars still pass, but the survivor needs a better directed test, which is listed. The root-gate check catches mutants 16 and 100, the two earlier survivors in the root clock gate.

CI
--

Both function lanes of ``.ci/run`` run the mutants check again, at three cores each, beside the layout lane. Their time is set by compiling the testbench twice (bench and coverage) and the mutated design once, as above.
