Memory BIST on the routed netlists
==================================

We ran the block's memory BIST on both levels' routed netlists in the four-state simulator, with the kit's Verilog cell models (the RVT models, renamed for LVT and SLVT, as the scan simulation copies them) and the project's behavioural SRAM models. The six cases ran first on the partition of ``p-route-scanband`` (commit bdb3d4f) and the top of ``t-route-m9`` (commit f748207), with the results below, and again on the final netlists, the partition of ``p-route-band16`` and the top of ``t-route-band-34c`` (commit 7947a51), which the last whole sign-off runs judged. All six passed again there, with the same ``MBIST_FAIL`` values and 2,568 cycles from the ports closing to ``mbist_done``, in 8 to 12 s each. They ran a third time in the ``make signoff`` of commit 91a5f5d, on the partition of ``p-route-noband`` and the top of ``t-route-noband``, which ``p-signoff-whole-6`` and ``t-signoff-whole-4`` judged, and all six passed with the same values and cycle counts.

::

   make memory-bist memory-bist-fail \
     MEMORY_BIST_PARTITION_NETLIST=<build>/subchannel_scheduler/final.v \
     MEMORY_BIST_TOP_NETLIST=<build>/bannerstone_sch/final.v

The partition's netlist runs in all four places under the top's RTL. The top's netlist runs with the partition's netlist in its four places, so the top-level cases simulate the whole block as routed. The bench (``tests/cases/memory_bist_netlist_tb.sv``) drives both resets at their minimum length from an unknown state, waits until both mesh ports are ready, and requests the test either by writing ``CONTROL`` = 0x3 over APB or by raising ``mbist_start`` away from a clock edge. From the cycle in which both ports close until the release it requires ``req_ready`` at 0 on both ports, no DFI data enable and at least one refresh command. At ``mbist_done`` it checks ``mbist_fail``, ``STATUS[3:0]``, ``MBIST_FAIL`` and ``CONTROL[0]`` against the case's expectation, then releases the request and requires the ports to reopen and the result to clear. The run time must lie between 2,560 cycles (the March test over a tracker's 256 words) and 2,700 cycles. No traffic runs, since the testbench's own ``bist`` run covers quiesce under traffic.

A case passes only when the simulator exits 0 and the bench prints its PASS line, which it does only when every check held. A file that is missing ends the case before the simulator starts.

Results
-------

=========== ======== ======================================================= ============ ======== ====== ========
level       start    planted fault                                           MBIST_FAIL   result   wall   memory
=========== ======== ======================================================= ============ ======== ====== ========
partition   APB      none                                                    0x00000      pass     9 s    0.82 GB
partition   pin      none                                                    0x00000      pass     10 s   0.82 GB
partition   APB      write-buffer macro 1 of partition 2, word 77, bit 13    0x00200      pass     8 s    0.83 GB
                     stuck at 1
top         APB      none                                                    0x00000      pass     8 s    0.93 GB
top         pin      none                                                    0x00000      pass     10 s   0.94 GB
top         pin      tracker macro of port 1, word 200, bit 40 stuck at 0    0x20000      pass     9 s    0.93 GB
=========== ======== ======================================================= ============ ======== ====== ========

::

   mbist_done 1 at cycle 3061, ports closed at cycle 493, request at cycle 489, mbist_fail 1, 13 DFI commands
   FIGURE bist_cycles 2568
   MBIST_FAIL 20000
   MEMORY BIST: PASS start pin, MBIST_FAIL 20000 as expected, done 2568 cycles after the ports closed
   memory-bist-top-fault: simulation exit 0 after 9 s, log in build/memory_bist/top-fault/sim.log

