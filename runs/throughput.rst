Sustained throughput
====================

These runs take the sustained workload (``+test=workload +seed=1``) from 55% of column slots towards the specification's 80%. Each figure is the testbench's ``FIGURE column_slot_pct`` on the RTL at ``QUEUE_DEPTH`` 16. The causes were found with counters on the ports, the router and each subchannel's command bus, kept in a probe module outside the repository, over the 2,900 cycles of traffic.

Of these changes only the tracker refill is in the design. The open-page policy gave the best figure, 63%, but the workload then issues no refresh management in its window, which the workload's definition as the peak-power case requires, so it stays a trial and the design keeps the closed-page policy at 56%.

Page policy
-----------

With auto-precharge on every CAS that no other queued entry hits, each access paid an ACT and the command bus carried an ACT and a CAS for every column access:

::

   window of 2500 cycles: 2809 column commands, 2784 ACT, 13 REFab and REFsb, 18 RFMsb
   FIGURE column_slot_pct 56

We now keep a row open unless another queued entry of the bank wants a different row and no entry hits the open one. A REFsb presses as soon as it is owed, and a rank without entries for 64 cycles precharges its open rows. ACTs fell to about one per bank and refresh interval:

::

   window of 2500 cycles: 3187 column commands, 137 ACT, 16 REFab and REFsb, 0 RFMsb
   FIGURE column_slot_pct 63

The first version of the change also counted a miss that was being enqueued, and the per-entry auto-precharge bit became the partition's worst path in synthesis (-382 ps against -232 ps on the unchanged RTL). A new entry now starts with its row kept open and sees a miss enqueued beside it a cycle later, which took that path out of the worst twenty.

With rows open, each bank sees about one ACT per refresh interval, and every REFsb takes ``RAAIMT`` off its banks, so the RAA counts stay at 1 or below. The workload's check for an RFMsb therefore fails at the ``RAAIMT`` of 12 that it programs. We ran a local copy of the testbench with other values. RAAIMT 4 and 2 gave no RFMsb, and RAAIMT 1 gave 258 RFMsb, every other check passing, and 24% of column slots. Refresh management still works under the new policy, but this workload cannot reach RAAIMT without closing rows.

Tracker slots
-------------

A port's read at the head waited for a tracker slot in about 8% of cycles. The tracker keeps two free slots ready, and a full pair was not refilled in the cycle where it gave one up, so the third read in a row found none. Refilling in that cycle took the figure from 60% to 63% on the first version of the page policy.

Remaining loss
--------------

Per subchannel, about 95 read/write turnarounds in 2,900 cycles cost ``T_WTR_S`` (22 cycles) each, and the command bus had no column-ready entry in about 850 cycles. At the ports the oldest request was a read to a subchannel whose read queue was full (credits) in about 22% of cycles, and it held back the requests behind it to the other subchannels:

::

   port 0 accepted 1664 of 2899 cycles | read at head 1763: left 798, no credit 682, no tracker slot 182, rank cap 10, lost arbitration 91
   port 1 accepted 1732 of 2899 cycles | read at head 1874: left 879, no credit 649, no tracker slot 243, rank cap 19, lost arbitration 84

Three trials did not help and are not in the design. Write watermarks of 10 to 14 (forced in the simulation) gave 61 to 63%. Holding writes outside a batch while any read was queued, rather than while one was ready, cut the turnarounds to about 74 per subchannel but gave 62 to 63% with watermarks of 12 and 2 or 14 and 0, because the reads then waited longer for their turn. Keeping column writes on one rank while that rank had a write ready, so that reads to the other rank could follow a burst at once, gave 62%, with more turnarounds than before. The next step is a holding register per subchannel at each port, so that a read waiting for credits no longer stops the port.

============================================ ============ ======= ===============
RTL                                          column slots ACT     RFMsb (RAAIMT)
============================================ ============ ======= ===============
close unless another entry hits (earlier)    55%          2,764   not recorded
same, tracker refill                         56%          2,784   18 (12)
close on conflict, first version             60%          131     0 (12)
same, tracker refill                         63%          137     0 (12)
close on conflict, third, tracker refill     63%          137     0 (12)
same, RAAIMT 1 in a testbench copy           24%          1,164   258 (1)
closed page, read holding registers          56%          2,794   16 (12)
============================================ ============ ======= ===============

Synthesis of the partition (``make synth-partition SYNTH_THREADS=3``) gave 73,727 cells against 72,583 on the unchanged RTL (+1.6%), with an estimated worst slack of -238 ps against -232 ps. The pick loop's own RTL is unchanged, but the estimate of its worst path into the command register moved from -48 ps to -124 ps. Both figures are before any repair and by wire estimates.

The bench was run by the sign-off command with ``--only lock,design,bench`` at both levels. Every run passes but the workload, which fails on the missing RFMsb:

::

   FAIL  bench        15 of 16 items passed, 190 s
         fail run/test=workload,seed=1: %Error: bench_pkg.sv:380: Assertion failed in bench_pkg.fail: no RFMsb in the workload window
   figures: bench_idle_start_ns=1799 bench_idle_end_ns=6083 bench_cycles=6389 bench_act_latency_cycles=7

The latency to ACT on an idle subchannel stays at 7 cycles. ``make unit`` passes. The pick pipeline model passes with the new auto-precharge rule (3,219,953 states in 172 s at three threads). It leaves out the precharge of an idle rank's rows.

Read holding registers at the ports
-----------------------------------

