Integration notes
=================

Bannerstone-SCH is delivered as the hard block ``bannerstone_sch``, 442.908 x 243.810 um, which contains four placed copies of the hard partition ``subchannel_scheduler`` in a row and the two tracker macros in its north strip. The SoC carries six instances of the block, one for each pair of DDR5 channels. The ports and registers are specified in :doc:`interface`, and the design behind them in :doc:`specification`. These notes give what the team that places the block needs beyond that.

Figures that depend on the layout come from the current build and will change with the next rebuild of the top or the partition. Each section names the runs that its figures come from, as the run table of the run records names them. The top's layout is that of ``t-route-noband`` and the partition's that of ``p-route-noband``, both rebuilt bit for bit by ``make signoff`` from commit ``91a5f5d``. Their sign-off runs are ``t-signoff-whole-4`` and ``p-signoff-whole-6``. The block is not signed off yet (see the README), so the views are built from the best routed database.

Hand-off views
--------------

``make handoff-partition handoff-top`` builds the views of both levels into ``build/handoff/LEVEL/``. The SoC needs only the views of ``bannerstone_sch``. The partition's views are handed over as well, so that the top can be analysed against them.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - view
     - file
     - contents
   * - layout
     - ``LEVEL.gds``
     - The routed layout with the standard cells, and for the top with the partitions' own GDS in their four places. The 18 SRAM macros (``sram_1p_256x64`` twice in the top, ``sram_2p_128x64`` four times in each partition) are empty cells of their own names, and the SoC must merge the memory layouts into them.
   * - abstract
     - ``LEVEL.lef``
     - Pins, supply pins and obstructions. The top's abstract blocks M1 to M9 over its whole outline, so the SoC routes nothing over the block. Its supply pins are the M9 and M8 straps under the bumps (see Supply). The partition's abstract blocks M1 to M6 over its whole outline. Its supply pins are its M6 straps.
   * - timing models
     - ``LEVEL_SS.lib``, ``LEVEL_TT.lib``, ``LEVEL_FF.lib``
     - SS at 0.63 V and 100 C, TT at 0.70 V and 25 C, FF at 0.77 V and 0 C, written from the routed database with its parasitics.
   * - netlist
     - ``LEVEL.v``
     - The routed netlist with the scan chains stitched. The top's netlist instantiates the partition by name and does not contain it.
   * - parasitics
     - ``LEVEL.spef``
     - One SPEF serves SS, TT and FF, because the ASAP7 platform has one set of extraction rules. Sign-off extracts each corner afresh, and its three files are identical.
   * - constraints
     - ``LEVEL.sdc`` (func), ``LEVEL_shift.sdc`` (shift)
     - Each mode's constraints as the timer read them on the routed database. The port delays refer to an inner clock pin at the mean clock arrival (see Port timing), so these files serve an analysis of the block's netlist with its SPEF. The SoC's own analysis takes the Liberty models.

The tracker's LEF leaves eight supply channels open in its M5 obstruction, and the top's M5 straps drop through them. Over the partitions the top routes signals on M7 only, so its east-west buses run in the 39 um north strip. An earlier layout left a 16 um band of M4 and M6 free along the partitions' north edge for them, and it was taken out because its empty rows cost more area than it saved (run record on the top outline).

The IR maps at the peak workload and the idle-power figure are kept with their runs (*Static IR drop* and *Idle power*, in ``runs/``).

Pins
----

Every signal pin is a minimum-width shape on the block's edge. Horizontal layers (M4, M6) carry the west pins and vertical layers (M5, M7) the north and south pins. The east edge has no pins. Positions are the centres of the pin shapes in the hand-off abstract of ``t-route-noband``, counted from the block's lower left corner.

=========== ============================================================ ======== ==============================
edge        pins                                                         layer    position
=========== ============================================================ ======== ==============================
north       ``mesh0_`` (674 pins)                                        M5       x = 3.4 to 220.9 um
north       ``clk``                                                      M7       x = 220.560 um
north       ``rst_n``                                                    M5       x = 220.812 um
north       ``mesh1_`` (674 pins)                                        M5       x = 224.2 to 441.7 um
south       ``dfi0_`` to ``dfi3_`` (364 pins each), each under its       M5       x = 26.4 to 87.5, 136.8 to 197.9,
            partition                                                             247.2 to 308.3, 357.6 to 418.7 um
