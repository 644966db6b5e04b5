Idle power
==========

The specification allows the idle partition at most 15% of its standard-cell power at full load. We measure both on the routed partition's final netlist. The testbench's ``idle`` and ``workload`` runs are simulated with the partitions as that netlist (zero delay, the kit's cell models) and the RTL elsewhere, and subchannel 0 is dumped to a VCD. The timer then reads each dump within the window that the run prints (``idle_start_ns`` to ``idle_end_ns``, ``workload_start_ns`` to ``workload_end_ns``), with the partition's extracted SPEF and its SDC in ``func`` mode, and reports power at the typical corner that the sign-off configuration uses. Standard-cell power is the sum of the sequential, combinational and clock groups. The four write-buffer macros are left out.

::

    make idle-power-partition

The gate-level runs took 1.6 min (idle) and 3.7 min (workload), under 1 GB each, and the power report about 5 min. Every pin of the partition got its activity from the dump.

Result
------

=========== ============ =============== ========== =========== ================
window      sequential   combinational   clock      cells       length
=========== ============ =============== ========== =========== ================
idle        2.975 mW     0.031 mW        1.549 mW   4.554 mW    4,500 cycles
workload    17.297 mW    4.062 mW        7.731 mW   29.090 mW   2,500 cycles
=========== ============ =============== ========== =========== ================

Idle draws 15.66% of full load, over the 15% limit, so the report fails:

::

    idle_ratio_pct 15.66
    IDLE POWER subchannel_scheduler: FAIL idle draws 15.66% of full load, over 15%

As a cross-check, the sign-off command's power check on the same netlist gave 42.0 mW with the four macros at 3.5 mW each, which leaves 28.0 mW for the cells against our 29.1 mW.

Cause
-----

The root clock gate is not closed for much of the idle window. Its output toggled 1,244 times against 9,000 clock edges, so it was open for 622 of the 4,500 cycles (14%). Its enable was high twice, for about 300 cycles each time. That is ``T_RFC`` (310 cycles) after the REFab to each rank: ``rank_busy`` and ``bank_busy`` hold the gate open while the refresh recovery counts down, and with it the whole partition's tree and registers.

=================================== ========== ======== ===================================
part                                idle       cells    clock
=================================== ========== ======== ===================================
clock buffers behind the root gate  0.994 mW   350      gated, open 14% of the window
clock buffers on the free clock     0.554 mW   51       free
write buffer                        0.672 mW   4,500    gated
bank state                          0.542 mW   3,247    gated
request ingress                     0.463 mW   355      free
register slave                      0.401 mW   312      free
read and write queues               0.347 mW   2,206    gated
everything else                     0.581 mW            both
=================================== ========== ======== ===================================

So about two thirds of the idle power is the gated domain running through ``T_RFC``, and the free-clock domain (ingress, register slave and their tree) takes about 1.4 mW, near 5% of full load on its own.

Fix
---

This needs an RTL change, which is outside this work. Counting ``T_RFC`` on the free clock, beside the refresh-due logic, would let the root gate close once the REFab has left the DFI port. The gated domain draws about 3.1 mW of the idle 4.55 mW, so with the gate closed through ``T_RFC`` idle would approach the free-clock domain's 1.4 mW (about 5%). That is a bound, not a measurement, and the change must be reviewed and measured like any other. Until then the miss should stand in ``signoff/pending`` with its figure.

After the fix
-------------

The all-bank refresh wait (``T_RFC``) and the rank's ready bit now run on the free clock, beside the refresh debt. The REFab itself still opens the gate for the cycle in which it leaves the command register, and the gate then closes. The other counters of the rank and the banks are on the gated clock as before, and they have run out by the time an idle rank is refreshed. The partition was rebuilt from synthesis on this RTL (commit 07f0f8d, run ``p-idle-power-2``), and the same report was made again. It was made once more on the partition of commit bdb3d4f, whose scan pins moved (run ``p-idle-power-3``), and that is the figure below.

=========== ============ =============== ========== =========== ================
window      sequential   combinational   clock      cells       ratio
=========== ============ =============== ========== =========== ================
idle        0.969 mW     0.035 mW        0.621 mW   1.625 mW    5.61%
workload    17.232 mW    4.067 mW        7.678 mW   28.977 mW
=========== ============ =============== ========== =========== ================

::

    idle_ratio_pct 5.61
    IDLE POWER subchannel_scheduler: PASS

The run on commit 07f0f8d gave 1.588 mW and 5.50%. Idle power fell from 4.554 mW to 1.625 mW, close to the free-clock domain's 1.4 mW that the first run's breakdown gave as the bound. The bench runs at the partition level passed on the changed RTL before the rebuild.

What the figure leaves out
--------------------------

The simulation has no delays, so glitch power is not counted. Only subchannel 0 is dumped, and the other copies see the same kind of traffic but not the same requests. The nets into the write-buffer macros carry the pin capacitance of the macros' abstract Liberty views, which is an estimate. The figure for the top, with its four partitions, is in the last section.

Trial on the placed top
-----------------------

To prove the top's path through the same scripts, we ran it on the top's placed netlist, with the placement's estimated parasitics and every clock ideal (``TOP_CLOCK_TREE=0``), since the placed top has no clock tree. All four partitions ran as their final netlist, and the whole ``dut`` was dumped (2.2 GB for idle and 4.2 GB for the workload). The power report took about 24 minutes and 6.5 GB.

=========== ============ =============== ========== ===========
window      sequential   combinational   clock      cells
=========== ============ =============== ========== ===========
idle        21.170 mW    0.175 mW        7.011 mW   28.356 mW
workload    83.096 mW    22.344 mW       31.368 mW  136.808 mW
=========== ============ =============== ========== ===========

Idle reads 20.73% of full load. This is not the top's figure, because the top's clock is one ideal net with no tree buffers and its wires are estimates. If each copy draws what subchannel 0 drew in the partition's own measurement (4.55 mW idle, 29.09 mW at full load), the top's own logic takes roughly 10 mW of the idle figure against roughly 21 mW at full load. The top's own clock gating therefore needs a look as well, once the top has its tree.

The routed top
--------------

The same report ran on the routed top of commit ``f748207`` (run ``t-idle-power-1``), with all
four partitions as their final netlist, the top's extracted SPEF, the partitions' SPEF in each
copy, and the propagated clock of the top's tree. The whole ``dut`` was dumped. The two gate-level
runs and the report took 45 minutes together. The two tracker macros are left out of the cell
figures, as the partition's macros are.

::

    make idle-power-top

=========== ============ =============== ========== =========== ================
window      sequential   combinational   clock      cells       ratio
=========== ============ =============== ========== =========== ================
idle        10.958 mW    0.222 mW        6.648 mW   17.828 mW   12.35%
workload    81.395 mW    26.758 mW       36.159 mW  144.312 mW
=========== ============ =============== ========== =========== ================

::

    idle_ratio_pct 12.35
    IDLE POWER bannerstone_sch: PASS

The idle window is the same 4,500 cycles as the partition's, and the workload window the same
2,500. The top passes with 2.65 points to spare. Taking each partition at subchannel 0's own
figures above (1.625 mW idle, 28.977 mW at full load), the four partitions draw about 6.5 mW of the
idle 17.8 mW, and the top's own strips about 11.3 mW. That split is an inference from the partition's own run, not a measurement of the top's parts. All
figures rest on the macros' abstract views and are estimates.

Release 1.0
-----------

``make signoff`` of the release (run record Releases) ran both reports again on the final
databases of the routing-band layout: the partition of run ``p-route-band16`` and the top of run
``t-route-band-34c``, each with its extracted SPEF.

Partition (``p-idle-power-release``):

=========== ============ =============== ========== =========== ================
window      sequential   combinational   clock      cells       ratio
=========== ============ =============== ========== =========== ================
idle        0.956 mW     0.038 mW        0.605 mW   1.598 mW    5.54%
workload    17.167 mW    4.018 mW        7.669 mW   28.854 mW
=========== ============ =============== ========== =========== ================

::

    idle_ratio_pct 5.54
    IDLE POWER subchannel_scheduler: PASS

Top with its four partitions (``t-idle-power-release``):

=========== ============ =============== ========== =========== ================
window      sequential   combinational   clock      cells       ratio
=========== ============ =============== ========== =========== ================
idle        10.970 mW    0.245 mW        6.692 mW   17.907 mW   12.49%
workload    81.242 mW    25.915 mW       36.229 mW  143.386 mW
=========== ============ =============== ========== =========== ================

::

    idle_ratio_pct 12.49
    IDLE POWER bannerstone_sch: PASS

Both levels pass the 15% limit, the top with 2.51 points to spare. The figures rest on the macros'
abstract views and are estimates.

Layout without the routing band
-------------------------------

The ``make signoff`` of commit 91a5f5d ran both targets again on the routed partition of ``p-route-noband`` and the top of ``t-route-noband``:

=========== ============ ============ =============== ========== =========== ================
level       window       sequential   combinational   clock      cells       ratio
=========== ============ ============ =============== ========== =========== ================
partition   idle         0.960 mW     0.047 mW        0.664 mW   1.671 mW    5.71%
partition   workload     17.201 mW    4.134 mW        7.930 mW   29.265 mW
top         idle         10.899 mW    0.289 mW        6.684 mW   17.872 mW   12.38%
top         workload     81.068 mW    26.197 mW       37.145 mW  144.410 mW
=========== ============ ============ =============== ========== =========== ================

::

    idle_ratio_pct 5.71
    IDLE POWER subchannel_scheduler: PASS
    idle_ratio_pct 12.38
    IDLE POWER bannerstone_sch: PASS

Both levels pass the 15% limit, within 0.2 points of the release's figures. The figures rest on the macros' abstract views and are estimates.

