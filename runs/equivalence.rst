Equivalence proofs
==================

``make equivalence`` proves each level's last netlist equal to its RTL. For the partition that is the routed netlist of 83,227 cells, with scan flip-flops, lockup latches, the root clock gate, hold and repair buffers, and a ``scan_out`` port that the RTL drives low. For the top it is the synthesized netlist (37,991 cells, 13,911 registers), in which the four partitions and the two tracker macros are cells compared at their pins. The checker, its options and the log lines behind this record are in the tools' own document (Tools of the flow, section Equivalence logs).

Every proof holds ``scan_en`` and ``test_mode`` at 0 and takes ``scan_out`` off both sides, so scan is compared in functional mode only. Each runs on three threads with a budget of 300 s, and only a pass counts: a run that gives no answer fails like a difference.

First run
---------

The first proof of the routed partition gave no answer when its 900 s budget ran out (exit 2, 806 s of search on about 4.5 cores, since the job set no thread count). Its report shows what was and was not understood:

- No point stayed open for structural reasons. All 418 outputs and the 580 input pins of the four write-buffer macros were collected on both sides.
- The scan muxes and the held inputs were understood. The 16 lockup latches of the scan chains came out as dead registers, and so did 20 bits of ``u_request_ingress.access_wdata`` (bits 12 to 31), which nothing reads and which synthesis removed. These 36 are the only registers without a partner (13,735 bits in the reference against 13,731 in the netlist).
- The registers did not pair by name. The reference names its flip-flops by their output nets, while the netlist names each one after its RTL register with a suffix for its kind, so the checker had to pair them by behaviour. With every register free at power-up it found no relation in time: 1,152 registers of the reference stayed unknown, 16,355 points were undecided and 12,074 could differ under unrelated start states (the first of them on the write-buffer macros' write pins, fed from ``u_memory_bist.bist_active``). Random runs found no difference at any port.

The cause was that synthesis gave the checker no record of how it built the netlist. Synthesis now writes its inner stages and their register record beside the netlist, and the proof reads them as hints. The netlist does not change: ``synth.v`` was compared byte for byte with and without the stages, and the routed netlist that the flow then built was identical to the one of the failed run.

Results
-------

The partition's proof now has two steps. The first compares the routed netlist with synthesis's netlist register by register, and the second compares it with the RTL, with the stages as hints. At the top the first step is not needed while the netlist under proof is the synthesized one.

========================================== ============ ======== ========= ======
proof                                      hints        threads  wall      exit
========================================== ============ ======== ========= ======
partition, routed against RTL (first run)  none         not set  806 s     2
partition, routed against RTL              stages       3        36-46 s   0
partition, routed against synthesized      none         3        6-9 s     0
top, synthesized against RTL               stages       3        17-22 s   0
========================================== ============ ======== ========= ======

A whole ``make equivalence`` took 70 s with every netlist up to date. The checker peaked at 1.8 GB.

The RTL reads out of range in a few places (50 findings in the partition, such as ``u_rank_timing.g_group[*].activate_short``). The proofs treat such an unknown value as free, so the netlist has to agree whatever value it takes. The step between the two netlists holds each register to its partner of the same name, which is stricter than the RTL step, where registers only have to behave alike.

Planted faults
--------------

Each target was run once on a netlist with one gate changed: the first ``AND2x2`` of the netlist became an ``OR2x2`` of the same Vt. ``make equivalence-fail`` repeats both cases and is part of ``make check-scripts-fail``.

============================ =============================================== =================================
netlist                      step                                            result
============================ =============================================== =================================
partition, ``_073299_``      against the RTL alone                           exit 2 after 294 s, nothing named
partition, ``_073299_``      against the synthesized netlist                 exit 1 in 5 s, names ``_073299_``
top, ``_39850_``             against the RTL                                 exit 1 after 203 s, names the gate
                                                                             and ``mesh1_rsp_valid``
top, ``_39850_``             against the synthesized netlist (copy of it)    exit 1 in 3 s
============================ =============================================== =================================

The partition's gate feeds the age matrix and the write queue's age bits, and against the RTL alone the checker could neither pair the registers nor reach the difference within the budget. That run fails as it should, but it names nothing, which is why the register-by-register step runs first and the cases expect its named difference.

What is not covered
-------------------

- Scan shift and test mode are not proved, because ``scan_en`` and ``test_mode`` are held at 0. The scan shift simulation covers the chains.
- The control rule, which looks for pulses on clocks and resets that the reference lacks, is off in the register-by-register step and in the top's proof. In the partition's step it flags the data pin of ``rst_pipe_n``, which opens the root clock gate in reset and which the routed netlist reaches through hold buffers and the scan mux. The top has two clocks, so its proof also leaves the crossings between ``clk`` and ``pclk`` to the crossing check of sign-off.
- The top's proof takes the partition at the pins of its Liberty view. The partition's own proof covers its inside.
- The top's routed netlist is not proved, because the top does not route yet. Setting ``EQUIV_TOP_NETLIST`` to it adds the register-by-register step against the top's synthesized netlist.
- The equivalence checks of the sign-off command were not run here.

Routed top
----------

The top now routes, so ``make equivalence`` proves its routed netlist by default, as the partition's. On the routed top of commit bdb3d4f, the register-by-register step against the synthesized netlist passed in 8 s and the step against the RTL in 25 s; the partition's took 10 s and 45 s.
