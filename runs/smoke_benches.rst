Smoke benches
=============

Each level has a smoke bench in ``tests/cases``, written with the first RTL. Neither was run by any make target or by CI, although the top's constraints name the top's bench as the evidence for two false paths: the paths from the handshake and APB reset synchronizers' second stages to ``mesh*_req_ready``, ``mesh*_rsp_valid`` and ``apb_pready``. Its check holds that each gate opens with a 0 behind it, at every release of those synchronizers.

Runs on the RTL of this release (Verilator 5.046, and the simulator, outside any target first):

- ``top_smoke_tb`` failed one check: it wanted the ACT at the pins exactly seven cycles after acceptance, which held before the top's router and the partitions' returns were pipelined. The specification's bound is eight cycles, and the bench measured eight (accepted in cycle 1475, ACT in 1483), as the main testbench's latency run does. The check now takes the specification's bound. Its reset-release checks passed: two mesh releases and one APB release, each with 0 behind the gate.
- With that change the bench is a unit test (``make unit``, so in CI as well), in both simulators: 863 checks pass in Verilator and 876 in the simulator, with none failing.
- Planted fault, outside the repository: the mesh ready register forced to 01 while the handshake reset is asserted. The bench failed at cycle 41 and at cycle 5204, "mesh gates released with ready 01 and rsp_valid 00 behind them", 861 passed and 2 failed.

Partition bench
---------------

``partition_smoke_tb`` drives the partition alone through start-up, an ACT latency probe on an idle subchannel, 6,000 cycles of random reads and writes with refresh-due events, a row-hit stream against one miss, and the write buffer's memory test, while a DRAM model checks every command against the timing rules. It ran in no target and failed two checks that the RTL had outgrown. In the simulator, on the RTL of this release, its root-gate check failed 612 times (first at cycle 738) and its ACT check once, with 87,854 checks passing.

The root-gate check counted the ranks' all-bank refresh waits as running work. The specification (Idle power and clock gating, and RTL freeze and outlines) puts that wait on the free clock so that the root gate closes through ``T_RFC`` on an idle partition. The check now takes only the counters behind the gate (bank waits, bank-group column and activate waits, the four-activate windows) and the queued entries.

The ACT check wanted the ACT exactly four cycles after the request at the partition's pins. The specification bounds the ACT at eight cycles after acceptance at the top's pins (Latency, and Rate and latency in Bannerstone-SCH interface), and gives no bound at the partition's pins. Its latency table leaves three of those cycles to the top, two before the partition (the ingress and router registers) and one after it (the DFI port register), so the partition may take five cycles from the cycle in which a request is on its ``req_`` pins to the cycle in which the ACT is on its ``dfi_`` pins. The check now waits up to 20 cycles for an ACT to the request's rank, bank group, bank and row and holds it to that bound.

The partition took five cycles, at the bound (request in cycle 1640, ACT in 1645), where the latency table gives four. The probe follows an all-bank refresh whose wait ended while the gate was closed. The bank group's activate-ready register runs on the gated clock and still held the refresh's 0 when the request was enqueued, so the new entry got no ACT ready bit as it was written and the bit was formed one cycle later. With the top's three cycles that makes eight at the top's pins, as the top's bench measured, against the seven that the specification states. It stays within the bound. The specification's Latency section now states the case beside its table.

Results
~~~~~~~

Both simulators ran the bench as ``make unit`` runs it, Verilator 5.046 and the simulator at the version that Tools of the flow lists. Their random streams differ, so the counts differ. Each run covers about 11,400 cycles (11,464 in Verilator and 11,376 in the simulator).

======================= ======================= =======================
bench                   Verilator               simulator
======================= ======================= =======================
before the fix          87,732 pass, 611 fail   87,854 pass, 613 fail
after the fix           88,348 pass, 0 fail     88,472 pass, 0 fail
======================= ======================= =======================

On three cores the Verilator build took 57 s and its run 0.6 s, and the simulator took 2.5 s with its compilation. The stimulus was not shortened, because the run is a small part of the Verilator figure and compiling the partition's model is most of it. The whole ``make unit`` took 253 s on three cores.

Planted faults
~~~~~~~~~~~~~~

Each fault went into a copy of one RTL file outside the repository, listed ahead of the RTL folders. Only the check that it aims at failed in each run.

==================================================== ============================================= ===============================
fault                                                Verilator                                     simulator
==================================================== ============================================= ===============================
``bank_busy`` taken out of the root gate's enable    889 fails, first at cycle 1680                890 fails, first at cycle 1680
one more register stage on every partition input     1 fail at cycle 1646                          1 fail at cycle 1646
==================================================== ============================================= ===============================

::

   FAIL at cycle 1680: root gate closed with a wait running or an entry queued
   FAIL at cycle 1646: ACT within 5 cycles of the request at the partition's pins (took 6)

In the second fault the gate still wakes from the ingress's output registers. A first version that also woke it from the added stage gave the ACT after five cycles and passed, because the earlier wake refreshed the stale ready register and won the cycle back.

The latency run's eighth cycle
------------------------------

The testbench's latency run reports ``FIGURE act_latency_cycles 8``. We traced it in a local copy of the bench (Verilator 5.046, RTL of this release, ``+test=latency +seed=3``) that prints the partition's ingress, root gate enable, ready bits and command register each cycle around every probe. Only the first probe on each subchannel takes 8 cycles, a read to rank 0 of that subchannel. The other twelve probes and the four same-cycle pairs take 7, as the specification's table does.

On subchannel 0, rank 0 got its REFab in cycle 760, and its ``T_RFC`` of 310 cycles ran out with the partition idle and the root gate closed. The rank's ready bit, on the free clock, rose at the end of the wait, but the bank groups' activate-ready register stayed at the 0 that the REFab had written, because its clock was stopped. The first probe (accepted in cycle 1165) then woke the partition with the stale register. Its entry was written without an ACT ready bit, which formed a cycle later from the updated register:

::

   cycle  step  trace
   1165   0     port 0 accepts read line 004b000c (rank 0, BG 0, bank 0)
   1168   3     enq 1, wake 1, root enable 1, activate_ready[rank 0, BG 0] 0, rank_ready 11
   1169   4     entry written with its ACT ready bit 0, activate_ready[rank 0, BG 0] now 1
   1170   5     entry's ACT ready bit 1
   1171   6     command register holds the ACT
   1172   7     partition's dfi_cs_n fe
   1173   8     subchannel 0 ACT rank 0 BG 0 BA 0 row 300

The second probe on the subchannel (a write to rank 1, accepted in cycle 1292) found the register up to date, because the gate had run for the first probe, and its ACT came in cycle 1299, 7 cycles later. On the other three subchannels the first probe also took 8 cycles, 900 to 1,900 cycles after rank 0's REFab, and the later ones 7. The internal trace covered subchannel 0 alone.

The cause is the same as in the partition's smoke bench, so both benches' extra cycle and the latency run's come from one register. Removing it needs an RTL change, which this release does not make. One way is to hold the root gate open for the cycle in which a rank's refresh wait runs out, so that the ready registers follow the wait; another is to form a new entry's ACT ready bit from the rank's free-clock ready bit. The specification (Latency) now states the case and lists it as an open weakness, and the interface specification states which request takes 8 cycles.

Open
~~~~

- After an idle all-bank refresh the ACT takes one cycle more than the specification's latency table, eight cycles at the top's pins, at the bound. This is also the latency run's eighth cycle. The specification states the case, and the design was not changed.
- The Verilator build of this bench takes close to a minute, which ``make unit`` and CI now spend on top of the top's bench.
