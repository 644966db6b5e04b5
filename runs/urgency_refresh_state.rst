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

A clean checkout of commit ``5c0b9a0`` then rebuilt both levels with ``make signoff SIGNOFF_FLAGS="-j 14 --record"``, and every part passed. The partition gave SIGNOFF PASS with 28 checks (``p-signoff-whole-11``, the same layout and figures as ``p-signoff-whole-10``) and the top SIGNOFF OPEN with 28 checks passed and goals open on the column-slot row alone (``t-signoff-whole-9``). The project's checks passed: utilization 73.6% and 65.7%, SLVT 3.5% and 4.7%, flat timing +22.5 ps setup and +7.3 ps hold, idle power 5.57% and 13.01%. The release runs on the same build with the testbench of commit ``6242931`` gave SIGNOFF PASS at the partition (``p-signoff-release-7``) and, at the top, every check but the column-slot row (``t-signoff-release-6``), each with its record within bounds (run record Releases). Power, IR drop and timing rest on the macros' abstract views and are estimates.

================================ ==================== ==================== ====================
figure                           7f7b8ce              758715d              5c0b9a0
================================ ==================== ==================== ====================
partition setup / hold (ps)      +28.7 / +13.3        +24.3 / +13.5        +24.3 / +13.5
top setup / hold (ps)            +7.8 / +6.7          +38.2 / +5.4         +49.9 / +7.3
top IR drop VDD / VSS            1.511% / 1.663%      VSS 2.960%           1.496% / 1.582%
top port skew at SS (ps)         28.3                 31.2                 32.2
flat timing hold at FF (ps)      +4.1                 -1.0                 +7.3
top hold cells                   8,904                                     10,213
block power (mW)                 203.6                201.8                202.5
synthesized cells, partition     76,984               77,393               77,393
================================ ==================== ==================== ====================

::

   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bannerstone_sch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS pass 0.049869 ns (at least 0), u_mesh_ingress1.port_header[50]$_DFF_P_/QN to u_mesh_ingress1.queue_sent[1]$_DFFE_PP_/D
   port_skew/func/SS/clk pass 0.032223 ns (at most 0.0476), u_dfi_port0.dfi_wrdata[212]$_DFF_P_/CLK at 0.366, mean 0.3982

Mutants of the new logic
------------------------

The partition's whole run (``p-signoff-whole-10``) left one new survivor besides number 9 of the write buffer: number 104 holds the lift of write entry 2 at 0. The starvation run now sweeps a QoS-0 request W through every write entry and every read entry, with a QoS-15 request U of the other kind to W's line and a younger QoS-15 request to the same row, and checks that U's column command comes within 200 cycles of its acceptance and before the younger one's. Without the lift, W stands behind U, which bars its bank, until W's own ``AGE_LIMIT`` runs out:

::

   QoS-15 read behind a QoS-0 write in write entry 2: U accepted at cycle 12710 not served within 200 cycles, AGE_LIMIT 1024

Without a mutant U is served 40 to 73 cycles after its acceptance. The read-entry half of the sweep has not been seen to fail, since no mutant was drawn there.

The top's whole run (``t-signoff-whole-8``) left number 0 besides number 13 of the write buffer. It turns ``!promote[second]`` into ``promote[second]`` for the pair of read entry 10 and write entry 1 of subchannel 0, so that read entry 10 no longer moves ahead of write entry 1 when it alone becomes urgent. The ordering run now fills read entries 0 to 9 and write entry 0, sends a write W to a bank, which takes write entry 1 and opens its row, then a read R to another row of that bank, which takes read entry 10, and a QoS-15 read U to R's line. R is then urgent and ahead of W, so the bank must be closed for R (``T_RAS`` 34 after W's ACT) before W's WR (``T_RCD`` 63 after it). With the mutant:

::

   subchannel 0: WR at cycle 59017 for W to the row opened at cycle 57993, before a PRE for R, urgent since U's acceptance at cycle 57996, which could issue from cycle 58027

Without it the row closes for R at cycle 58027 and W's WR follows at 58201. The DRAM model's own pick-order check cannot see this case, because it does not treat a read made urgent by a later request as surely ahead. Both rounds were written after the whole runs had begun, so those runs' mutants checks do not include them. With them the twelve runs take 229,953 cycles.

Effect on the sustained workload
--------------------------------

The workload run gives 55% of column slots on the mended RTL, as before these mends. Its requests all have QoS 0, so the lift never acts in it, and it has no pause of the PHY. The wider bar could act only on an entry urgent by age, and the figure did not move.

Layout and sign-off
-------------------

Both levels were laid out again from the mended RTL, and no ECO or metal change of the old layout is needed or kept. A clean checkout of commit ``758715d`` rebuilt both with ``make signoff SIGNOFF_FLAGS="-j 14 --record"``. The partition gave SIGNOFF PASS with 28 checks (``p-signoff-whole-10``, setup +24.3 ps, hold +13.5 ps, IR 0.256%). The top (``t-signoff-whole-8``) gave SIGNOFF FAIL, on IR drop besides the open goal:

::

   FAIL  ir           1 of 2 items passed, 960 s
           fail drop/VSS: 2.9604 % (at most 1.8), 20.7 mV at clkbuf_leaf_10_clk (385.992, 223.56)

All 88 cells over 14 mV sat in the one row under ``u_read_tracker1``. The top's M5 straps were cut by the tracker grid's halo of 2 um and ended at y 223.504, so the VSS rail at 223.56 on top of that row had no via to M5 and was fed along M1 and M2 from beyond the macro's ends, about 20 um away. The layout of ``7f7b8ce`` had the same gap with fewer high-current cells on the row, and read 1.663%. The grid now keeps the straps 1 um from a tracker (``tracker_grid_halo``), while rows and placement keep their 2 um, and a grid run from the same floorplan put vias on that rail under both trackers (commit ``f3bfbed``).

The project's flat timing of the same layout failed at FF by 1.0 ps of hold at ``dfi3_wrdata_mask[31]``, although the top's sign-off read +5.4 ps of hold. Flat timing picks the DFI outputs' reference register from every register of the design, here one inside ``u_subchannel2`` at 254.6 ps, where the flow, which sees the partitions as timing views, picked a router register at 236.5 ps with 10 ps more reconvergence credit. The two outputs compared read 28.2 ps worse flat. The ECO now repairs the DFI outputs' hold against a minimum output delay of -30 ps and restores the SDC's 0 after the repairs (commit ``5c0b9a0``). Laid out with both changes in the work tree, the top's ECO added 10,290 cells (6,727 before) and flat timing passed with +22.5 ps of setup at SS and +7.3 ps of hold at FF.

======================================= ====================== ======================
figure                                  ``t-signoff-whole-8``  work tree, both fixes
======================================= ====================== ======================
VSS drop                                2.960%                 see below
flow setup / hold at FF (ps)            +38.1 / +5.4           +48.7 / +7.3
flat timing setup / hold (ps)           +22.5 / -1.0           +22.5 / +7.3
ECO cells                               6,727                  10,290
top cell area (um2)                     9,258.7                9,492.1
======================================= ====================== ======================
