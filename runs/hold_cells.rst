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

``t-route-noband`` is the top over the shorter partitions without the routing band (run record on the top outline), with the same flow. Its 9,343 hold cells are 909 more than on the band layout, and nearly all of the rise is on the DFI outputs (1,091 more). Those outputs' minimum delay of 0 ps counts from the mean clock arrival at the port registers, and the clocks check of ``t-signoff-whole-4`` puts the DFI port registers up to 20.8 ps before that mean at FF (``u_dfi_port1.dfi_wrdata[158]``) and 44.5 ps at SS, against 8 and 36 ps on the band layout. A register clocked early launches early, so its output needs more delay to hold past the mean. The hold paths were not traced one by one. The class was not reworked for this layout, and the rise stands as a listed weakness.
