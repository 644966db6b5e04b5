Scan shift and reset check on the netlists
==========================================

We ran the chain trace, the shift simulation and the four-state reset check on the partition's final netlist from the current flow (80,408 instances, taps and fill left out). The top has no final netlist yet, so its targets were tried on the netlists that its build folder held.

Partition
---------

``make scan-shift-partition`` traced 16 chains, each from ``scan_in[k]`` through the scan flip-flops to a lockup latch on the gated ``clk`` and out at ``scan_out[k]``. No scan flip-flop was left off a chain, every scan enable came from ``scan_en`` through buffers, and no chain mixes clocks. Chains 7 and 15 hold one flip-flop more than the others, so they have an even number of inversions and come out true. The others come out inverted.

::

   chain 0: scan_in[0] -> scan_out[0], 857 flip-flops, 1 lockup latches, 17 buffers, 0 inverters, inverts; clocks clk rising (857)
   chain 7: scan_in[7] -> scan_out[7], 858 flip-flops, 1 lockup latches, 52 buffers, 16 inverters, does not invert; clocks clk rising (858)
   CHECK scan_trace: PASS 16 chains of 857 to 858 flip-flops, 13714 in all
   SCAN SHIFT: PASS 16 chains of 858 cycles at most

The simulation shifted a walking one and 256 random bits into every chain, with ``scan_en`` and ``test_mode`` at 1. Each walking one came out after exactly its chain's traced length, and all 321 bits of every chain matched. Seeds 1 and 7 both passed.

``make reset-xcheck-partition-netlist`` ran the partition's netlist in all four places under the top's RTL. No control output was unknown over the 600 cycles after the minimum-length resets, with seeds 1 and 7. In a separate run that was not kept, we forced the QN of ``u_dfi_command.phase0_cs_n[0]`` in partition 0 to X after reset, and ``dfi0_cs_n`` was reported unknown from the next cycle on, so an unknown inside the netlist does reach the check.

=============================== ============ ========== ========
run                             result       time       memory
=============================== ============ ========== ========
chain trace, partition          pass         13 s       0.23 GB
shift simulation, partition     pass         3 s        0.36 GB
reset check, partition netlist  pass         5 s        0.73 GB
chain trace, top                see below    24 s       0.66 GB
shift simulation, top           see below    6 s        0.81 GB
=============================== ============ ========== ========

Top
---

``make scan-shift-top`` fails as it should, because ``build/bannerstone_sch/final.v`` does not exist. The top's synthesized and placed netlists have no scan stitching, since the top's flow in this tree stops at placement and has no scan stage yet. With the partition's final netlist read beside them, the trace follows every ``clk`` chain through the four partitions (3,428 to 3,432 flip-flops) and stops at partition 3's ``scan_out``, chain 16 holds no flip-flop, and 13,903 of the top's flip-flops are not scan flip-flops.

The build folder also held the top's database after a scan stage, built hours before the partition's current netlist. We wrote its netlist and ran both top targets on it with ``SCAN_TOP_NETLIST``, beside the partition's current netlist. The trace found 17 chains: 16 on ``clk`` of 4,273 to 4,393 flip-flops with five lockup latches each, and chain 16 on ``pclk`` with 131 flip-flops. Only the eight reset synchronizer flip-flops were left off. The shift and the reset check both passed. That netlist is older than the current top, so these results only show that the targets work on a stitched top.

Open
----

- The RTL run of ``make reset-xcheck`` fails on the assertions at lines 428 to 430 of ``mesh_ingress.sv``, at the first ``clk`` edge (476 ps), in both ingress ports. The bench sets ``rst_n`` and ``presetn`` to 0 in their declarations, so the behavioural reset synchronizer model never sees a falling reset and holds X until that edge, where the assertions sample it. With the two resets set to 0 in an ``initial`` block instead, the RTL run passed. The netlist runs pass because the kit's cell model evaluates at time 0.
- The top has no scan stage and no final netlist, so ``scan-shift-top`` and ``reset-xcheck-top-netlist`` fail until one exists.
- The planted unknown of ``reset-xcheck-netlist-fail`` forces the top's ``mesh0_req_ready`` port. It shows that the netlist variant can fail, but it does not go through the netlist. Because the variant needs the final netlist, it is not part of ``check-scripts-fail``.
- The shift runs only with ``scan_en`` held at 1. Capture cycles and the clock gates' functional enables in test mode were not simulated.

Routed top
----------

On the routed top of commit bdb3d4f, ``make scan-shift-top`` traced 17 chains (at most 4,320 shift cycles) and shifted them, and ``make scan-shift-partition`` its 16 chains of at most 858. The four-state reset check passed on both routed netlists over 600 cycles after reset.