The ports opened 389 cycles after ``rst_n`` was released (cycle 421), which is the start-up sequence of every subchannel. Each planted fault was reported on exactly its own bit of ``MBIST_FAIL`` (bit ``4p+m`` for macro ``m`` of partition ``p``, bit 17 for port 1's tracker), and on ``mbist_fail`` and ``STATUS[2]``. Every run saw 13 commands on the DFI chip selects while the test ran, which on an idle block are refreshes.

BIST run time
-------------

The BIST itself takes 2,568 cycles, from the cycle in which both mesh ports close to ``mbist_done``, in every case and at both levels, and the same on the RTL. That is 2.44 us at 952 ps. The trackers' March test is 2,560 single-port operations (256 writes, four elements of 512 operations each and 256 reads), and 8 cycles go to the start synchronizer, the drain check, the engine's sequencer and the result registers. The write-buffer macros finish earlier, after 1,536 operations (128 words, with the masked pass). From the ``mbist_start`` edge to ``mbist_done`` it took 2,572 cycles. An APB request reaches the ``clk`` domain before ``pready`` returns, so its ports closed 36 cycles before the write completed on APB.

With traffic, the time to quiesce comes first. The testbench's ``bist`` run on the final netlists in sign-off saw ``mbist_done`` 2,473 and 2,514 cycles after the STATUS read that first returned quiesced, which comes a poll after the ports close.

Bad inputs
----------

``make memory-bist-fail`` runs each case with its expectation turned over and requires it to fail with the bench's FAIL line. It also runs one case on a netlist that does not exist. All seven failed as they should:

================================= ========================================= ==================================================
case                              bad input                                 first failing line
================================= ========================================= ==================================================
partition, APB                    expects ``MBIST_FAIL`` = 0x00200          ``FAIL at cycle 3094: mbist_fail 0, expected 1``
partition, pin                    expects 0x00200                           ``FAIL at cycle 3061: mbist_fail 0, expected 1``
partition, planted fault          expects no fault                          ``FAIL at cycle 3094: mbist_fail 1, expected 0``
top, APB                          expects 0x20000                           ``FAIL at cycle 3094: mbist_fail 0, expected 1``
top, pin                          expects 0x20000                           ``FAIL at cycle 3061: mbist_fail 0, expected 1``
top, planted fault                expects no fault                          ``FAIL at cycle 3061: mbist_fail 1, expected 0``
top, APB                          a top netlist that does not exist         ``memory-bist-top-apb: FAIL, no file ...missing.v``
================================= ========================================= ==================================================

Each simulation case also printed the wrong ``STATUS`` and ``MBIST_FAIL`` values, and exited 1. By hand, a case whose simulator command did not exist ended with exit 127 and failed.

Sign-off's gate-level check
---------------------------

The sign-off command's gatesim check runs every testbench run on each level's synthesized and final netlist, in Verilator with two states, cells built from Liberty with no delay, from three random start states and from all ones. Its final netlist is the one that it writes from the DEF, which is the same design as the build's. Two of its runs are memory BIST runs: ``bist`` starts the test from APB and then from the pin, each during traffic, and ``bist_fault`` plants a stuck-at bit in write-buffer macro 1 of partition 2 (started from APB) and then in port 1's tracker (started from the pin during a ``clk`` reset).

============================================================ ======================================================================
run                                                          sign-off
============================================================ ======================================================================
``final/test=bist``, ``final/test=bist_fault``, partition    items of ``p-signoff-whole-3``, passed from all four starts. The
                                                             partition's netlist stood in all four places under the top's RTL.
``final/test=bist``, ``final/test=bist_fault``, top          items of ``t-signoff-whole-2``, passed from all four starts. The
                                                             partitions were simulated as RTL, because the top's configuration
                                                             gives the partition no model.
``synth/test=bist``, ``synth/test=bist_fault``, both levels  items of both runs, passed
``memory-bist-partition-*`` (this record)                    not sign-off items. The same netlist placement as sign-off's partition
                                                             run, but in four states from unknown with the kit's cell models,
                                                             idle, and with one verdict a case.
``memory-bist-top-*`` (this record)                          not sign-off items. The only runs of BIST on the top's routed netlist
                                                             together with the partitions' routed netlist.
============================================================ ======================================================================

Not checked
-----------

- The cells run without their specify blocks, with only the 50 ps that the cell copies give every flip-flop and latch output, and the macros are behavioural. The runs show the function of the routed netlists, not their timing. Timing is sign-off's slack check, on the macros' abstract Liberty views (estimates).
- The cases run on an idle block. Quiesce under traffic on the netlists rests on sign-off's ``bist`` runs, with the partitions as RTL at the top.
- One stuck-at bit per level was planted. Coupling faults, address decoder faults and faults in the write path of the mask are not modelled by the SRAM models, so these runs do not show that the March elements find them.
- Only one simulator seed was run. The bench draws nothing at random, and the netlists start from unknown.