west        ``apb_`` (81 pins)                                           M4, M6   y = 206.0 to 242.7 um
west        ``pclk``, ``presetn``, ``test_mode``, ``mbist_start``,       M4, M6   y = 208.1 to 219.8 um
            ``mbist_done``, ``mbist_fail``, ``scan_in[16]``,
            ``scan_out[16]``
west        ``scan_in[15:0]``, ``scan_out[15:0]``, ``scan_en``           M4, M6   y = 204.7 to 216.3 um
=========== ============================================================ ======== ==============================

Each DFI pin sits on the M5 track of the partition pin that feeds its port register. All west pins sit beside the north strip, where their logic is, and none lies below y = 204 um.

Clocks
------

=========== ================= ============== ========================== ==========================
clock pin   period            edge, layer    mean arrival at the port   clock tree path in the
                                             registers, SS / TT / FF    timing models, SS / TT / FF
=========== ================= ============== ========================== ==========================
``clk``     952 ps, 10 ns in  north, M7      413 / 308 / 249 ps         348 to 427 / 267 to 321 /
            shift                                                       220 to 263 ps
``pclk``    10 ns             west, M6       154 / 114 / 90 ps          126 to 139 / 96 to 111 /
                                                                        79 to 94 ps
=========== ================= ============== ========================== ==========================

The mean arrivals come from sign-off's clocks check in ``t-signoff-whole-4``. The clock tree paths are the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs of the hand-off Liberty models of ``t-route-noband``, for a rising edge with 20 ps of slew at the pin, and the SoC's clock tree balances against them. The two clocks are asynchronous to each other, and both must run while either reset is asserted.

Inside, the top's ``clk`` tree reaches each partition's clock pin about 150 ps after the block's pin at SS, as the hand-off netlist and SPEF give it, and a partition's own tree adds a mean of 258 ps at SS (``p-signoff-whole-6``), so the partitions' registers and the top's port registers see the edge at about the same time. On each clock the port registers lie within 44.5 ps of the mean at SS for ``clk`` (47.6 ps allowed) and 4 ps for ``pclk``.

Port timing
-----------

The budgets below are what the block leaves to the SoC outside its pins, in ``func`` mode. They count from the mean arrival of the clock at the block's port registers, not from the clock pin. An input delay of 475 ps means that the SoC's path, from the edge at its launching register to the block's pin, may take up to 475 ps after the block's mean arrival. An output delay of 475 ps means that the SoC needs up to 475 ps from the block's pin to the setup of its capturing register, against the next edge at the same mean arrival. A minimum of 0 means that the SoC's path must take no less than 0 ps, so the SoC holds its inputs through the block's mean arrival and captures the outputs with no hold requirement of its own beyond that. The SoC's registers on these paths should therefore see the edge at the block's mean arrival behind the clock pin, as the Clocks table gives it. The Liberty models count the block's insertion delay in their arcs, so an SoC analysis with them and propagated clocks needs no extra step.

=========================================================== ======= ============== ============== ==============
ports                                                       clock   direction      max            min
=========================================================== ======= ============== ============== ==============
``meshN_req_*``, ``meshN_rsp_ready``                        clk     input          475 ps         0
``meshN_req_ready``, ``meshN_rsp_*``                        clk     output         475 ps         0
``dfiN_*`` outputs                                          clk     output         360 ps         0
``dfiN_init_complete``                                      clk     input          360 ps         0
APB inputs (``apb_paddr``, ``apb_psel`` and so on)            pclk    input          4 ns           0
``apb_prdata``, ``apb_pready``, ``apb_pslverr``             pclk    output         4 ns           0
``scan_in[15:0]``, ``scan_en``, ``test_mode``               clk     input          476 ps         0
``mbist_done``, ``mbist_fail``                              clk     output         476 ps         0
``scan_out[15:0]``                                          clk     output         238 ps         0
``scan_in[16]``                                             pclk    input          5 ns           0
``scan_out[16]``                                            pclk    output         2.5 ns         0
=========================================================== ======= ============== ============== ==============

