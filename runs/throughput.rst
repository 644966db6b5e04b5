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

Upper bound
-----------

We bounded the share of column slots that the DRAM timing of the specification and ``QUEUE_DEPTH`` leave to the sustained workload on one subchannel, whatever the scheduler does. Let ``s`` be that share and ``Q`` the depth of each queue (16). One column access takes two cycles of the data bus, so a subchannel carries ``s/2`` accesses a cycle, and with the workload's even mix ``s/4`` reads and ``s/4`` writes.

The workload's two ports stream 1,024 sequential lines each. Port 0 starts at line 0 and port 1 at line 0x16000, so their lines differ in ``L[13]`` and port 0 stays in rank 0 while port 1 stays in rank 1. Each subchannel therefore sees two interleaved streams, one per rank, and each bank sees the eight columns of one row. The probe run below counted 1,425 RD and 1,387 WR (49% writes) and 1,420 ACTs to rank 0 against 1,367 to rank 1.

Turnarounds and queue depth
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A batch of writes can go on only while the read queue takes the reads that arrive meanwhile, because a full read queue stops the port. Reads arrive at ``s/4`` a cycle, so a write batch and its turnaround to reads last at most ``4Q/s`` cycles together, and the same holds for a read batch. A round of one batch of each kind therefore lasts at most ``8Q/s`` cycles. If the round loses ``L`` cycles of the data bus to its two turnarounds, then ``s <= 1 - L s / 8Q``, or

::

   s <= 8Q / (8Q + L)

On one rank a round pays ``T_WTR_S`` and ``T_RTW`` beyond the 2-cycle slot (``T_CCD_S``), so ``L = (22 - 2) + (4 - 2) = 22`` and the bound is 85.3% at a depth of 16 (92.1% at 32). The rank cap of ``3Q/4`` entries of a kind per rank allows a longer batch, ``96/s`` cycles with the ranks evenly loaded, so the depth sets the bound.

A simpler estimate holds a round to 16 writes and 16 reads and counts both turnarounds in full on top of their 64 cycles of data, which gives 64 / 90 = 71%. Counted beyond the slot, such a round takes 86 cycles (74%). Requests that arrive during a batch lengthen it, which brings the one-rank bound to 85%.

With two ranks, a batch of writes can be followed by reads to the other rank, which wait only ``T_RANK`` (3 cycles), while the rank that was written waits out ``T_WTR_S``. Then ``L = (3 - 2) + (4 - 2) = 3``, the least that a round can lose, and the bound is 97.7% (98.8% at 32). The design already turns this way: of subchannel 0's 40 turns from writes to reads, 38 went to the other rank. The bound leaves out rank switches inside a batch, which cost one cycle each (``T_RANK``), and which the four-activate window below can force on a batch that stays on one rank. It is an upper limit, not a schedule that the picker could follow.

Command bus, activates and refresh
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Under the closed page each column access needs its own ACT unless another queued entry hits its row. The next access to a bank's row comes 32 requests later in the same port's stream to the subchannel, and at a depth of 16 none was queued in time: every one of the 2,812 column commands carried auto-precharge. With ``a`` ACTs per column command and ``m`` other commands a cycle (refresh, refresh management and PRE), the command bus, which carries one command a cycle, asks for ``(1 + a) s/2 + m <= 1``.

The workload sets ``T_REFI`` to 2048, so each rank owes four REFsb per interval and a subchannel one every 256 cycles. At ``RAAIMT`` 12 a bank sees ``a s/128`` ACTs a cycle, and each REFsb takes 12 off once per interval, so RFMsb follow only the excess, ``8 max(0, a s/128 - 12/2048) / 12`` a cycle. That is none below 75%, 0.7 in 2,500 cycles at 80% and 3.3 at 100%. The probe run below issued 12 REFsb and 16 RFMsb over the four subchannels, where these rates give about 39 REFsb and no RFMsb. The refresh debt lets a busy rank postpone its REFsb, so the activation counts build up and RFMsb come instead. Together they were 7 commands a subchannel against 10 at the long-run rates. With ``m`` at 0.0042 the command bus allows ``s <= 2 (1 - m) / (1 + a)``, 99.6% at ``a = 1``.

Every REFsb and RFMsb also keeps one bank of each bank group of a rank, an eighth of the subchannel's banks, out of use for ``T_RFCSB`` (137 cycles). The entries for those banks wait in the queues meanwhile, on average about one entry of each kind at 80% (0.57 refreshes under way times half of the 3.4 entries of a kind that one holds by its end). We take that entry off the depth, ``Q = 15``, which gives 97.6% with two ranks and 84.5% with one.

``T_FAW`` allows four ACTs to a rank in 12 cycles. A rank that takes a share ``f`` of the accesses needs ``a f s/2`` ACTs a cycle, so ``s <= 2 / (3 a f)``. On one rank this is 67%, the case that the specification's Throughput section warns of. The workload splits its ACTs 51 to 49 over the ranks, which allows 131%. The window still binds where batches dwell on one rank: 269 of the run's 2,787 ACTs were issued exactly 12 cycles after the fourth ACT before them.

Bound
~~~~~

For the sustained workload at a depth of 16,

::

   s <= min( 8 Q_eff / (8 Q_eff + L),  2 (1 - m) / (1 + a),  2 / (3 a f) )
     =  min( 97.6%,  99.6%,  131% )  =  97.6%

with ``Q_eff = 15``, ``L = 3``, ``m = 0.0042``, ``a = 1`` and ``f = 0.51``. The turnarounds set it. The mesh side of the specification's Throughput section (a four-line write queue at each port, about 95%) lies just below it. A workload on one rank would be bound at 67% by ``T_FAW``, below the goal of 80%, but the sustained workload is not.