Each mesh port got one holding register per subchannel between the head of its skid buffer and the router. A read leaves the head once its subchannel's register is empty and a tracker slot is ready, and takes the slot then. The router can take it from the head in that cycle, and otherwise it waits in the register, so a read short of credits holds back only the next read to its own subchannel. A write at the head waits while a held read is to its line, which keeps the order of one port's requests to a line. The testbench's ACT latency on an idle subchannel stays at 8 cycles, because the router still takes a read straight from the head.

The figure did not move. The design as it is gave 2,801 column commands and 2,779 ACTs in the same run:

::

   window of 2500 cycles: 2836 column commands, 2794 ACT, 18 REFab and REFsb, 16 RFMsb
   FIGURE column_slot_pct 56

The counters show that the stall has moved from the ports into the partitions. A read at the head now waits for its subchannel's register, and the registers wait for credits:

::

   port 0 accepted 1409 of 2500 cycles | read at head 1607: left 707, register of its subchannel full 756, no tracker slot 144
   port 0 subchannel 2 read offers: granted 181, waited 411 (no credit 369, rank cap 13, lost arbitration 29)
   subchannel 0: 696 ACT, 359 RD, 349 WR, command bus idle 1084 cycles, read queue full 272 cycles, 9.2 reads queued on average

Sequential lines visit the subchannels in turn, so the port stops again within four requests once a read queue is full, and deeper holding would meet the same limit. Each subchannel carried about 708 column commands in its 1,250 slots. We split the cycles between column commands beyond the 2-cycle slot by the kinds of the two commands, over the 2,500 cycles of the window:

=========== ============= ========================= ==========================
pair        subchannel 0  subchannel 0 cycles lost  range over the four
=========== ============= ========================= ==========================
WR to WR    309 gaps      481                       442 to 505
WR to RD    39 gaps       303                       232 to 312
RD to WR    39 gaps       175                       124 to 180
RD to RD    320 gaps      122                       122 to 193
=========== ============= ========================= ==========================

Bursts of writes lose the most, ahead of the write-to-read turnarounds. Every access still needs its own ACT on the same command bus, which carries one command a cycle, and no column command was ready in 392 cycles. The remaining loss is therefore in the partitions' scheduling, and we did not split the loss within the write bursts further. The change adds four 42-bit holding registers with their clock gates and three 32-bit line compares per register to each port, and removes the router's two 42-bit read header registers, while the router compares QoS for each subchannel. The holding registers now drive the router's header multiplexer toward the partitions directly. It was not synthesized, so its cost in cells and timing is unchecked.

The bench was run by the sign-off command with ``--only lock,design,bench`` at both levels. Every run passes at both, the top with 16 of 16 items and the partition with 15 of 15:

::

   PASS  bench        16 of 16 items passed, 726 s
   figures: bench_workload_start_ns=878 bench_workload_end_ns=3258 bench_column_slot_pct=56 bench_cycles=3737 bench_idle_start_ns=1725 bench_idle_end_ns=6009 bench_act_latency_cycles=8

The change stays out of the design, because it does not reach the target.

Activates outside the write batch
---------------------------------

We split every lost column slot of subchannel 0 by the reason no column command could issue, on the design as it is (closed page, auto-precharge). The probe counts a cycle as lost when the previous pick was no column command and this pick is none either. It charges the cycle to the entry nearest to issuing, so one cause is counted per cycle. In this first version, any entry held back by the batch mode was charged to batching even when it was not column-ready, and ACT causes rank below it. The split of the ACT causes is therefore unmeasured on the design as it is. The probe was corrected before the trial's run, whose first row counts only entries that were column-ready, so the two columns of that row are not alike.

::

   window 2500 cycles, 706 column commands, 1087 lost cycles
   pairs WR>WR 297 gaps 448 lost, WR>RD 38/283, RD>WR 38/142, RD>RD 332/201

============================================================ ======== ================
cause of the lost cycle                                      design   ACT outside batch
============================================================ ======== ================
entry of the other kind than the batch mode held back        720      381
write-to-read turnaround on a row-hit entry                  133      368
refresh (command, rank hold, tRFC or REFsb)                  161      136
spacing to another bank group or rank on a row-hit entry     34       145
picker's mask of the last two picks (tCCD, turnarounds)      17       61
tCCD_L and tCCD_L_WR in one bank group                       14       28
read-to-write turnaround                                     3        19
ACT issued, tRCD running                                     0        28
ACT late (ready, bank busy), tFAW, tRRD                      0        12
lost the pick to an older ACT or PRE                         5        5
no entry at all                                              0        20
column commands in the window                                706      648
============================================================ ======== ================

The largest cause was the batch mode, so we tried letting an entry outside the current mode take its ACT or PRE and holding back only its column command. The change is one term in the picker's eligible mask and adds no logic to the pick loop. It made the figure worse and broke two runs, so it stays out of the branch:

::

   window of 2500 cycles: 2579 column commands, 2543 ACT, 11 REFab and REFsb, 2 RFMsb
   FIGURE column_slot_pct 51

Rows opened early for the other kind sit open until their batch starts, and write-to-read turnarounds rose from 133 to 368 lost cycles. The bench was built with Verilator outside the sign-off command, and every run of the run list was run once. Ten of twelve passed. The ordering run (seed 4) failed on an ACT for a write that the DRAM model checks, and the minimum-reset run (seed 9) failed on a register read that overlapped the reset. Neither failure was analysed. The sign-off command's bench was not run, and neither was synthesis.

The loss is still in the write batches and their turnarounds. An early ACT must stay behind the entries that its bank's ordering rules put ahead of it, which this trial did not check.