The mesh, DFI and APB budgets are the specification's. The test ports have no budget of the specification's and get half a cycle, and ``scan_out`` a quarter, because a lockup latch launches it at the falling edge. In ``shift`` mode the clocks run at 10 ns, the test ports get half and a quarter of that, and the other budgets stay as in ``func``. Every input is timed with a ``BUFx4_ASAP7_75t_L`` driving it and every output with 10 fF of load.

``rst_n``, ``presetn`` and ``mbist_start`` are asynchronous. Each is bounded to one period of its own clock (952 ps, 10 ns, 952 ps) from the pin to its synchronizer and has no hold check. ``rst_n`` also gates ``meshN_req_ready`` and ``meshN_rsp_valid`` directly, within 952 ps including the port's 475 ps outside, so that the mesh sees both low at the first edge a full period after ``rst_n`` falls.

Supply
------

The block's supply pins are its M9 straps (vertical) and M8 straps (horizontal), 2 um wide, in VDD and VSS pairs 1 um apart at a 6 um pitch, which is the widest that the rule deck allows on M9. They run under a 48 um grid of bumps over the whole block, VDD and VSS alternating as a checkerboard, and the SoC must place its bumps over the block on that grid.

=============================== ==================================================================
bump grid                       value
=============================== ==================================================================
pitch, pad                      48 um square, 16 um pad
columns                         9, centres at x = 29.454 + 48 k um
rows                            5, centres at y = 25.905 + 48 j um
net                             VDD where ``k + j`` is even (the lower left bump is VDD), VSS
                                where it is odd, 23 VDD and 22 VSS bumps
feed points                     each bump feeds the two M9 straps of its net that lie wholly
                                under its pad, four points along each, 184 points on VDD and
                                176 on VSS
=============================== ==================================================================

The grid is centred on the die, so the pads reach from y = 17.905 to 233.905 um, inside the length of the M9 straps (VDD from y = 5.405 to 241.405 um, VSS from 8.405 to 238.405 um), and every feed point lies on a strap. Inside, M7 straps carry the supply onto the partitions, whose supply pins are their M6 straps.

The static IR-drop limit is 3% per rail at 1.25 times the peak workload's power. It is the block's share of the SoC's supply budget and is counted from the bumps. The drop in the package, the bumps and the SoC's supply network ahead of the bumps is the SoC's, outside this limit. At the workload's own power the 3% is 2.4%, shared as 1.8% for the top and 0.6% inside a partition.

======================== ============== ============== ============== ==========================
rail                     top            partition      limit          run
======================== ============== ============== ============== ==========================
VDD                      1.476%         0.256%         1.8%, 0.6%     ``t-signoff-whole-4``,
                                                                      ``p-signoff-whole-6``
VSS                      1.559%         0.252%         1.8%, 0.6%     as VDD
======================== ============== ============== ============== ==========================

These figures are estimates (see Estimates). The drops of the two levels add, so the block's worst drop on each rail is the sum of its two columns at the workload's power, and 1.25 times that sum at the grid's sizing power. The block's worst drop is then 1.73% on VDD and 1.81% on VSS at the workload's power, against 2.4%. On both rails the top's worst node is where sign-off draws partition 3's current from the top's grid. Sign-off's power check in the same run gives 199.2 mW for the whole block at TT in the sustained workload, 176.3 mW of it in the partitions and the tracker macros, about 285 mA at 0.70 V or 12.4 mA for each VDD bump. Idle, with the queues empty and only refresh running, the block's standard cells draw 17.9 mW, 12.38% of their 144.4 mW at the workload (``idle-power-top`` in the ``make signoff`` of commit ``91a5f5d``).

Resets and start-up
-------------------

