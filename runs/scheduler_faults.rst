Scheduler faults after release 1.1
==================================

Four inputs that the documents allow broke rules of the interface specification on the RTL of release 1.1. Each got a test in the project's own benches first, seen failing on that RTL (commit ``89c8283``), and then a mend in the RTL. The failure lines below are from those benches on the old RTL; the figures after the mends are from the same benches on the mended RTL.

Refresh held off by row hits
----------------------------

A pressing REFsb or RFMsb blocked ACTs to its banks and waited for the open ones to become ready for a precharge. Column commands to an open bank went on, and each RD restarted the bank's RD-to-PRE wait (``T_RTP`` 8 cycles against ``T_CCD_L`` 6 between two hits), so a stream of row hits kept the bank from its precharge and the refresh from issuing.

The refresh run now begins with both mesh ports sending a request in every cycle to one row of one bank of subchannel 3 at ``REFRESH_INTERVAL`` 1024, and the DRAM model checks the debt limit. The partition's refresh bench (unit test ``partition_refresh``) drives the refresh-management case (``RAAIMT`` 1, ``RAAMMT`` 4, a stream of reads to bank group 7 bank 0 and a QoS-0 read to bank group 2 bank 0 at cycle 100) and the refresh case with a due pulse every 1024 cycles. On the old RTL:

::

   DRAM subchannel 3 cycle 10468: rank 0 refresh debt left -8..16 quarters: 4 quarters refreshed in 10404 cycles at T_REFI 1024
   read to BG 2 BA 0 served within AGE_LIMIT + 200 = 1224 cycles (waited 3922)
   rank 0 refresh debt 20 quarters, 6 due pulses and 4 quarters refreshed

The first mend let only the first column command of a row through once a refresh of its bank was pressing. With ``RAAIMT`` 1 every ACT makes an RFMsb press, so each ACT then served a single read and the hits queued ahead of the bank group 2 read went one per RFMsb round: it waited 2,255 cycles, and two reads of the stream missed the bound too. The mend that stayed marks an entry that arrives while a refresh of its bank is pressing as late, and a late entry takes no column command until that command has issued. The entries queued before it may still go, so the hold-off is bounded by the queue, and each ACT serves every hit queued for its row.

The bench's mixed round (``RAAIMT`` 1, 2 and 3, requests to every bank index) also showed that refresh management served the lowest due bank index first: with ``RAAIMT`` 1 indexes 0 to 2 fell due again after every ACT, and a bank of index 3 stayed at ``RAAMMT`` from cycle 13,623 to 14,909. The due index is now searched from the one after the rank's last RFMsb. A round of the bench with ``RAAMMT`` 2 and misses to indexes 0 to 2 beside reads to index 3 fails with the lowest index first (9 reads past the bound, longest wait 1,890 cycles, and 7 to 12 misses over eight more seeds) and passes in turn.

============================================== ============== ===============
partition refresh bench, longest wait (cycles)  old RTL        mended RTL
============================================== ============== ===============
refresh management under row hits               3,922          372
refresh under row hits                          debt 20        542, debt 0 to 8
mixed, ``RAAIMT`` 1 / 2 / 3                                    429 / 355 / 327
refresh management in turn, ``RAAMMT`` 2        1,890 (first   610
                                                index first)
============================================== ============== ===============

The mixed round's first figures on the mended RTL were a bench fault: a request sent in the last cycle of a send loop was withdrawn in the same step, so the bench counted a read that the partition never saw as unserved. The loops now end on a clock edge.

Tracker slots reused before their bursts
----------------------------------------

``response_merge`` freed a slot one cycle after its response was taken. A read's response comes once its RD is picked, up to ``RL`` cycles before its burst, so with ``RL`` 31 on one subchannel and 4 on another, the next read to take the slot had its burst first. The ordering run now ends with 24 rounds of that input, and the bench's read data path, which pairs bursts and responses in order for each port and slot, reports the line that the requester would get. On the old RTL (8 of the 24 rounds reused a slot early):

::

   port 0 slot 0: the burst at cycle 47390 (RD at cycle 47386 on subchannel 1, tag 9d2) joins the response at cycle 47370 to tag 9cf, whose requester gets line 01774b94 for its line 017763f9

Two ways of releasing a slot on the later of its two events, the response taken and the burst on the DFI port, passed the bench but not the layout. Taken from the partitions' DFI outputs at their south edge, the burst reports left 41 router violations after detailed routing and 33 after the ECO, along the south edge of the top's north strip at x 255 to 290 um, where the congestion map showed 36 of 26 tracks in use. Taken from new return pins at the partitions' north edge, the trackers' per-slot decode of four reports moved to the middle of the strip, and global routing began with 191,765 tracks of overflow; that run was stopped.

