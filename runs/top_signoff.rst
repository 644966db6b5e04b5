Top sign-off
============

The top was rebuilt on the partition of commit ``07f0f8d`` (all-bank refresh wait on the free clock). It routed with no overflow and no router violation, and after the ECO the flow read setup +9.1 ps at SS and hold +8.2 ps at FF, with 61,534 cells. The DFI output misses of the earlier build (``t-route-39um-main``) did not come back.

Scan hop out of partition 3
---------------------------

The sign-off command's slack, clocks and electrical checks on that top (run ``t-signoff-slack-1``, stopped in its exceptions audit once the timing reports were written) found one setup miss in ``func`` at SS:

::

   Startpoint: u_subchannel3 (falling edge-triggered flip-flop clocked by clk)
   Endpoint: u_mesh_ingress1.g_skid[0].stored_beat[298]$_DFF_P_
     0.3915    1.0113 v u_subchannel3/scan_out[13] (subchannel_scheduler)
     0.1700    1.2486 v load_slew34814/Y (BUFx2_ASAP7_75t_SL)
                                      -0.0099   slack (VIOLATED)

This is the scan hop from the last partition to the first of the top's own flip-flops in the north strip. The partition's lockup latch launches it at the falling edge, so it has half a cycle. The partition's pin placer had put ``scan_out`` at y = 101 um on the east edge and ``scan_in`` at y = 164 um on the west edge, which left 63 um of wire in every hop between partitions and about 120 um from partition 3 to the north strip. The flow read the same path at +44 ps, because its extraction keeps the long M7 wire as many short segments, while sign-off's reduced network puts the wire's coupling capacitance at its far end (2.7 kohm and 38 fF in one segment), which adds about 55 ps on this net.

The fix is in the partition's floorplan: ``scan_in`` and ``scan_out`` now share one band at the north end of the west and east edges (y = 202 um), so each hop runs straight across a 3 um channel and the last one reaches the north strip in a few um. The partition was rebuilt from its floorplan (commit ``bdb3d4f``, run ``p-route-scanband``) and the top on its views (run ``t-route-scanband``).

========================== ================= =================
figure                     before            after
========================== ================= =================
partition setup (flow)     +28.7 ps          +12.1 ps
partition hold, FF (flow)  +12.8 ps          +12.9 ps
partition cells            83,677            84,208
top setup (flow)           +9.1 ps           +23.1 ps
top hold, FF (flow)        +8.2 ps           +6.4 ps
top cells                  61,534            66,681
top flat utilization       61.4% routed      61.8% routed
========================== ================= =================

The partition lost 16 ps of setup margin in the flow with the pins moved. Its worst path is now inside the register slave, not near the scan pins.
