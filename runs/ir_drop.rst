Static IR drop
==============

The sign-off command's ir check of the routed partition (run of the full partition sign-off) solves each rail from the partition's supply pins at the power of the sustained workload, 42.0 mW with the four write-buffer macros at 3.5 mW each, at the typical corner (0.70 V). It writes the voltage of every node, and ``scripts/ir_map.py`` draws one map per rail from those files:

::

    make ir-maps-partition IR_RESULTS=<sign-off out folder>

.. image:: ../doc/images/subchannel_scheduler_ir_VDD.png
   :width: 45%

.. image:: ../doc/images/subchannel_scheduler_ir_VSS.png
   :width: 45%

The figures are estimates, because the macros draw a fixed power through their abstract views.

Result
------

The partition's share of the drop is 0.6% of the supply (4.2 mV at 0.70 V), as the specification shares the 3% limit between the levels. Both rails were over it at first, at a single spot.

====== ============= ========= =================== ==============================
rail   worst drop    share     nodes over 0.6%     worst node
====== ============= ========= =================== ==============================
VDD    5.108 mV      0.730%    28 of 326,293       25.33, 59.67 um
VSS    4.619 mV      0.660%    13 of 326,293       23.22, 59.40 um
====== ============= ========= =================== ==============================

::

    FAIL  ir           0 of 2 items passed, 4403 s
            fail drop/VDD: 0.72971 % (at most 0.6), 5.11 mV at clkbuf_leaf_163__013971_ (25.326, 59.67)
            fail drop/VSS: 0.65986 % (at most 0.6), 4.62 mV at _100525_ (23.436, 59.4)

Cause
-----

Away from the macros the drop stays under about 1.5 mV. The worst nodes lie in one row at the east edge of the upper west write-buffer macro (``u_write_buffer.u_ram1``), where the row starts against the macro's halo. The first cells there are a clock leaf buffer (``clkbuf_leaf_163__013971_``) and its neighbours. The likely cause is that the rail segment between the macro edge and the first strap is fed from one side only, which we have not yet confirmed from the current file. The same pattern shows weaker at the start of every row along that edge (the green marks in both maps). This is the current crowding near the macros that the specification's grid budget kept its reserve for, but the reserve did not cover a strong clock buffer at a rail's end.

Fix
---

The M5 straps of the standard-cell grid stood at the M6 pitch of 5.4 um, so a cell could sit up to 5.4 um of M1 and M2 rail from a strap where a row starts against a macro's halo. We halved the M5 pitch to 2.7 um (``m5_strap_pitch`` in the partition's settings) and rebuilt the partition. The sign-off command's ir check, run alone on the rebuilt partition (``--only structure,ir,power``), then passed on both rails:

::

    PASS  ir           2 of 2 items passed, 2166 s
    drop/VDD 0.25614 % (at most 0.6), 1.79 mV at u_write_buffer.u_ram0.u_macro (10.929, 20.508)
    drop/VSS 0.25214 % (at most 0.6), 1.77 mV at u_write_buffer.u_ram0.u_macro (10.929, 19.932)

====== ============= ============= ============
rail   before        after         limit
====== ============= ============= ============
VDD    0.730%        0.256%        0.6%
VSS    0.660%        0.252%        0.6%
====== ============= ============= ============

The maps above are drawn from the rebuilt partition. The worst node is now a macro's supply pin, and the cells drop at most about 1.3 mV. The denser straps take about another 6% of the M5 tracks, and the rebuilt partition routed with no overflow and no violation, with setup at +7.5 ps and hold at +13.6 ps in the flow.

The whole sign-off run of the partition with its scan pins moved (``p-signoff-whole-3``, commit bdb3d4f) read the same drop to within 0.01 mV: 1.793 mV on VDD (0.256%) and 1.766 mV on VSS (0.252%), and the maps were drawn again from it. The partition with its routing band (``p-signoff-whole-5``) read 1.793 mV on VDD (0.256%) and 1.765 mV on VSS (0.252%), and the maps above are drawn from that run.

Top
---

The top's ir check ran alone (``t-signoff-ir-2``, commit a1717a1) on the routed top of commit bdb3d4f, with the bump feed points clipped to each rail's M9 straps, and passed both rails. It solves the top's own grid from the 104 feed points of each rail, with each partition drawing its power through its supply pins, at the typical corner.

::

    make ir-maps-top IR_TOP_RESULTS=<sign-off out folder of the top>

.. image:: ../doc/images/bannerstone_sch_ir_VDD.png
   :width: 45%

.. image:: ../doc/images/bannerstone_sch_ir_VSS.png
   :width: 45%

====== ============= ========= ==============================================
rail   worst drop    share     worst node
====== ============= ========= ==============================================
VDD    6.068 mV      0.867%    388.1, 250.6 um, ``u_read_tracker1.u_ram.u_macro``
VSS    6.456 mV      0.922%    388.1, 250.0 um, ``u_read_tracker1.u_ram.u_macro``
====== ============= ========= ==============================================

