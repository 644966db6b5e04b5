Urgency behind a line and the refresh state in a pause
======================================================

Two inputs that the documents allow still broke their rules after the scheduler mends of commit ``7f7b8ce``. Each got tests in the project's own benches first, seen failing on that RTL (commit ``72af8c6``, the tests alone), and then a mend (commits ``5e64d84`` and ``a6dae86``). The documents were brought up to date in commits ``f01e73e`` and ``758715d``.

An urgent entry waiting for an older entry of its line
------------------------------------------------------

A request waits for the older entries of its line. An entry of urgent QoS that waited for one that was not urgent was deferred: it was not urgent until that entry had issued, so it barred nothing, and the entry it waited for stood behind every urgent entry until its own age ran out. The partition's refresh bench (unit test ``partition_refresh``) now sends the report's input: a QoS-0 read opens row R of one bank, a stream of QoS-15 reads to row R keeps the read queue full, then a QoS-0 write W to column 3 of R and right behind it a QoS-15 read U to the same line. The starvation run has the same case at the top, with younger QoS-15 reads and then writes to the row. On the old RTL:

::

   132 reads that arrived after U (cycle 751) took a column command to its bank before U, the first at cycle 816
   U served within 600 cycles of its arrival at cycle 751 (waited 892)
   39 younger QoS-15 reads took a column command to its bank before its RD
   40 younger QoS-15 writes took a column command to its bank before its RD

The bench's bound of 600 cycles comes from the entries that can be ahead of U: at most the queue's 16 row-hit reads and W, 16 times ``T_CCD_L`` plus ``T_RTW`` and ``T_WTR_L``, about 129 cycles, with room for the pick pipeline.

The mend lifts the line. A request of urgent QoS, also a write that merges, makes every queued entry of its line urgent in the cycle in which it is enqueued, from the line match that the enqueue compare already gives. The age matrix promotes those entries as it does an entry whose age runs out, so they go ahead of the urgent entries that arrived after them, and the new entry is urgent on arrival behind them. The bank bar now takes every urgent entry, also one that waits for its line, and the deferral is gone.

The top's DRAM model follows the same rule in its pick-order check: an entry counts as urgent once a later urgent request to its line is queued. Without that, the ordering run stopped on the mended RTL at a WR that a lifted write rightly issued ahead of a younger urgent read (``WR for the write of rank 1 BG 1 BA 3 row 11 column 16 (port 0, QoS 7, accepted at cycle 9718), while the read of rank 1 BG 6 BA 1 row 11 column 54 (port 0, QoS 15, accepted at cycle 9722) could issue and is ahead of it``). Its check that no younger column command goes to the bank of an older urgent entry no longer exempts an entry that waits for its line.

================================================ ================ ================
case                                             old RTL          mended RTL
================================================ ================ ================
partition, U's wait (cycles)                     892              94
partition, younger column commands before U      132              0
top, U behind W with younger reads               39 younger       105 cycles, 0
top, U behind W with younger writes              40 younger       128 cycles, 0
================================================ ================ ================

Reading the mended RTL shows one case left. An entry's age counts from the ``AGE_LIMIT`` that it arrived under. Once the register has been lowered, an entry can reach its limit before an older entry of its line that arrived under the old value, go ahead of it and bar it, so the bank's column commands wait until the older one is urgent as well, at most the old ``AGE_LIMIT``. No bench makes this case. The specification's Urgency section states it.

The refresh state cleared in a pause of the PHY
-----------------------------------------------

The mend of ``7f7b8ce`` cleared each rank's refresh debt, the rolling activation counts and the REFsb bank index whenever ``dfi_init_complete`` was 0, and the top restarted its due schedule whenever all four inputs were 0, also where the DRAM keeps its state. The partition's refresh bench now keeps the DRAM's view (the debt from the due pulses it sends and the refreshes it sees, the REFsb order of each rank and the open rows) and clears it only at an initialization of the DRAM. It runs the start-up for a device that needs other values in its documented form (the input at 1 through a 32-cycle reset, 0 from 8 to 492 cycles after the release, ``T_RFC`` written to 431), a 32-cycle pause with ``rst_n`` high under full traffic, and the same pause with light traffic. The top's DRAM model treats a 0 as an initialization only during a reset, and the refresh run pauses all four PHYs for 32 cycles. On the old RTL:

::

   REFsb to rank 0 BA 0, where the DRAM expects BA 2
   rank 0 refresh debt 17 quarters ...
   REFsb to rank 1 BA 0, where the DRAM expects BA 1
   rank 1 refresh debt 18 quarters
   rank 1 refresh debt -12 quarters
   DRAM subchannel 0 cycle 15317: REFsb to rank 1 BA 0, where BA 1 was next

The first mend cleared the state only in cycles with both the reset and the input at 0. It passed the partition's cases, but the refresh run's pace round, which initializes the DRAM during a reset and holds the input at 0 for 800 cycles after it until ``T_REFI`` 200 and ``T_RFC`` 60 are written, then counted four intervals of due events into the debt before the DRAM's account began, and the model stopped it (``rank 0 refresh debt left -8..16 quarters: 24 quarters refreshed in 324 cycles at T_REFI 200``). A power-up does the same, since the PHY's initialization goes on long after ``rst_n`` is released.

The mend that stayed keeps a flag in each partition, on the free clock: it is set in a cycle in which the reset and the registered input are both 0 and held until the input rises, and the refresh state is cleared while it is set. The top restarts the due schedule the same way, from a reset with all four inputs at 0 until one of them rises. A 0 that starts outside a reset is a pause and clears nothing. So a reset of ``clk`` alone must keep the input at 1, and the interface now says so, with the start-up for other devices taking the input to 0 as a pause from 8 cycles after ``rst_n`` rises (the flag needs 2).

============================================== ================================ ==========================
partition case                                  old RTL                          mended RTL
============================================== ================================ ==========================
start-up for another device                     REFsb out of turn, debt 17, 20   debt 0 to 11
pause under full traffic                        REFsb out of turn, debt 18, 19   debt 0 to 11
pause under light traffic                       debt -12, -16                    debt -8 to 0
============================================== ================================ ==========================

The partition bench's twelve rounds grew from 36,000 to 69,000 cycles (0.55 to 1.0 s in Verilator), and the twelve top runs to 225,237 cycles.

Effect on the sustained workload
--------------------------------

The workload run gives 55% of column slots on the mended RTL, as before these mends. Its requests all have QoS 0, so the lift never acts in it, and it has no pause of the PHY. The wider bar could act only on an entry urgent by age, and the figure did not move.

Layout and sign-off
-------------------

Both levels were laid out again from the mended RTL, and no ECO or metal change of the old layout is needed or kept.