The slot is now freed 32 cycles after its response is taken, through a shift register in ``response_merge``. A burst is on the top's DFI port ``RL`` and ``RL`` + 1 cycles after its RD, at most 32 cycles since ``RL`` has five bits, and the response is taken at least 5 cycles after the RD (the shortest seen over the workload, latency and ordering runs, and the shortest path through ``response_merge``). The burst has therefore always left when the slot is freed, whatever ``RL`` each subchannel has.

The 24 rounds above only reuse a slot early when the free slots happen to fall that way: with the delay cut to 4, 12 or 20 cycles in copies of the RTL they still passed. A second round therefore fills a port's tracker with ``rsp_ready`` at 0, so that a freed slot goes to the next read as early as the tracker allows. Read A on subchannel 0 (``RL`` 31) takes the lowest slot, its response is taken 6 cycles after its RD, and 24 reads on subchannels 1 to 3 (``RL`` 4, ``T_RCD`` 2) wait for the slots as they come free. Counted from A's RD, the slot is released at 6 + D, the next read is accepted with it at 7 + D, has its RD at 18 + D and its burst at 22 + D, against A's burst at 31. The round fails for every delay up to 9 (at 9 the two bursts come in the same cycle, which has no order) and passes from 10 on:

::

   port 0 slot 0: the burst at cycle 50669 (RD at cycle 50659 on subchannel 2 ...) joins the response at cycle 50645 to tag b2d      (delay 8)
   port 0 slot 0: two bursts in cycle 50671, on subchannel 1 and another                                                            (delay 9)
   read A has its RD at cycle 50663, its response taken at 50669 and its burst at 50694; read B is accepted at 50702,
   has its RD at 50713 and its burst at 50717                                                                                       (delay 32)

So the ports show a reuse up to 9 cycles after the response; the 32 cycles hold the slot until the burst has left in every case, which is what the integration notes promise.

Urgency by age behind younger urgent entries
--------------------------------------------

The bar on younger entries was taken from the pick order, in which an entry urgent on arrival goes ahead of every older entry that is not urgent, and an entry that becomes urgent later goes behind all that were urgent before it. An entry that became urgent by age therefore barred none of the younger urgent entries queued before it. The starvation run now ends with the report's input at ``AGE_LIMIT`` 64, once with reads and once with writes. On the old RTL:

::

   subchannel 2: QoS-0 read of row 3001 accepted at cycle 13723, urgent from cycle 13787: 9 younger QoS-15 reads took a column command to its bank before its own, the first at cycle 13823

``age_matrix`` now keeps a second pair matrix of arrival order, and an entry that becomes urgent moves ahead of the urgent entries that arrived after it, so urgent entries keep their order of arrival. The older entry is served 100 cycles after its acceptance in the read version and 134 in the write version, against 559 and 899 before and the bound of 264.

Refresh debt lost at a reset of clk
-----------------------------------

Each rank's refresh debt was cleared by ``rst_n`` and ``refresh_stagger`` restarted, while the DRAM kept the refreshes that it was owed. The DRAM model of the top's bench now keeps each rank's refresh account through a reset of ``clk`` alone and restarts it only when the PHY initializes the DRAM again, so the reset runs check the limit across their resets. The partition's refresh bench adds the report's input: a due pulse every 1024 cycles, row misses to rank 0, and ``rst_n`` low for 32 cycles two cycles after the sixth pulse. On the old RTL:

::

   DRAM subchannel 0 cycle 3119: rank 1 refresh debt left -8..16 quarters: 20 quarters refreshed in 3055 cycles at T_REFI 4096
   DRAM subchannel 0 cycle 9845: rank 0 refresh debt left -8..16 quarters: 28 quarters refreshed in 9813 cycles at T_REFI 4096
   rank 0 refresh debt 19 quarters, 10 due pulses and 21 quarters refreshed

(the first from ``reset_each``, the second from ``reset_min``; ``reset_mesh`` and ``bist_fault`` failed the same way). The debt, the rolling activation counts and the REFsb bank index stand for the DRAM's state, so they are now cleared only while ``dfi_init_complete`` is 0, and the top's due schedule only while all four subchannels' are 0. The PHY must therefore hold ``dfiN_init_complete`` at 0 for a few cycles of the power-up reset, which every bench of the project now does. In the partition bench the rank's debt is 11 quarters at the reset and stays between 0 and 11 after it, and every reset run passes.

A refresh command picked in the cycles before a reset is counted when it is picked. If the reset then cuts it off the DFI port, the count is one refresh ahead of the DRAM. No bench makes that case, and it is listed in the README.

Layout and sign-off
-------------------

Both levels were laid out again from the mended RTL; no ECO or metal change of the old layout carries over, and none is kept. A clean checkout of commit ``7f7b8ce`` rebuilt both levels with ``make signoff SIGNOFF_FLAGS="-j 14 --record"`` in 92 minutes, alone on the machine, and its final DEFs and netlists are the same as those of the stage-by-stage build in the work tree.