Both rails stay under the top's share of 1.8%. The worst nodes sit at a tracker macro's supply pins in the north strip, which draw their fixed power through their abstract views, so these figures are estimates. Over the partitions the top's grid shows only the M7 drops onto each partition's pins.

Top with 2 um M9 straps
-----------------------

The top's grid was rebuilt with 2 um M9 straps in pairs every 6 um, within the rule deck's M9
width, and each bump feeding every strap of its net that lies wholly under its pad (208 feed points
on each rail, commit ``f748207``). The whole sign-off run of that top (``t-signoff-whole-2``) passed
its ir check on both rails, and the maps above were drawn again from it:

====== ============= ========= ==============================================
rail   worst drop    share     worst node
====== ============= ========= ==============================================
VDD    9.405 mV      1.344%    388.1, 111.7 um, partition 3's supply pins
VSS    9.793 mV      1.399%    as VDD
====== ============= ========= ==============================================

Both rails stay under the top's share of 1.8%. The rise from 0.867% is not the new straps' doing:
the run ``t-signoff-ir-2`` solved the top for 29.3 mW in all, because the partition's own run had
not yet been recorded and the partitions drew only what their Liberty views state, while this run
counts each partition with the 42.28 mW of its own run, 198.3 mW in all (the ir log's total power:
2.93e-02 W then, 1.98e-01 W now). Under 6.8 times the current the drop rose 1.55 times. The worst
node has moved from the tracker macro to the point where sign-off draws partition 3's power from
the top's grid, which the map shows at the partition's centre. The earlier top figure therefore
left out the partitions' current and is superseded. These figures rest on the macros' abstract
views and are estimates.

Top on the routing-band layout
------------------------------

The top of the routing-band layout (run ``t-route-band-34c``: die 442.908 x 255.150 um, five bump
rows, 184 feed points on VDD and 176 on VSS) was judged by the IR check alone (``t-signoff-ir-4``,
``signoff run ... --only ir --record -j 7``, 1,927 s), after a first such run (``t-signoff-ir-3``)
was stopped unfinished with its session. Its log gives 1.98e-01 W in all, each partition drawing
the power of its own whole run. It passed both rails, and the maps above are drawn from it:

====== ============= ========= ==============================================
rail   worst drop    share     worst node
====== ============= ========= ==============================================
VDD    9.373 mV      1.339%    388.1, 111.7 um, partition 3's supply pins
VSS    12.311 mV     1.759%    50.3, 234.9 um, a hold cell (``hold55544``) at
                               the south edge of the west tracker macro
====== ============= ========= ==============================================

Both rails stay under the top's share of 1.8%, VSS by 0.04 points. The VSS drop rose from 1.399%
on the previous outline (39 um north strip, six bump rows); the cause was not measured. The map
shows the worst nodes in the north strip along the south edge of the west tracker macro, which
draws its fixed power through its abstract view. With the partition's own 0.252%, the block's VSS
drop at the workload is about 2.01%, and 2.51% at 1.25 times that power, under the 3% of the
specification. These figures are estimates.

Layout without the routing band
-------------------------------

The top of commit ``91a5f5d`` (die 442.908 x 243.810 um, five bump rows from y = 25.905 um, 184 feed points on VDD and 176 on VSS, partitions 16.2 um lower) was judged in its whole run ``t-signoff-whole-4``, with each partition drawing the power of ``p-signoff-whole-6`` (42.58 mW), 199.2 mW in all. The maps above come from that run, by ``make ir-maps-partition ir-maps-top`` in the same ``make signoff``.

====== ============= ========= ==============================================
rail   worst drop    share     worst node
====== ============= ========= ==============================================
VDD    10.332 mV     1.476%    388.1, 103.6 um, partition 3's supply pins
VSS    10.914 mV     1.559%    388.1, 103.2 um, partition 3's supply pins
====== ============= ========= ==============================================

Both rails stay under 1.8%, VSS now by 0.24 points. The hot spot at the west tracker's south edge is gone, and the worst node on both rails is where sign-off draws partition 3's power from the grid. A subset run on the same layout before it (``t-signoff-quick-noband``, ``--only slack,clocks,electrical,ir``) read 0.94% and 1.39%, but its log gives 2.89e-02 W in all against 1.99e-01 W in the whole run: without the power check in the run the partitions' current was left out, as in the first top figure above, and its figures are superseded. With the partition's own 0.256% and 0.252%, the block's drop at the workload is about 1.73% on VDD and 1.81% on VSS, and 2.27% at 1.25 times that power, under the 3% of the specification. These figures are estimates.

Not yet done
------------

The current density files were not judged, since ASAP7 has no current limits.
