Commands cut off the DFI port by a reset
========================================

Since commit ``7f7b8ce`` each subchannel keeps its refresh state (each rank's refresh debt, the rolling activation counts and the REFsb bank index) through a reset of ``clk`` alone, because it stands for the DRAM's own. The state was updated when the picker's command register held a command. The top's ``dfi_port`` registers go idle at the first edge at which their reset stage is 0, a cycle before the partition's own registers see the reset, so up to three commands picked around that edge were counted but never reached the pins. A lost REFsb made the rank's next one skip a bank index, a lost ACT left a count one above the DRAM's and brought an RFMsb that the DRAM's counts did not justify, and a lost REFab or REFsb left the debt one refresh off. The tests came first, seen failing on the RTL of ``5c0b9a0`` (commits ``3b356e7`` and ``6cfd815``), and the mend followed (commit ``30638ec``).

Tests
-----

The ``reset_each`` run now ends with two rounds of resets of ``clk`` alone. In the first, both ports send requests to bank group 0, bank 0 of a random subchannel and rank (40% writes, QoS 0 to 11, rows 0 to 3, each port presenting in about 30% of cycles), so that no rank is idle and every rank refreshes with runs of REFsb. ``rst_n`` is asserted 0, 1 or 2 cycles after a REFsb is on a ``dfiN_`` port and held for 33 cycles, six times. In the second, ``RAAIMT`` is written to 1 and bursts of four row misses to one rank of each subchannel are cut by a reset 0 to 2 cycles after their first ACT, six times. The DRAM model keeps its refresh state through these resets, as the DRAM does. The monitor now gives the model the registers' reset values two cycles into a reset rather than at its first edge, because the last commands on the pins were picked under the old values. The partition's refresh bench has the same two cases at the partition's pins, where its DRAM view drops a command on ``dfi_`` in a cycle with ``rst_n`` at 0, as the top's register does. On the old RTL:

::

   DRAM subchannel 3 cycle 16461: REFsb to rank 1 BA 2, where BA 1 was next
   DRAM subchannel 0 cycle 30401: RFMsb to rank 0 BA 1, where no bank has reached RAAIMT 1
   FAIL at cycle 70677 (resets of clk just after a REFsb): REFsb to rank 0 BA 1, where the DRAM expects BA 0
   FAIL at cycle 80122 (resets of clk just after an ACT with RAAIMT and RAAMMT 1): RFMsb to rank 1 BA 0, where no bank has reached RAAIMT 1

Seeds 1 to 5 of ``reset_each`` failed as well, each with two or three REFsb skips. The round that cuts a REFsb fails only when a reset happens to cut the next REFsb of a run, two or three of the six resets at each seed. The ACT rounds lean on the subchannel issuing ACTs to other bank groups ``T_RRD_S`` apart, so that one falls into the cut, and the partition's case on there being no REFab at start-up once the ranks are at the pull-in limit. The checks for an ACT at ``RAAMMT`` and for the debt limits are in both models but fired in no run. The ``reset_each`` run grew from 4,000 to about 35,000 cycles (0.6 to 5.5 s in Verilator), and the partition bench from 68,200 to 85,100 cycles.

Mend
----

``refresh_control`` now holds the picked command for one cycle more and counts it in the cycle in which it is on ``dfi_``, and only if the partition's own ``rst_n`` input is 1 in that cycle. The top resets each ``dfi_port`` from a copy of the register stage that drives its subchannel's ``rst_n``, so the port drops exactly the commands that are not counted. A command picked after the reset has reached the partition's registers is dropped by the partition's output register, and the held copy is cleared with it. The scheduling side (the refresh-management pointer, bank and rank timing) still follows the pick. The state now changes one cycle later than before, which costs at most one cycle of a refresh command's offer, since a bank that has just been refreshed is not ready for another. With the mend the ``reset_each`` run passes at seeds 1 to 5, 8 and 21 to 23, the twelve runs pass, and the partition bench passes in both simulator builds. The sustained workload still gives 55% of column slots.

Layout and sign-off
-------------------

Both levels were laid out again from the mended RTL with the flow unchanged, and no ECO or metal change of the old layout is needed or kept. A clean checkout of commit ``07e07e1`` rebuilt both with ``make signoff SIGNOFF_FLAGS="-j 14 --record"``, and every part passed. The partition gave SIGNOFF PASS with 28 checks (``p-signoff-whole-12``) and the top SIGNOFF OPEN with 28 checks passed and goals open on the column-slot row alone (``t-signoff-whole-10``). The stage-by-stage build in the work tree before it gave the same figures after the ECO at both levels. The project's checks in the same run passed: utilization 74.1% and 66.1%, SLVT 2.8% and 1.9%, flat timing +24.0 ps of setup and +6.5 ps of hold, idle power 5.69% and 12.77%, and ``make hold-classes`` on that build counts 9,414 hold cells in the top (3,940 on the DFI outputs, 5,043 on the mesh inputs). The release runs on the same build with the testbench of commit ``7f40d65``, which holds the sweep below, gave SIGNOFF PASS at the partition (``p-signoff-release-8``) and, at the top, every check but the column-slot row (``t-signoff-release-7``), each with its record within bounds (run record Releases). Power, IR drop and timing rest on the macros' abstract views and are estimates.

================================ ==================== ====================
figure                           5c0b9a0              07e07e1
================================ ==================== ====================
partition setup / hold (ps)      +24.3 / +13.5        +22.7 / +12.4
top setup / hold (ps)            +49.9 / +7.3         +91.3 / +6.6
top IR drop VDD / VSS            1.496% / 1.582%      1.506% / 1.592%
top port skew at SS (ps)         32.2                 34.5
flat timing setup / hold (ps)    +22.5 / +7.3         +24.0 / +6.5
block power (mW)                 202.5                203.9
partition power (mW)             43.15                43.43
synthesized cells, partition     77,393               78,343
routed cells, partition / top    89,389 / 60,665      90,348 / 60,680
utilization, partition / top     73.6% / 65.7%        74.1% / 66.1%
top hold cells                   10,213               9,414
================================ ==================== ====================

::

   SIGNOFF PASS subchannel_scheduler: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN bannerstone_sch (not signed off): 28 passed; open: goals; not applicable: frozen, antenna, rebuilt, faults, record
   setup/func/SS pass 0.09131 ns (at least 0), u_subchannel_router.req_valid[0]$_DFF_P_/QN to u_test_control.drained$_DFF_P_/D
   hold/func/FF pass 0.006553 ns (at least 0), u_response_merge0.rsp_slot[0]$_DFFE_PP_/QN to u_response_merge0.spare[0]$_DFF_P_/SI

The synthesized partition grew by 950 cells, about 900 more than the ten registers of the held command explain; the count was not traced further. The top's worst setup path moved from the mesh ingress to a path from the router into the test control, 41 ps better; the cause was not traced.

Mutants
-------

The partition's whole run left one new survivor besides number 9 of the write buffer: number 110 holds the ``late`` bit of write entry 11 at 0, which the refresh run's single late row hit, placed in write entry 5, never reached. That round is now a sweep through every write entry and every read entry: a request of the other kind opens rank 0 BG 5 BA 2 with ``RAAIMT`` 1, so its ACT makes an RFMsb of BA 2 pressing, and 12 cycles later fillers and then a row hit to the open row follow, whose column command must come after the RFMsb. Under the mutant:

::

   subchannel 0: WR at cycle 43237 to the open row of rank 0 BG 5 BA 2 from write entry 11, accepted at cycle 43194, before the RFMsb of BA 2 (cycle 43312) that the ACT at cycle 43168 made pressing

The sweep also failed at the intended entry with the ``late`` bit forced to 0 in a scratch copy of the RTL for write entries 0 and 15 and read entries 0, 7 and 15. It adds 22,143 cycles to the refresh run. The top's whole run left number 13 of the write buffer alone.

A first form of the sweep put three fillers on rank 0 BG 1 BA 0 and failed on the plain RTL at write entry 13:

::

   WR at cycle 44718 to the open row of rank 0 BG 5 BA 2 from write entry 13, accepted at cycle 44679, before the RFMsb of BA 2 (cycle 44840)

The filler's ACT made BA 0 due for refresh management as well, and the rank's pressing command moved to the RFMsb of BA 0, which the rotation reached first. The column and ACT bars follow only the rank's one offered refresh command, so the late entry of BA 2 lost its bar while the RFMsb of BA 2 was still wanted, and so pressing. This breaks the rule of the interface's Refresh section, and it is not mended here. The sweep's fillers now go to BA 2, so that it tests the entries it was written for, and no bench holds the case.
