Hold cells of the top
=====================

The routed top of ``t-route-m9`` held 15,816 hold cells (``hold*`` in the netlist) among 62,812 cells of its own. ``make hold-classes`` sorts each hold cell by the path that it pads: from the port, pin or register that drives it, through other hold, slew and port buffers, to the ports, partition pins or register inputs that it feeds.

Cause
-----

The flow repaired hold three times: behind the clock tree on placement's estimate, at global route on the routes' estimate, and in the ECO on extracted wires. The port budgets count from the mean clock arrival, and the three estimates put the DFI port registers' clocks in different places against that mean. At FF, with the mean arrival at about 240 ps:

=============================== ============================= ============================
estimate                        DFI port registers            mesh ingress registers
=============================== ============================= ============================
placement, behind the tree      11 ps after the mean          2 ps before
global routes                   42 ps before                  3 ps after
extracted wires (sign-off's)    8 ps before (36 ps at SS)     1 ps after
=============================== ============================= ============================

At global route in ``t-route-m9`` the DFI outputs' hold read up to 36 ps short, and that stage added 10,090 hold cells. On the extracted wires the outputs did not need them: one DFI output met hold by 93.7 ps with six hold cells of 82 ps in all, so by about 12 ps without any. The clock structure itself was sound. On extracted wires the port registers sit within 8 ps of the mean arrival at FF and 36 ps at SS, inside the 47.6 ps that the clocks check allows, and the tree builder already drives each partition's clock pin early by the partition's insertion delay (about 150 ps at FF), so the partitions' registers are clocked with the top's.

The fix is in the flow: the clock tree and global route stages now repair setup and slew only, and hold is repaired once, in the ECO, on the extraction that sign-off makes (see the run record on flow timing against sign-off). Moving the port registers onto leaves of their own was tried on the tree of ``t-route-band-32``: taking the mesh ingress registers one buffer up the tree put them 16 to 23 ps before the mean, and some 52 ps before it at SS, outside the 47.6 ps that the clocks check allows port registers, and it moved the hold misses to their downstream registers (worst hold -21.9 ps). It was dropped.

What is left
------------

The mesh inputs keep most of their hold cells, and these are needed. An input changes at the mean clock arrival (minimum input delay 0 ps, as specified), and sign-off launches it on the reference register's early clock and captures it on the mesh register's late clock. With 5% derates on clock paths of about 250 ps at FF that share only the trunk, the two differ by about 30 ps, and the uncertainty (8 ps) and the hold time (about 6 ps) come on top. On ``mesh1_req_wdata[5]`` of the final top the input is launched at 228.8 ps and captured at 258.9 ps, so it needs 44 ps of delay at FF, and more at SS, where the cells are sized. A shorter tree would need less, but the top's insertion delay is set by the partitions' own (about 150 ps at FF).

Results
-------

================================== ================= ===================== ===================== ===================
class                              ``t-route-m9``    ``t-route-band-34b``  ``t-route-band-34c``  ``t-route-noband``
================================== ================= ===================== ===================== ===================
mesh inputs                        5,485             4,843                 5,756                 5,902
DFI outputs                        7,062             807                   1,409                 2,500
partition DFI to port registers    1,151             1,355                 9                     3
scan shift                         443               537                   524                   432
other inputs                       41                85                    68                    100
inside the top                     1,440             708                   668                   298
partition to top, other            190               0                     0                     108
top to partition                   4                 0                     0                     0
all hold cells                     15,816            8,335                 8,434                 9,343
hold cell area                     1,339.5 um²       684.7 um²             664.1 um²             738.3 um²
top cells (without taps, fill)     62,812            56,544                55,990                57,949
top cell area                      9,695.3 um²       9,116.2 um²           9,190.6 um²           9,168.8 um²
routed cells, flow count           64,654            58,197                57,643                59,791
================================== ================= ===================== ===================== ===================

``t-route-band-34b`` repaired hold behind the tree and in the ECO, and ``t-route-band-34c``, the design of release 1.0, in the ECO alone. Both are on the new floorplan, so their columns show the change of floorplan and flow together against ``t-route-m9``. Hold repair on the tree's estimate padded the paths from the partitions' DFI outputs into the port registers, because that estimate put the port registers 11 ps late. The flow count of routed cells includes taps. Power is in the README, from each design's sign-off run.

``t-route-noband`` is the top over the shorter partitions without the routing band (run record on the top outline), with the same flow. Its 9,343 hold cells are 909 more than on the band layout, and nearly all of the rise is on the DFI outputs (1,091 more). Those outputs' minimum delay of 0 ps counts from the mean clock arrival at the port registers, and the clocks check of ``t-signoff-whole-4`` puts the DFI port registers up to 20.8 ps before that mean at FF (``u_dfi_port1.dfi_wrdata[158]``) and 44.5 ps at SS, against 8 and 36 ps on the band layout. A register clocked early launches early, so its output needs more delay to hold past the mean. The next section traces that lead and takes most of it out.

The DFI port registers' branch
------------------------------

The tree builder gives the 1,456 DFI port registers a branch of their own. It starts at a BUFx4 beside the root, runs through four more buffers that the builder stacked there to balance it, and reaches the south strip over a 204 um wire. The builder balanced it on placement's estimate, and on the extracted wires of ``t-route-noband`` the whole branch came out early by about the same amount at every register: 38.7 to 44.6 ps before the mean at SS, 24.0 to 28.5 ps at TT and 16.1 to 20.9 ps at FF. The lead grows with the corner like a cell delay, so one more buffer at the head of the branch makes up most of it at every corner.

The ECO, which works on the extraction that sign-off makes, now finds the highest buffer of the tree whose registers are all DFI port registers and puts BUFx4 buffers ahead of it, one at a time, until the branch's mean arrival leads the mean of all registers by 10 ps or less at FF. On this layout that took one buffer, which moved the branch from 42.8 to 21.3 ps before the mean at SS and from 19.0 to 6.5 ps at FF (the ECO's log). Both ECO runs below start from the routed database of ``t-route-noband``.

