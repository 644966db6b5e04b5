Integration notes
=================

Bannerstone-SCH is delivered as the hard block ``bannerstone_sch``, which contains four placed copies of the hard partition ``subchannel_scheduler``. The SoC carries six instances of the block, one for each pair of DDR5 channels. The ports and registers are specified in :doc:`interface`, and the design behind them in :doc:`specification`.

Hand-off views
--------------

``make handoff`` builds the views of both levels into ``build/handoff/``, one folder for each level.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - view
     - file in ``build/handoff/LEVEL/``
     - note
   * - layout
     - ``LEVEL.gds``
     - merged with the standard cells and the SRAM macros, and for the top with the partitions
   * - abstract
     - ``LEVEL.lef``
     - pins, routing blockages and supply pins
   * - timing model
     - ``LEVEL_SS.lib``, ``LEVEL_FF.lib``
     - SS at 0.63 V and 100 C, FF at 0.77 V and 0 C
   * - netlist
     - ``LEVEL.v``
     - the routed netlist with scan chains stitched
   * - parasitics
     - ``LEVEL.spef``
     - extracted from the routed database
   * - constraints
     - ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
     - one file for each mode

The SoC needs only the views of ``bannerstone_sch``. The partition's views are handed over as well, so that the top can be analysed against them. Every timing figure that involves an SRAM macro rests on the project's abstract macro views, so the Liberty models are estimates there. The IR maps at the peak workload and the idle-power figure are kept with the sign-off run in ``runs/``. Until the block signs off, the views are built from the best routed database, and the README says so.

Clocks and resets
-----------------

=========== ========================================== ===========================================
port        to provide                                 note
=========== ========================================== ===========================================
``clk``     952 ps (1.05 GHz), 10 ns in scan shift     the DFI clock, a quarter of the DRAM clock
``pclk``    10 ns (100 MHz), also in scan shift        asynchronous to ``clk``
``rst_n``   low for at least 32 ``clk`` cycles         asynchronous assertion
``presetn`` low for at least 4 ``pclk`` cycles         asynchronous assertion
=========== ========================================== ===========================================

Both clocks must run while either reset is asserted. After ``rst_n`` is released the block closes every DRAM bank before it accepts requests, so ``req_ready`` stays 0 for about 380 cycles and ``STATUS[0]`` then reads 1. ``dfiN_init_complete`` must be synchronous to ``clk``. No command is issued on a subchannel while it is 0.

Pins
----

============= ===================================================================================
edge          pins
============= ===================================================================================
north         ``mesh0_`` over the western half, ``mesh1_`` over the eastern half, ``clk`` and
              ``rst_n`` in the middle
south         ``dfi0_`` to ``dfi3_`` from west to east, each under its partition, toward the PHYs
west          ``apb_``, ``pclk``, ``presetn``, ``scan_in``, ``scan_out``, ``scan_en``,
              ``test_mode``, ``mbist_start``, ``mbist_done``, ``mbist_fail``
============= ===================================================================================

Each port is registered inside the block. The input and output delays that the block is closed against are 475 ps on the mesh ports, 360 ps on the DFI ports and 4 ns on APB.

Supply
------

The block's supply pins are its M9 (vertical) and M8 (horizontal) straps, laid under a 48 um grid of bumps with VDD and VSS alternating as a checkerboard. The SoC must place its bumps over the block on that grid, at the strap positions that the LEF gives. Inside, M7 straps carry the supply onto the partitions, whose supply pins are their M6 straps. The block's static drop is counted from the bumps. Its limit of 3% at 1.25 times the peak workload's power is shared between the top and the partitions, and the drop in the package and bumps is outside it.

Memory BIST
-----------

BIST is started by writing 1 to ``CONTROL[0]`` or by raising ``mbist_start``, an asynchronous level. The block first stops accepting requests and finishes every outstanding one, which needs ``rsp_ready`` to keep being taken. The test then runs on all 18 macros in about 2,600 cycles. ``mbist_done`` rises with ``mbist_fail`` valid, and ``MBIST_FAIL`` names each failing macro. Traffic resumes when both the register bit and the pin are 0 again. Refresh goes on during the test.

Scan
----

There are 17 chains. ``scan_in[15:0]`` and ``scan_out[15:0]`` are the ``clk`` chains, each through all four partitions and the top, and ``scan_in[16]`` and ``scan_out[16]`` is the ``pclk`` chain. Shift is at 100 MHz on the functional clock ports with ``scan_en`` and ``test_mode`` at 1. Partition hops have lockup latches. A ``clk`` chain is about 4,400 flip-flops long (a plan estimate). In functional operation ``scan_en`` and ``test_mode`` must be 0.

Read data path
--------------

The block schedules reads but does not carry read data. For each RD on subchannel ``N``, ``dfiN_rddata_en`` is 1 for two cycles, ``RL`` cycles after the command, and ``dfiN_rddata_handle`` holds the read's mesh port (bit 8) and tracker slot (bits 7:0) in both. The SoC's read data path must carry this handle along with the PHY's returning data, delayed by the PHY's read latency, so that each 64-byte burst keeps its handle.

The mesh response of a read carries ``rsp_source``, ``rsp_tag`` and ``rsp_slot``. The data path joins a burst to the response of the same port with the same slot, and returns the data to ``rsp_source`` with ``rsp_tag``. A response can come before or after its data. For each port and slot, bursts and responses come in the same order, and the slot is reused only after its response has been taken. Pairing them in order for each port and slot is therefore enough, whichever of the two arrives first.

Six instances
-------------

The SoC's twelve DDR5-8400 channels take six instances, each with two mesh ports, four subchannel DFI ports (two channels) and its own APB window of 4 KB. The instances are independent and share no signal. The SoC's address interleave must send each line to one instance and present it with ``req_addr[39:38]`` at 0, because the block hashes only ``req_addr[37:6]`` onto its own subchannels. Every instance reads the same ``ID`` value, so software tells them apart by their APB base address. BIST, scan and reset can be driven for each instance separately or for all six together.