=========== ========================== ==========================================================================
reset       minimum assertion          behaviour
=========== ========================== ==========================================================================
``rst_n``   32 ``clk`` cycles          Resets the ``clk`` domain. Both mesh ports hold ``req_ready`` at 0 from the
                                       edge where the reset takes hold, every queued and outstanding request is
                                       lost without a response, the DFI goes to no command within two cycles and
                                       APB accesses end with ``apb_pslverr``.
``presetn`` 4 ``pclk`` cycles          Resets the ``pclk`` domain. ``apb_pready`` stays 0, a write in progress is
                                       done or not done as a whole, and the ``clk`` domain and the mesh traffic go
                                       on.
=========== ========================== ==========================================================================

Both resets assert asynchronously and are released through two-stage synchronizers of their own clock, and both clocks must run during a reset. The ``rst_n`` minimum covers two ``pclk`` cycles, so that the APB bridge sees every reset, and the 16 cycles for which every partition's root clock gate is held open. Either reset may be longer, and they may overlap in any way.

After ``rst_n`` is released each subchannel waits ``T_RFC + T_WRPRE`` cycles, because the DRAM may still be refreshing or have rows open, then issues PREab to rank 0 and to rank 1 and waits ``T_RP``. The mesh ports open and ``STATUS[0]`` reads 1 once all four are ready, 389 cycles after the release with the reset values of the timing registers (*Memory BIST on the routed netlists*). ``dfiN_init_complete`` must be synchronous to ``clk``. A subchannel issues no command, the PREab included, while it is 0, apart from those already picked when it falls (see DFI ports in :doc:`interface`).

A ``clk`` reset alone does not reset the DRAM or the PHY, and it keeps each rank's refresh debt, activation counts and REFsb bank index, and the due schedule, which stand for the DRAM's own state. They count only the commands that reach the DFI pins. They are cleared only from a reset in which ``dfiN_init_complete`` is 0 until the input rises, which stands for the PHY initializing the DRAM. So the PHY must hold it at 0 for at least four ``clk`` cycles of the power-up reset, keep it at 1 through a reset of ``clk`` alone, and initialize the DRAM again only in a reset of ``clk``. A 0 that starts outside a reset is a pause, in which the DRAM must keep its open rows and refresh state and the subchannel keeps its own (see DFI ports in :doc:`interface`). A line whose write burst was cut by the reset holds undefined data.

Test
----

There are two test modes besides functional operation. ``shift`` has ``scan_en`` and ``test_mode`` at 1 and both clocks at 10 ns from the tester on the functional clock pins. Capture (``test_mode`` at 1, ``scan_en`` at 0) has no constraints of its own and was not simulated. ``test_mode`` opens every clock gate and bypasses the reset synchronizers.

================================ ========================================= =====================================
pin                              in functional operation                   in test
================================ ========================================= =====================================
``scan_en``, ``test_mode``       held at 0 by the SoC                      driven by the tester
``scan_in[16:0]``                held at 0 by the SoC                      shift data from the tester
``scan_out[16:0]``               toggle with the last flip-flop of each    shift data to the tester
                                 chain, and may be left open
``mbist_start``                  held at 0, or driven by the SoC's test    held at 0 during scan
                                 controller as an asynchronous level
``mbist_done``, ``mbist_fail``   to the SoC's test controller or status    to the tester
================================ ========================================= =====================================

Every sign-off check of ``func`` mode holds ``scan_en`` and ``test_mode`` at 0, so the block is verified only with them there.

====================== ====================== ================= ==================================================
chains                 scan in and out        clock             length (``scan-shift-top``, ``t-route-noband``)  
====================== ====================== ================= ==================================================
0 to 15                ``scan_in[15:0]``,     ``clk``, rising   4,148 to 4,320 flip-flops, five lockup latches
                       ``scan_out[15:0]``                       each
16                     ``scan_in[16]``,       ``pclk``, rising  131 flip-flops, one lockup latch
                       ``scan_out[16]``
====================== ====================== ================= ==================================================