The lead is kept rather than taken to zero because each DFI port register sits between two hold checks: the path from its partition's DFI pin into the register, and the path from the register to the DFI output, which counts from the mean. Moving the register later gives slack to the second and takes the same from the first. On the routed database of ``t-route-noband``, before repair, the outputs met hold at FF by 10 to 30 ps and the partitions' paths by 20 ps or more, and the repair still put 2,500 hold cells on the outputs. We did not trace that in full. The repair's log says that it also pads ends that meet hold narrowly, beyond the margin. A second buffer (trial ``t-eco-dfi-delay-2``) put the branch up to 5 ps after the mean at SS and 5 to 9 ps after it at FF. The outputs then lost all their hold cells, but about 800 of the partitions' paths met hold by under 10 ps before repair, and they took 2,800, so that top had 393 more hold cells than before. With one buffer (``t-eco-dfi-delay-1``) both sides keep some slack, and the DFI paths together took 2,256 hold cells against 2,503.

The mesh ingress and APB registers were left as built. The ingress registers are most of the registers on clk, so they make most of the mean, and sit within 5 ps before and 18 ps after it at SS. The APB registers have pclk's tree to themselves and sit within 10 ps of its mean at every corner. The port registers' spread below is each group's range of clock arrival against the mean of all registers of its clock, midway between early and late arrival, as the SDC's reference is taken.

