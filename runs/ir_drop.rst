Static IR drop of the partition
===============================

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

The partition's share of the drop is 0.6% of the supply (4.2 mV at 0.70 V), as the specification shares the 3% limit between the levels. Both rails are over it, at a single spot.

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

The fix belongs to the partition's grid or placement scripts, which are outside this work: a strap close to the macros' inner edges, or keeping clock buffers off the first sites of those rows. The miss should stand in ``signoff/pending`` with its figure until then.

Not yet done
------------

The top's maps need the routed top (``make ir-maps-top IR_TOP_RESULTS=<sign-off out folder of the top>``). The current density files were not judged, since ASAP7 has no current limits.