========================================== ============ ============
bound                                      depth 16     depth 32
========================================== ============ ============
turnarounds, one rank (``L = 22``)         84.5%        91.9%
turnarounds, two ranks (``L = 3``)         97.6%        98.8%
command bus (``a = 1``)                    99.6%        99.6%
four-activate window, one rank             67%          67%
four-activate window, two ranks            131%         131%
sustained workload                         97.6%        98.8%
========================================== ============ ============

Counters against the bound
~~~~~~~~~~~~~~~~~~~~~~~~~~

We checked the bound against a probe copy of the testbench, kept outside the repository, which logs every command of the four DRAM models and the queue occupancy in each cycle of the workload's window. It gives the figure of the design:

::

   window of 2500 cycles: 2812 column commands, 2787 ACT, 12 REFab and REFsb, 16 RFMsb
   FIGURE column_slot_pct 56

=============================================== ======================== ===========================
per subchannel, window of 2,500 cycles          run at depth 16          bound allows
=============================================== ======================== ===========================
column commands                                 692 to 710               1,220
rounds (write batch and read batch)             38 to 52                 as few as 20
mean write batch, read batch                    6.9 to 8.8, 6.7 to 9.5   up to 30 each
cycles lost at turns from writes to reads       283 to 408               1 a turn
cycles lost at turns from reads to writes       113 to 161               2 a turn
cycles lost between two writes                  392 to 489               none
cycles lost between two reads                   113 to 207               none
command bus busy                                56 to 57%                99.6%
reads, writes queued on average                 8.1 to 9.4, 6.8 to 7.3   16 each
=============================================== ======================== ===========================

The run stays far from every term of the bound. At its own 56% the queues would allow rounds of ``8Q/s``, 229 cycles and 32 accesses of each kind, but its rounds are about a quarter as long, because the watermarks (12 and 4) end a write batch after about eight writes. About 55% of the loss lies inside the batches and the rest at the turns, where the bound counts no loss inside a batch and three cycles a round. The queues hold about half their entries on average, and the ports stall in 44% of cycles, about half of them while some subchannel's queue was full. A subchannel whose read queue fills during its write batch stops both ports, and the other subchannels then run short of entries (each fell below eight entries in 99 to 235 cycles of the window). The miss therefore comes from the partitions' scheduling and the coupling of the subchannels through the ports, and neither the DRAM timing nor the depth of 16 prevents 80%.

Trial at a depth of 32
----------------------

We ran the same workload at ``QUEUE_DEPTH`` 32, the planned depth, in RTL simulation alone, with the package's depth changed in a copy outside the repository (``scripts/queue_depth_trial.sh 32`` builds and runs it). The rank cap and the reset watermarks follow the depth (24, 24 and 8). The design stays at 16, because 32 gave 117,795 synthesized cells. The workload run passed every check of its own at 32, and the other runs of the bench were not run at that depth:

::

   window of 2500 cycles: 3413 column commands, 3355 ACT, 10 REFab and REFsb, 30 RFMsb
   FIGURE column_slot_pct 68

Deeper queues give longer batches (10 to 14 accesses on average against 7 to 10), so fewer turns, and more entries whose ACT is already done when their column command can go. A few rows are hit by a second queued entry (about 2% fewer ACTs than column commands), and the ports stall in about 31% of cycles against 44%. The probe split the lost cycles of the four subchannels between column commands, where a cycle is lost beyond the 2-cycle slot:

================================================= ================ ================
cause of the lost cycles, four subchannels         depth 16         depth 32
================================================= ================ ================
turn from writes to reads                          1,342 (171)      677 (139)
turn from reads to writes                          554 (169)        448 (139)
rank switch inside a batch (``T_RANK``)            467              454
column command at ``T_RCD`` after its ACT          1,093            589
other waits, ACT issued earlier                    895              1,006
lost cycles in all                                 4,351            3,174
column commands                                    2,812            3,413
command bus busy, per subchannel                   56 to 57%        68 to 69%
reads, writes queued on average                    8.1 to 9.4,      11.5 to 13.9,
                                                   6.8 to 7.3       15.5 to 16.0
================================================= ================ ================

The number of turns is in parentheses. At 32 a round still loses about 8 cycles at its turns against the 3 of the bound, and rank switches inside the batches cost 454 cycles of ``T_RANK``, which the bound does not count. Half the lost cycles (1,595) are column commands that waited for their own ACT (589) or, with their ACT done earlier, for a reason that the probe did not split (1,006), while the queues stood about half full. No term of the bound binds at 32 either: the command bus, the four-activate window and the queues all have room left. The limiting factor is the order in which the partition issues its commands. The turns, the rank switches and the column commands that wait behind their ACTs make up the loss, none of them is forced by the timing or the depth, and a deeper queue helps only by giving the picker more entries to choose from.

Peak rate
---------

The specification's peak is one 64-byte column access every two cycles on each subchannel. The sustained workload cannot show it, because every access there pays an ACT under the closed page. The latency run therefore ends with a phase of its own: both ports send reads to one row in each of four bank groups of subchannel 0, in turn, keeping up to 16 requests outstanding each. Every queued read then has another read to its row behind it, so the closed-page policy keeps the four rows open. Over a window of 400 cycles after 100 cycles of warm-up the run counts column commands on subchannel 0 and prints the share of column slots used as ``FIGURE peak_column_slot_pct``. The run fails below 100%.

::

   peak window of 400 cycles on subchannel 0: 200 column commands, 0 ACT
   FIGURE peak_column_slot_pct 100

With eight bank groups the same stream gave 72 to 76% and 77 ACTs in the window, because rows kept closing. A rank may take only three quarters of a queue, so with eight rows fewer reads wait behind each one and the policy closes a row more often. This was not traced further.