================================ ================== ================== ==================
figure                           release 1.1        ``7f7b8ce``        run
================================ ================== ================== ==================
partition synthesized cells      72,958             76,984             ``p-signoff-whole-9``
partition routed cells           84,207             88,238             ``p-route-faults``
partition utilization            70.6%              73.4%              ``check-utilization``
partition setup / hold (ps)      +15.6 / +12.9      +28.7 / +13.3      ``p-signoff-whole-9``
partition power (mW)             42.58              43.62              ``p-signoff-whole-9``
top routed cells                 59,543             59,643             ``t-route-faults``
top utilization (flat)           63.2%              65.5%              ``check-utilization``
top setup / hold (ps)            +11.3 / +6.9       +7.8 / +6.7        ``t-signoff-whole-7``
top port skew at SS (ps)         22.2               28.3               ``t-signoff-whole-7``
top IR drop VDD / VSS            1.476% / 1.559%    1.511% / 1.663%    ``t-signoff-whole-7``
block power (mW)                 199.2              203.6              ``t-signoff-whole-7``
idle power, partition / top      5.71% / 12.37%     5.35% / 12.37%     ``idle-power-*``
================================ ================== ================== ==================

The partition gave SIGNOFF PASS with 28 checks (``p-signoff-whole-9``, 1,299 s), and the top SIGNOFF OPEN with 28 checks passed and goals open on the column-slot row alone (``t-signoff-whole-7``, 1,725 s). Every project check of the same ``make signoff`` passed. Power, IR drop and timing rest on the macros' abstract views and are estimates.

::

   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bannerstone_sch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS 0.007805 ns (at least 0), mesh0_rsp_ready to u_response_merge0.rsp_write$_DFFE_PP_/D
   port_skew/func/SS/clk 0.028349 ns (at most 0.0476), u_dfi_port3.dfi_wrdata[86]$_DFF_P_/CLK at 0.3774, mean 0.4058

The lines of the debt's saturation in ``refresh_control`` are no longer reached by any run, since the debt now stays inside its limits; the coverage check passes without them (99.6% of the partition's lines).

Mutants of the new logic
------------------------

The partition's whole run on the mended RTL (below) left two new survivors besides the long-known number 9. Each mutates one pair of one matrix: number 20 keeps the arrival bit of read entry 0 and write entry 5 from being rewritten when write entry 5 is allocated, and number 103 the same-bank bit of read entries 6 and 11. No round of the bench put those two entries on one bank. The starvation run now also sends a QoS-0 read into read entry 0 behind ten QoS-15 writes to its bank in write entries 0 to 9; with mutant 20 the pick order turns circular and the picker issues a PRE with empty fields (``DRAM subchannel 0 cycle 15269: PREpb to closed rank 0 BG 0 BA 0``), and without it the read is served 171 cycles after its acceptance. The ordering run now pairs read entry 11 with each lower entry on one row, and write entry 5 with write entries 0 to 4; with mutant 103 the older read's RD carries auto-precharge while the other request to its row is queued (``RD for the read of rank 0 BG 3 BA 0 row 231 column 6 ... with auto-precharge, while another request to its row is queued``). Both rounds pass without a mutant.

The top's whole run left two new survivors besides number 13, a write-buffer search that acts only with every line taken. Number 4 inverts bit 3 of the due schedule's pair counter in ``refresh_stagger``. It then fires only on odd counts and starts each interval at 8, so no due event comes at all when ``T_REFI/8`` is odd, and every interval that the bench used (4096, 2048, 1024, 512) has an even eighth. The refresh run now re-initializes the DRAM, sets ``T_REFI`` 200 and counts the REFabs of each idle rank over 16 intervals; with the mutant the DRAM model stops it first (``DRAM subchannel 1 cycle 38375: rank 0 refresh debt left -8..16 quarters: 8 quarters refreshed in 1472 cycles at T_REFI 200``), and without it every rank gets 16. Number 92 holds the late mark of write entry 5 of subchannel 0 at 0. The refresh run now fills write entries 0 to 4 with writes to rank 1 that ``T_RCD`` 63 keeps queued, opens a row of rank 0 with ``RAAIMT`` 1, so that an RFMsb of its bank index presses at once, and sends a write to that row 12 cycles after the ACT; its WR must wait for the RFMsb. With the mutant it does not (``subchannel 0: WR at cycle 35368 to the open row of rank 0 BG 5 BA 2, accepted at cycle 35310, before the RFMsb of BA 2 (cycle 35441) that the ACT at cycle 35297 made pressing``). The four rounds were written after the whole runs had begun, so those runs' mutants checks do not include them. The release runs on commit ``bfe3a11`` include them, and caught all four: 29 of 30 and 20 of 20 at each level, with the write buffer's survivors 9 and 13 left (run record Releases).

Effect on the sustained workload
--------------------------------

The workload run gives 55% of column slots with all the mends, against 56% on the RTL of release 1.1 with the same testbench. With the late-entry bar, the two-event slot release or the arrival order taken out one at a time, it stays at 55%, so none of those three alone accounts for the point. The bench's twelve runs grew from 192,152 to 221,187 cycles with the rounds of this record.