Each ``clk`` chain runs through partitions 0 to 3 and back west through the top's own flip-flops, 68,759 flip-flops in all. A load takes 4,320 shift cycles, 43.2 us at 100 MHz. Some chains invert from ``scan_in`` to ``scan_out`` and some do not, as the netlist gives. The eight reset synchronizer flip-flops are the only ones off the chains. Each chain ends on a lockup latch that is open while its clock is low.

Memory BIST
-----------

BIST covers all 18 macros and is started by writing 1 to ``CONTROL[0]`` or by raising ``mbist_start``, a level that is synchronized into ``clk``. A request during a reset acts once the reset ends.

1. Both mesh ports close. Queued requests are served and every outstanding read is issued and answered, which needs ``rsp_ready`` to keep being taken, and the DFI goes idle. ``STATUS[3]`` then reads 1.
2. A March C- test runs on every macro at once, with a masked pass on the write-buffer macros. Refresh goes on.
3. ``mbist_done`` and ``STATUS[1]`` rise. ``MBIST_FAIL`` holds one bit for each failing macro (bit ``4p+m`` for write-buffer macro ``m`` of partition ``p``, bits 16 and 17 for the trackers of ports 0 and 1), and ``mbist_fail`` and ``STATUS[2]`` are their OR.
4. When both the register bit and the pin are 0 again, the result clears, ``mbist_done`` falls and the ports open. The macros' contents are lost, which is harmless because every request was finished first.

The test itself takes 2,568 cycles (2.44 us) from the cycle in which the ports close to ``mbist_done``, on either start. The drain comes before it and depends on the traffic. On an idle block the pin's synchronizer adds 4 cycles. Six runs on the routed netlists of both levels show it, from APB, from the pin and with a planted stuck-at bit in a macro, which is reported on its own bit (*Memory BIST on the routed netlists*). The testbench's ``bist`` and ``bist_fault`` runs also pass on both levels' final netlists in sign-off's gate-level check, with traffic.

Read data path
--------------

The block schedules reads but does not carry read data. For each RD on subchannel ``N``, ``dfiN_rddata_en`` is 1 for two cycles, ``RL`` cycles after the command, and ``dfiN_rddata_handle`` holds the read's mesh port (bit 8) and tracker slot (bits 7:0) in both. The SoC's read data path must carry this handle along with the PHY's returning data, delayed by the PHY's read latency, so that each 64-byte burst keeps its handle.

The mesh response of a read carries ``rsp_source``, ``rsp_tag`` and ``rsp_slot``. The data path joins a burst to the response of the same port with the same slot, and returns the data to ``rsp_source`` with ``rsp_tag``. A response can come before or after its data. For each port and slot, bursts and responses come in the same order, because the slot is reused only after its response has been taken and its burst has been on the DFI port. Pairing them in order for each port and slot is therefore enough, whichever of the two arrives first. The data path must be reset with ``rst_n``, and its reset must drop every response and handle that it holds and the read data of RDs issued before it, because a reset of ``clk`` alone frees every tracker slot.

Six instances
-------------

The SoC's twelve DDR5-8400 channels take six instances, each with two mesh ports, four subchannel DFI ports (two channels) and its own APB window of 4 KB. The instances are independent and share no signal. The SoC's address interleave must send each line to one instance and present it with ``req_addr[39:38]`` at 0, because the block hashes only ``req_addr[37:6]`` onto its own subchannels. Every instance reads the same ``ID`` value, so software tells them apart by their APB base address. BIST, scan and reset can be driven for each instance separately or for all six together.

Estimates
---------

The SRAM macros are the project's own abstract views, with timing scaled from the kit's fakeram figures and a fixed power of 3.5 mW for each two-port and 3 mW for each single-port macro. Every figure that rests on them is an estimate:

- all slack, the Liberty models of both levels and the clock figures above, wherever a path or a clock pin touches a macro;
- the workload and idle power, and the current for each bump;
- the IR drops, which draw the macros' fixed power at their supply pins;
- the BIST results, which run on behavioural models of the macros without timing.

The pin positions, the bump grid, the chain lengths, the reset behaviour and the BIST cycle count do not depend on the macro views.