=============================================== ======================= ======================= =======================
figure                                          ``t-route-noband``      ``t-eco-dfi-delay-1``   ``t-eco-dfi-delay-2``
=============================================== ======================= ======================= =======================
delay buffers on the DFI branch                 0                       1                       2
DFI port registers, SS (ps from the mean)       -44.6 to -38.7          -22.4 to -16.9          -0.5 to +5.2
DFI port registers, TT                          -28.5 to -24.0          -12.0 to -7.6           +4.1 to +8.5
DFI port registers, FF                          -20.9 to -16.1          -8.1 to -3.2            +4.7 to +9.4
mesh ingress registers, SS                      -2.4 to +20.1           -5.0 to +17.8           -7.6 to +15.1
mesh ingress registers, TT                      -3.8 to +14.7           -5.7 to +12.9           -7.6 to +11.0
mesh ingress registers, FF                      -5.6 to +12.2           -7.1 to +10.7           -8.6 to +9.2
APB registers (pclk), SS                        -0.4 to +3.6            -0.4 to +3.6            -0.4 to +3.6
APB registers (pclk), TT                        -0.5 to +7.6            -0.5 to +7.6            -0.5 to +7.6
APB registers (pclk), FF                        -0.6 to +9.3            -0.6 to +9.3            -0.6 to +9.3
worst port register, SS / TT / FF               44.6 / 28.5 / 20.9 ps   22.4 / 12.9 / 10.7 ps   15.1 / 11.0 / 9.4 ps
port skew, SS / TT / FF (clocks check)          44.5 / - / 20.8 ps      22.2 / 12.8 / 10.7 ps   not run
mesh inputs                                     5,902                   5,897                   5,960
DFI outputs                                     2,500                   335                     0
partition DFI to port registers                 3                       1,921                   2,800
scan shift                                      432                     427                     420
other inputs                                    100                     107                     119
inside the top                                  298                     287                     301
partition to top, other                         108                     120                     136
all hold cells                                  9,343                   9,094                   9,736
hold cell area                                  738.3 um²               751.7 um²               809.7 um²
top cells (without taps, fill)                  57,949                  57,701                  58,344
top cell area                                   9,168.8 um²             9,178.4 um²             9,236.9 um²
routed cells, flow count                        59,791                  59,543                  60,186
power of the top's own cells, TT                70.07 mW                69.80 mW                not run
setup, SS (flow, extracted)                     +9.5 ps                 +10.4 ps                +9.9 ps
hold, FF (flow, extracted)                      +6.9 ps                 +6.9 ps                 +3.6 ps
router violations                               0                       0                       0
=============================================== ======================= ======================= =======================

The spreads of all three columns were read the same way, from each final database and its extraction, with all three corners loaded. The power is the timer's estimate at TT with its default switching activity, on the same extraction, for the top's cells alone; the sign-off figure with the workload's activity (README) was not made again. Setup and hold are the flow's own figures after the ECO, which have stayed within 1 ps of sign-off's on this top (run record Flow timing against sign-off at the top). The clocks check of sign-off on ``t-eco-dfi-delay-1`` (``t-signoff-clocks-dfi``, the clocks subset alone) passed all 16 items. Its worst port register at SS is ``u_dfi_port3.dfi_wrdata[210]``, clocked at 393.6 ps against a mean of 415.8 ps, and the clock slew stays at 35.4 ps at TT. The worst port register read by the flow's timer agrees with it within 0.2 ps at every corner. The whole run on ``t-route-noband`` (``t-signoff-whole-4``) had put the worst port register 44.5, 28.3 and 20.8 ps from the mean at SS, TT and FF, and the whole run of release 1.1 (``t-signoff-whole-5``), on the same layout as ``t-eco-dfi-delay-1``, gives 22.2, 12.8 and 10.7 ps.

The ECO repeats itself. Run again on the same routed database with the old script, at four threads instead of eight, it gave the same 9,343 hold cells, 57,949 cells and slack as ``t-route-noband``, and the committed script at four threads wrote the same final DEF and netlist as ``t-eco-dfi-delay-1`` at six, bit for bit. The few dozen cells that moved in classes away from the DFI ports (scan shift, other inputs, inside the top) therefore come from the change itself and not from noise. The mean arrival, which every port budget counts from, moved 1.6 ps (FF) to 2.8 ps (SS) later with the DFI branch.

The DFI paths keep 2,256 hold cells, now mostly on the way in from the partitions. Most of them pad paths that met hold before repair by more than the 4 ps margin, as the outputs of ``t-route-noband`` did. Whether that padding can go, with sign-off hold still met, is a question for the hold margin and was not tried here.
