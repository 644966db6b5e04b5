Flat timing of the placed top
=============================

The flat timing script times the top with all four partition copies in one netlist. Each copy is read from the routed partition's own netlist, with the partition's SPEF read under its instance (``read_spef -path``). Setup is timed at SS and hold at FF, one corner a session, with the top's SDC in ``func`` mode, which carries the 5% OCV derates and the uncertainties of 30 ps (setup) and 8 ps (hold). The script fails on negative slack.

The top is not routed yet, so this run used the top's placed database. Its netlist and its estimated parasitics were written from that database by ``scripts/top_estimate.tcl``. The partition was the routed one of the current flow (``final.v`` and its hand-off SPEF).

::

    make flat-timing-placed FLAT_PLACED_DATABASE=<placed top database>

Each corner took about 20 s and 1.6 GB with two threads.

Clocks on the placed top
------------------------

The first run kept the top's clock ideal and propagated each partition's tree from its clock pin. That read setup at -4,090 ps. The worst path showed 4,297 ps of clock network delay inside the partition, because the top's clock is still one unbuffered net to every top register, and its slew at the partitions' clock pins made their tree buffers slow:

::

    4296.70 4296.70   clock network delay (propagated)
       0.00 4296.70 ^ u_subchannel3/u_dfi_command.phase0[0]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)
    ...
                -4089.66   slack (VIOLATED)

We therefore keep every clock ideal until the top has its own tree (``FLAT_TOP_CLOCK_TREE=0``), partitions included. The routed top is timed with every clock propagated, which is the default.

================================ ====================== ======================
figure                           partition trees from   all clocks ideal
                                 their clock pins
================================ ====================== ======================
setup WNS at SS                  -4,089.7 ps            +44.2 ps
setup TNS at SS                  -5,611 ns              0
================================ ====================== ======================

Results
-------

=========================== ============= ============
figure                      setup at SS   hold at FF
=========================== ============= ============
WNS                         +44.2 ps      -16.0 ps
TNS                         0             -11,134 ps
worst through partition     +59.8 ps      +38.7 ps
ports
=========================== ============= ============

The worst setup path lies inside every copy, from a write entry's bank register through the bank state to its ``precharge_ready`` (+44.2 ps). The worst path across a boundary is the scan hop between neighbouring partitions, from the lockup latch at ``scan_out`` of one copy to the first scan flip-flop of the next (+59.8 ps). The latch opens on the falling edge, so in ``func`` mode the hop has half a cycle. The worst functional path into a partition runs from the top's router to the partition's request ingress (+204.6 ps for ``u_subchannel0``):

::

    Startpoint: u_subchannel_router.g_subchannel[0].data_from[3]$_DFF_P_
    Endpoint: u_subchannel0/u_request_ingress.beat_data[97]$_DFFE_PP_
    ...
             204.63   slack (MET)

Hold fails only at the top's own mesh inputs. A mesh port's input delay is 0 ps at its minimum, and the placed top has had no hold repair yet, so the port goes straight into its ingress register:

::

    u_mesh_ingress0.port_beat[288]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R)   16.62    0.59  -16.03 (VIOLATED)

The top's hold repair after its clock tree will take these, and the placement stage of the top reports the same figure (-20.5 ps). No hold miss was found inside a partition or across a boundary (worst +38.7 ps), but that is with ideal clocks.

Checks of the script itself
---------------------------

The script fails when more than 1% of the nets' drivers have no parasitics, since a copy whose SPEF matched nothing would be timed with no wires. Given a partition SPEF that holds a single net, it stopped with ``FAIL parasitics missing on 322916 drivers of 370991 nets``. A missing netlist or SPEF fails before anything is read (``make check-reports-fail``), and the hold miss above shows it failing on negative slack.

What was not checked
--------------------

The top is not routed, so its nets have placement estimates and its clock has no tree. With ideal clocks the skew between a partition's tree and the top's registers is not seen, and that is the main thing this check is for. It must be run again on the routed top (``make flat-timing`` with ``FLAT_TOP_NETLIST`` and ``FLAT_TOP_SPEF``).

The parasitic annotation lists 93 drivers with no parasitics. They are the top's unused mesh address bits, ``pclk``, tie cells and the top's clock gate outputs, since the estimate has no wires for gated clocks. ``clk``, ``scan_en`` and ``test_mode`` are annotated in part, since they cross from the top's file into the partitions'. The reader also warns that 5,659 loads on 3 nets of the partition's SPEF are not joined to their drivers by resistors. Those nets have not been traced yet.

Routed top
----------

``make flat-timing`` ran on the routed top of commit bdb3d4f with every clock propagated and each partition's netlist and SPEF in its four places. Across the partitions' pins the worst setup slack was +44.1 ps at SS (inputs of ``u_subchannel0``) and the worst hold slack +29.7 ps at FF (the same inputs), and both corners passed.

Layout without the routing band
-------------------------------

In the ``make signoff`` of commit 91a5f5d the script ran on the routed top of ``t-route-noband`` with the partition of ``p-route-noband``. Both corners passed:

::

   setup_wns_ps 9.5
   u_subchannel0 inputs: worst setup slack 9.5 ps
   hold_wns_ps 5.7
   u_subchannel0 inputs: worst hold slack 22.4 ps

The worst setup path is the router's path into ``u_subchannel0``, which sign-off's slack check reads at +10.4 ps with the partition's timing view. The worst hold path runs from the input ``mesh1_req_tag[3]`` into the top's mesh ingress register (+5.7 ps); across the partitions' pins the worst hold slack is +22.4 ps.

