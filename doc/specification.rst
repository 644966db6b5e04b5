Bannerstone-SCH specification
=============================

Bannerstone-SCH is the DDR5 command scheduler for two DDR5-8400 channels of the server SoC, and the SoC carries six of them. Read and write requests arrive on two mesh ports. Each 64-byte line is hashed to one of four 32-bit subchannels, and each subchannel drives a DFI 1:4 command port with 256-bit write data toward the PHY. The controller clock ``clk`` runs at 1.05 GHz (952 ps), a quarter of the 4.2 GHz DRAM clock, so one ``clk`` cycle carries four DRAM clocks.

We build it in ASAP7 as two levels. The top ``bannerstone_sch`` holds everything the subchannels share. The partition ``subchannel_scheduler`` schedules one subchannel. It is hardened once and placed four times, as ``u_subchannel0`` to ``u_subchannel3``. What the ports and registers show, and the outcome wherever requests meet on one line, is given in :doc:`interface`.

Top level
---------

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``mesh_ingress`` (two)
     - Registers the port's request behind a two-entry skid buffer, so ``req_ready`` comes from a register. Holds a write queue of four lines ahead of the port's beat bus, which splits each line into two 256-bit beats. A read may pass the queued writes unless one of them is to its line.
   * - ``address_hash``
     - Maps the line address to subchannel, rank, bank group, bank, row and column. The subchannel and bank-group bits are XORed with row bits.
   * - ``read_tracker`` (two)
     - Keeps the port's outstanding reads (source, tag, line address, QoS) in one ``sram_1p_256x64``. A slot is allocated when a read is accepted and freed 32 cycles after its response is taken, by when its burst has left the DFI port whatever the subchannels' ``RL``, so a read on a subchannel with a shorter ``RL`` cannot reuse it ahead of the first burst.
   * - ``subchannel_router``
     - Passes each partition one request a cycle from the two ports, the higher QoS first and round robin among equals. It keeps credits for each partition's read and write queues and caps each rank at three quarters of a queue, so a rank in refresh cannot fill it.
   * - ``response_merge`` (two)
     - Looks up the tracker when a partition reports a read issued, and merges read responses and write acknowledgements onto the port's response channel with the tracker slot (``rsp_slot``).
   * - ``refresh_stagger``
     - Sends a refresh-due pulse to each of the eight (subchannel, rank) pairs every ``T_REFI``, spaced by ``T_REFI/8``. The schedule stands for the DRAM's, so it restarts only while all four PHYs initialize their DRAMs, from a reset with every ``dfiN_init_complete`` at 0 until one of them rises, and not at a reset of ``clk`` alone or in a pause of the PHYs.
   * - ``apb_bridge``, ``register_file``
     - The APB slave on ``pclk`` and a four-phase request and acknowledge handshake into the ``clk`` domain, where the registers live. Partition registers are reached over a narrow register bus.
   * - ``dfi_port`` (four)
     - Output registers of each subchannel's DFI signals, next to the south pins.
   * - ``test_control``
     - Reset synchronizers, the ``mbist_start`` synchronizer, scan mode control and the BIST engine of the two tracker macros.

A write is acknowledged when the router hands it to its partition. From then on later requests to the line are ordered behind it by the partition's line compare (see Ordering). Responses carry source, tag and tracker slot and come back in any order.

Partition
---------

A partition serves one subchannel with two ranks of eight bank groups of four banks, 64 banks in all.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``request_ingress``
     - Registers requests and register-bus accesses from the top on the free-running clock, and wakes the root clock gate.
   * - ``read_queue``, ``write_queue``
     - ``QUEUE_DEPTH`` entries each. An entry holds rank, bank group, bank, row, column, the tracker handle (port and slot), QoS, and for a write its write-buffer line.
   * - ``write_buffer``
     - 64 lines of 64 bytes in four ``sram_2p_128x64`` macros, with a byte-valid vector per line for the DFI write mask (see Memories).
   * - ``age_matrix``
     - One age matrix over the entries of both queues (64 at a depth of 32), with a second matrix of arrival order, so that urgent entries keep the order in which they arrived.
   * - ``bank_state``
     - Open row and per-bank counters (ACT to CAS, ACT to PRE, PRE to ACT, RD to PRE, WR to PRE) for the 64 banks, and the registered per-bank ready vectors by command type.
   * - ``rank_timing``
     - Bank-group and rank rules: CAS to CAS, ACT to ACT, the four-activate window, write-to-read and read-to-write turnaround, rank switching.
   * - ``refresh_control``
     - Same-bank refresh while a rank has traffic, all-bank refresh while it is idle, postponement and pull-in within the DDR5 limits, the rolling activation counters and refresh management. A pressing command bars ACTs to its banks, and column commands to them of the entries that arrived after it became pressing. Due indexes of refresh management are served in turn. The debt, the counts and the bank index follow only the commands that reach the DFI pins, and are cleared only while the PHY initializes the DRAM.
   * - ``command_picker``
     - Write batching, the first-ready, oldest-first pick, urgency and the page policy. A column command carries auto-precharge when no other queued entry is to its bank and row.
   * - ``dfi_command``
     - Formats the picked command into the four DFI phases, streams write data out of the write buffer at 256 bits a cycle for two cycles, and sends the read handle with ``rddata_en``.
   * - ``partition_registers``
     - Timing parameters and counters behind the register bus. The bus slave runs on the free clock, so an idle partition still answers.
   * - ``memory_bist``
     - Tests the four macros in parallel. The top's tracker BIST is the same module with other parameters.
   * - start-up sequence
     - After reset, closes every bank of both ranks before the partition reports ready (see Clocks, resets and modes).

Pick loop
---------

The pick must finish in one cycle, because a command has to block a conflicting one in the very next cycle. We keep the loop short by taking everything that does not depend on the last pick out of it.

Every entry holds registered ready bits by command type. It is ready for CAS when it hits the open row and its bank, bank group and rank allow a column command. It is ready for ACT when its bank is closed and allows an activate. It is ready for PRE when its bank is open on another row, allows a precharge, and no older hit that the current batching mode can issue waits for that bank. These bits are formed one cycle ahead, from the registered bank, bank-group and rank state through each entry's bank select, and a new entry forms its bits as it is written.

Inside the loop the ready bits are masked against the last two picks (bank, bank group, rank and command type), the urgent class is chosen, and the age matrix gives the oldest ready entry. The picked command is registered, and the counters take it in the next cycle. A pick in cycle ``t`` reaches the counters at the end of ``t+1`` and the ready bits at the end of ``t+2``, so the picks of cycles ``t+1`` and ``t+2`` are the ones that must be masked against it. The mask covers what the counters have not yet seen.

The budget at SS, 0.63 V and 100 C is derived as follows.

====================================================================== =========
item                                                                   ps
====================================================================== =========
clock period                                                           952
clock-to-output of a scan flip-flop                                    -80
setup of the capturing flip-flop                                       about -20
setup uncertainty                                                      -30
5% derate on the data path and the clock paths past their common point about -60
left for logic and wire                                                about 760
====================================================================== =========

At 20 to 25 ps per two-input level with LVT, 760 ps holds about 30 levels at the slow end. The loop takes about 20: about 4 for the mask, 7 for the oldest-ready pick over 64 entries, 2 for the urgent class and 7 for the one-hot selection of the picked entry's fields. The remaining 260 ps or so pay for wire and fanout, because the ready vectors and the age matrix span all entries. At a depth of 40 the pick covers 80 entries and still takes 7 levels. These counts are plan estimates until placed timing replaces them. The bank select and the one-hot to bank decode stay outside the loop.

The bank ready vectors fan out to all entries one cycle before the loop. To keep that fanout local they are registered in four copies, one for each quarter of the entries. Entries, age matrix, ready bits and picker are placed together in the middle of the partition, and SLVT is spent on this loop first.

Urgency
~~~~~~~

An entry becomes urgent when its QoS is at least ``URGENT_QOS``, when it has waited ``AGE_LIMIT`` cycles, or when a later request to its line arrives with an urgent QoS. Urgent entries are picked first. While an entry is urgent, every younger entry, urgent or not, is barred from a column command to its bank. Urgent entries keep their order of arrival, so an entry that becomes urgent by age goes ahead of the younger ones that were urgent on arrival, and bars them. This stops a stream of row hits, including urgent ones, from holding off an older row miss, because the hits can no longer restart the bank's RD-to-PRE count. An urgent write may issue outside a write batch.

A request waits for the older entries of its line (see Ordering). When it is urgent, the enqueue compare that finds them also makes each of them urgent in the same cycle, also when the request is a write that merges. They then stand ahead of the new entry in the pick order, and the new entry bars the younger entries of its bank while it waits for them. For example, a QoS-15 read behind a QoS-0 write to its line makes the write urgent, and reads to the same row that arrive after the QoS-15 read wait until the write and then that read have issued.

The bar holds the entry's own bank only. Column commands of the other kind to other banks still hold its own back: a write batch holds an urgent read until the write queue is down to ``WR_LOW``, and outside a batch, reads at every column slot hold an urgent write, because ``T_RTW`` is longer than ``T_CCD_S``. Outside refresh and such spells, an entry that waits behind row hits is served within 200 cycles of the later of ``AGE_LIMIT`` cycles after its arrival and the column command of the last older entry of its bank that is served before it. The testbench asserts ``AGE_LIMIT + 200`` cycles from arrival for a row miss behind a stream of row hits.

After ``AGE_LIMIT`` has been lowered, an entry can reach its limit before an older entry of its line that arrived under the old value. It then bars that entry as well, and the bank's column commands wait until the older entry is urgent too, which takes at most the old ``AGE_LIMIT``.

Ordering
--------

The outcomes are specified in the Ordering section of :doc:`interface`. All requests to a line reach one partition, in the order in which the router passed them, and the partition orders the requests to a line by comparing line addresses as it enqueues.

The router's order follows each port's acceptance order, with one exception that keeps the port busy. A read may pass a write in its port's write queue unless that write is to the read's line. Writes in the queue have not been acknowledged yet, so nothing visible changes. Between the two ports the router's QoS and round-robin choice decides, which is why the outcome of a collision between ports is left free.

On enqueue the line address of the request is compared with every entry of both queues.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - new request and match
     - action
   * - read, a queued write to the line
     - The read waits until that write's column command has issued. The write may issue outside a batch.
   * - write, a queued read to the line
     - The write waits until the read's column command has issued.
   * - write, a queued write to the line, no younger read to it waiting
     - The write merges into the same buffer line under its byte enables, and its credit is returned at once.
   * - write, a queued write to the line, a younger read to it waiting
     - The write takes a new entry and buffer line behind that read.

The compare sees the queues as registered, so an entry whose column command is being picked in this cycle still looks queued. The RTL handles this case without a second compare. A write may merge into a write whose column command is picked in the same cycle, because its two beats reach the buffer before the burst reads the line: the buffer is read from ``WL - 3`` cycles after the command, and ``WL`` is at least 4. A request whose match was picked a cycle earlier no longer finds it and takes its own entry. A read that matches a write picked in its own cycle is released by that pick. The ``ordering`` run drives exact-cycle collisions of both kinds and checks the data and that every request is answered. Note that the pick pipeline model checks the stricter rule (a write whose match has been picked takes its own entry), so the merge-until-pick form rests on the testbench alone.

Two Murphi models cover these rules at the smallest size at which requests collide (``make model``). The message model follows each request from the mesh ports through the trackers and the router into one partition, with an abstract picker. The pick pipeline model follows the enqueue compare and the pick cycle by cycle, with the recheck above.

Latency
-------

On an idle subchannel the table below brings a request to its ACT on the DFI port in 7 cycles, one cycle inside the 8 allowed. A write takes the same path when its port's write queue is empty.

===== ==========================================================
cycle step
===== ==========================================================
0     request accepted on the mesh port
1     top ingress register, address hash, tracker slot allocated
2     router register toward the partition
3     partition ingress register, root clock gate opens
4     queue entry written, ready bits formed
5     pick, command register
6     DFI phase register in the partition
7     DFI port register in the top, ACT at the pin
===== ==========================================================

The first request to a rank after an all-bank refresh whose ``T_RFC`` ran out while the root gate was closed takes 8 cycles, at the bound. The rank's refresh wait runs on the free clock, but the bank groups' activate-ready register behind it runs on the gated clock, so it still holds the 0 that the REFab wrote when the request wakes the partition in cycle 3. The entry is written in cycle 4 without its ACT ready bit, the bit forms in cycle 5 from the updated register, and the pick, the DFI phase register and the port register follow one cycle late. Every later request finds the register up to date, because the gate ran for the first one.

This is the eighth cycle that the testbench's latency run and both smoke benches measure (run record Smoke benches). In the latency run each subchannel's first probe is a read to rank 0, whose last REFab came 400 to 1,900 cycles earlier with the partition idle, so those four probes take 8 cycles. The other twelve probes and the four same-cycle pairs take 7. Removing the cycle needs an RTL change, which this release does not make, for example a one-cycle opening of the root gate when a rank's refresh wait runs out, so that the ready registers follow it. It stays an open weakness.

Throughput
----------

==================================== ===========================================================
resource                             sustained rate
==================================== ===========================================================
mesh request channel                 one request a cycle
tracker macro of a port              one access a cycle, an allocation or a response lookup
beat bus of a port                   one 256-bit beat a cycle, so one write line every two cycles
partition ingress                    one request a cycle, one write line every two cycles
DFI command port                     one command a cycle
column access of a subchannel        one every two cycles (BL16 is eight DRAM clocks)
==================================== ===========================================================

Two ports at one request a cycle match the four subchannels' peak of two column accesses a cycle, so the share of a port's cycles that carry a request is also the best share of column slots that can be used.

Let ``p`` be the share of writes. A write needs two beats and a read needs two tracker accesses, so one request a cycle needs ``2p`` beats and ``2(1 - p)`` tracker accesses a cycle. Both must stay at one or below, which holds only at ``p = 0.5``, and a stream of only reads or only writes runs at half rate. A random mix has ``p = 0.5`` on average but runs of writes, and with a single line of buffering every such run stalls the port. The four-line write queue absorbs these runs. Treating the beat backlog as a random walk (two beats added by each write with probability one half, one beat sent a cycle), a four-line queue is full for about 5% of the cycles, so the mesh side allows about 95% of the column slots. The estimate assumes that an allocation takes the tracker ahead of a response lookup, which can wait because a response is not on the latency path.

The DRAM side loses slots mainly at the end of a write batch. A read to the same rank must wait ``T_WTR_S`` (22 cycles) after the last write, about ten column slots, against one slot for ``T_RTW`` in the other direction. A batch goes on while no read can issue, and reads to the other rank fill part of the window, so we expect a loss of 5 to 10%. The second risk is the activate rate. In a stream the next access to the same bank and row comes 128 lines later, which is 32 requests later in the subchannel and at the far end of a full queue, so many column commands will carry auto-precharge and need an ACT of their own. If both ports' streams then fall on one rank, the four-activate window (four ACTs in 12 cycles) allows one ACT every three cycles against one column access every two. Refresh costs little while the queues hold entries for other banks.

Our expectation for the sustained workload is therefore about 85% of column slots against the limit of 80%. This is a plan estimate with a small margin. The workload run (``FIGURE column_slot_pct``) replaces it, and the write watermarks are the first setting to revisit if it falls short.

The sustained workload is also the peak-power case: every mesh port streams sequential lines with a random choice of read or write, every queue is kept full, and refresh and refresh management run.

Memories
--------

Both macro types are abstract views that the repository's own generator writes (LEF, Liberty at SS, TT and FF, and a behavioural model). Their timing is the kit's fakeram figures scaled to each corner by the ratio that the kit's flip-flops show, so every figure that rests on them is an estimate. Their Liberty carries no power, because the grid is sized with a fixed 3.5 mW per two-port and 3 mW per single-port macro. Each macro sits behind a wrapper that also multiplexes the BIST access.

.. list-table::
   :header-rows: 1
   :widths: 18 10 26 14 32

   * - macro
     - count
     - ports
     - footprint
     - placement
   * - ``sram_2p_128x64``
     - 4 per partition, 16 in all
     - one write port with a 64-bit mask, one read port, one clock
     - 20.0 x 36.2 um, pins on M4 at one long edge
     - partition, south half, two against the west edge and two against the east edge, pins toward the middle
   * - ``sram_1p_256x64``
     - 2
     - one read or write port
     - 41.9 x 17.0 um, pins on M5 at the south edge
     - top, north strip, next to its port's pins

The write buffer stores beat ``k`` (bytes ``32k`` to ``32k+31``) of line ``n`` at word ``2n + k`` of all four macros. Macro ``m`` holds bytes ``8m`` to ``8m+7`` of the beat.

============== ====== ====== ============================
line bytes     beat   macro  word bits
============== ====== ====== ============================
0 to 7         0      0      byte ``b`` on ``8(b mod 8)+7 : 8(b mod 8)``
8 to 15        0      1      as above
16 to 23       0      2      as above
24 to 31       0      3      as above
32 to 63       1      0 to 3 as above, in the same order
============== ====== ====== ============================

For example, byte 45 of line 5 is in beat 1, macro 1, word 11, bits 47 to 40. Each byte enable is widened to eight bits of the macro's write mask, so a second write to a queued line changes only the bytes it enables. The byte-valid vector of a line (64 bits in flip-flops) is cleared when the line is allocated and ORed with the enables of each write, and its inverse is the DFI write mask. With 64 lines against at most 40 write entries, the buffer also holds the lines that wait out the write latency after their command.

A tracker word holds the read's source (8 bits), tag (12), line address (34) and QoS (4), 58 of its 64 bits.

Clocks, resets and modes
------------------------

============ ======== ================================ =======================
clock        port     func                             shift
============ ======== ================================ =======================
``clk``      ``clk``  952 ps                           10 ns from the tester
``pclk``     ``pclk`` 10 ns, asynchronous to ``clk``   10 ns from the tester
============ ======== ================================ =======================

In ``shift`` mode ``scan_en`` and ``test_mode`` are 1 and the tester drives both clocks on their functional ports, so no clock multiplexer is needed. Setup uncertainty is 30 ps and hold uncertainty 8 ps in both modes. Constraints cover both modes at SS and at FF.

=========== ================== ============================================================
reset       minimum length     what it must cover
=========== ================== ============================================================
``rst_n``   32 ``clk`` cycles  its two-stage synchronizer, the two register stages into
                               each partition, and the 16 cycles for which every root
                               clock gate is held open after the reset
``presetn`` 4 ``pclk`` cycles  its two-stage synchronizer and the APB bridge
=========== ================== ============================================================

Both resets assert asynchronously and are released through two-stage synchronizers of their own clock. Both clocks must run during a reset. All other flip-flops have a synchronous reset, because ASAP7's scan flip-flops have none. While ``clk`` is in reset the mesh ports hold ``req_ready`` at 0 and the APB bridge ends each transfer with ``pslverr``. The ready outputs are also gated by the synchronizer's output, which falls with ``rst_n``, so no request is accepted at the edge where the reset takes hold. That path carries a written timing exception. The four-phase handshake recovers from a reset of either side alone.

A reset of ``clk`` alone leaves the DRAM and the PHY running, with rows open and perhaps a refresh in progress. After the release each partition therefore waits ``T_RFC + T_WRPRE`` cycles, issues PREab to rank 0 and then to rank 1, waits ``T_RP``, and only then reports ready (``ret_ready``). The mesh ports open once all four partitions are ready, about 380 cycles after the release. :doc:`interface` gives the behaviour of each reset alone and of both together.

The clock-domain crossings are the APB handshake (two synchronizers with qualified address and data), the state of each reset as seen by the other domain, and ``mbist_start``.

Idle power and clock gating
---------------------------

The idle budget is 15% of the standard-cell power at full load. By the rough figures under Power grid, full load is about 36 mW of cells per partition and 24 mW at the top, 168 mW in all, so idle may draw about 25 mW. Both are plan estimates. The design review put idle power at 20 to 28 mW, too close to the budget to call, so it is measured from the first power run on.

Each partition has a root clock gate next to its clock pin. It closes when both queues are empty, no refresh or refresh-management command is due, no counter is running, no register access is pending and BIST is off. It is held open during reset and for 16 cycles after it, so the synchronous resets take effect. Only ``request_ingress``, the register-bus slave, the gate's enable and the refresh-due logic run on the free clock. Below the root, queue entries and bank counters have gates of their own, as do the write-data registers at the top. RVT is used wherever slack allows, to keep idle leakage inside the budget.

A request wakes the partition with no extra cycle of its own. It is registered on the free clock in cycle 3, and the gated clock writes the queue entry in cycle 4. After an all-bank refresh that ended while the gate was closed, the ACT still takes one cycle more (see Latency).

That extra cycle is also how the testbench sees a root gate close from the ports. After the idle window, its idle run waits on each subchannel for a REFab whose ``T_RFC`` has run out with the DFI quiet, then sends a read to a closed bank of that rank, and once the DFI has been quiet for 100 cycles a second read to another bank group of the same rank. The first ACT must take exactly one cycle more than the second. A gate that stayed open would have kept the ready register up to date, and both would take 7 cycles. A refresh between the two reads runs the gate, so the pair is then repeated.

Floorplan
---------

Data flows from north to south. The four partitions stand in a row, each about twice as tall as wide, fed from the north and driving the DFI south. Every figure in this section is a plan estimate, to be replaced by the first synthesis and floorplan.

A partition holds about 16,000 scan flip-flops at 0.36 um² and 56,000 other cells at 0.09 um², 10,800 um² of cells, plus 2,900 um² of macros. At 63% the 13,700 um² need about 21,700 um², a core of about 105 x 210 um.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - top core
     - size
     - reason
   * - west strip
     - 10 um
     - APB, register file, test control
   * - four partitions
     - 4 x 105 um
     - as above
   * - three channels
     - 5 um each
     - supply straps and scan hops, 10 um at most
   * - east margin
     - 5 um
     -
   * - north strip
     - 30 um
     - mesh ingress, trackers, router, east-west buses
   * - south strip
     - 5 um
     - DFI port registers
   * - outline
     - about 450 x 245 um
     - about 1.8 to 1

The north strip carries all east-west signals of the top, because the partitions own M1 to M6, M7 runs north to south and M8 is supply. About 800 wires cross its middle: each port's request bus toward the far partitions (256 data, 32 byte enables and about 45 request bits), the read handles and credits coming back, and the register, refresh and BIST buses. M4 (48 nm pitch) and M6 (64 nm) give 36 horizontal tracks per um together, about 25 of them usable next to the strip's supply straps and cell pins. That sets the strip at 800 / 25 = 32 um, rounded to 30 um here, and the first global route on the floorplan decides it.

Inside a partition, requests enter at the north edge, the queues, age matrix, bank state and picker fill the middle, and the DFI registers line the south edge. The four write-buffer macros sit in the south half against the west and east edges with a 2 um halo, so the 256-bit beat buses run down the sides and the middle is left to the pick loop. The macros' pins face the middle, so the eastern pair is mirrored. The two tracker macros, 17.0 um tall with a 2 um halo, take 21 um of the north strip beside their ports' pins, with their pins toward the partitions.

====================== =================================================================================
level and edge         pins
====================== =================================================================================
top, north             ``mesh0_`` over partitions 0 and 1, ``mesh1_`` over partitions 2 and 3,
                       ``clk`` and ``rst_n`` in the middle
top, south             ``dfiN_`` under partition ``N``
top, west              ``apb_``, ``pclk``, ``presetn``, scan, ``test_mode`` and BIST pins
partition, north       ``req_``, ``ret_``, ``reg_``, ``ref_``, ``mbist_``, ``clk`` and ``rst_n``
partition, south       ``dfi_``
partition, west        ``scan_in[15:0]``, ``scan_en``, ``test_mode``
partition, east        ``scan_out[15:0]``
====================== =================================================================================

Each top port is registered in the top and each partition port inside the partition, so a path across a boundary has most of a cycle.

Flat utilization
~~~~~~~~~~~~~~~~

The top's utilization is counted flat, over all standard cells and macros of the block including the partitions' contents, against the top's core. The outline above gives 62,400 um² (four partitions at 13,700 and the top's own 7,600) over 110,250 um², or 57%, against the target of 62%. The floorplan that was built reaches 63.2% (see the outlines under RTL freeze below), because the partitions that were built run well above 63% and the channels are narrower.

The reason is the area that the top adds around the partitions. Let ``C_p`` and ``A_p`` be the partitions' cell and macro area and outline area, and ``C_t`` and ``A_t`` the same for the top's own part (strips, channels and margins). The target asks for ``C_p + C_t >= 0.62 (A_p + A_t)``, which is the same as ``0.62 A_t <= C_t + (C_p - 0.62 A_p)``. In words, the area that the top adds may be no larger than what its cells and macros need at 62%, plus the small surplus that the partitions bring by running above 62%. With four 105 x 210 um outlines (``A_p`` = 88,200 um², 62.1%) the surplus is about 100 um², and ``A_t`` may be at most about 12,400 um². Partitions sized at 63% raise that to about 13,700 um². The top's cells and macros need 12,300 um² at 62% alone, so all channels, margins and empty strip area together must fit in about 150 to 1,400 um².

The outline above gives the top 22,050 um²: 13,500 in the north strip, 2,250 in the south strip, 2,100 in the west strip, 1,050 in the east margin and 3,150 in the channels. A 30 um north strip over the row of partitions already takes the whole allowance. For example, the four partitions with nothing but a 32 um strip over them come to 62,400 / (88,200 + 13,440) = 61.4%.

The floorplan will try these candidates. Each one changes the architecture, so each gets the same review as the rest of this specification before it lands.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - candidate
     - effect
   * - Route the east-west buses over the partitions, in a band of M4 and M6 tracks that the partitions leave free in their north rows (no RTL change).
     - The strip is set by the trackers and the top's logic, about 21 um, saving about 4,000 um². The partitions lose those tracks over about 32 um of their north rows.
   * - Move the tracker macros out of the north strip, so that it holds only the top's logic.
     - The strip is set by the top's logic at the target density.
   * - Channels of 3 um.
     - Saves about 1,300 um², if the supply straps and scan hops still fit.

By these estimates no single candidate closes the gap, and all three together give about 60%. The remainder must come from placing the top's own logic at the target density in each strip. The 3 um channels are built. The band was built too, and then taken out again, because its rows cost the four partitions about three times the area that it saved in the strip. The partitions were made shorter instead (see below), and the top places at 63.2%.

RTL freeze and outlines
~~~~~~~~~~~~~~~~~~~~~~~

The RTL of both levels is frozen. The last changes before the freeze were called for by reports and failing tests: the write watermarks' reset values, the tracker's refill of spare slots, and the all-bank refresh wait, which now runs on the free clock so that the root gate closes through ``T_RFC`` on an idle partition. From here an RTL change needs a reason from a report, a review or a failing test, and every run that it touches is made again.

The outlines are fixed with the RTL, with one change after the freeze. The partition's was sized from its first netlist at 63% and an aspect ratio of 2 (core 105.192 x 210.600 um). The top's follows from the partition's with the strips and channels that the floorplan settled on (a 2.2 um west strip, 3 um channels, a 6 um south strip and a 39 um north strip). Utilization counts standard cells, taps and macros against the core, the top's flat with the four partitions' contents, at placement.

For a time the partition left a 16 um band along its north edge to the top, with no rows under it and its own wires off M4 and M6 there, so that the top's east-west buses could run over the partitions. The north strip then narrowed from 39 to 34 um, but the strip's cells and trackers kept it from going lower (at 26 and 32 um the top's global route overflowed), and the top stayed at 60.3% and 113,008 um² of die. The band's empty rows counted against the flat figure as the strip does, 6,800 um² over four copies against the 2,200 um² that the strip saved. The band was therefore taken out, and the partition's core lost the same 16.2 um of height, so its cells stand at the row utilization that the band layout had already routed (the run record on the top outline gives the trials).

=========== ======================== ======================== =================== ================
level       die                      core                     placed              target, goal
=========== ======================== ======================== =================== ================
partition   107.352 x 196.560 um     105.192 x 194.400 um     70.6%               63%, 23,600 um²
top, flat   442.908 x 243.810 um     440.748 x 241.650 um     63.2%               62%, 110,000 um²
=========== ======================== ======================== =================== ================

The partition's die is 21,101 um² and the top's 107,985 um², so both meet their outline goals.

Power grid
----------

Supply bumps sit on a 48 um grid over the whole block, VDD and VSS alternating as a checkerboard. They feed M9 straps (vertical) and M8 straps (horizontal) under every bump column and row. M7 straps cross the whole top and drop onto each partition's M6 straps, which are the partition's supply pins. Inside the partition, M5 straps cross the M6 straps and the macros' M4 supply straps, and M1 and M2 follow the rows. The top's strips use the same M5, M6 and rail structure under M7.

The limit is 3% static drop per rail at 1.25 times the peak workload's power. Drop is linear in current, so at the workload's own power the budget is 2.4%. We share it as 1.8% at the top (from the bumps to the partitions' pins and the top's own cells) and 0.6% inside a partition. The peak workload is all four subchannels streaming a random read and write mix with every queue full and refresh management running.

As a rough figure a partition draws 50 mW with its four macros (3.5 mW each) and the top 30 mW with its two (3 mW each), 230 mW in all. Over a partition's 22,050 um² that is about 2.3 W/mm², which we use for the whole block. At 0.63 V it is 3.65 uA/um², 365 mA for the block, and about 17 mA for each VDD bump, which serves 2 x 48² um². The budgets are 11.3 mV at the top and 3.8 mV in a partition. These figures are plan estimates, replaced by the IR analysis of the first grid.

The kit's extraction settings give resistance only up to M7 (about 0.40 ohm per square for M7, 0.38 for M6 and 0.46 for M5 at their minimum widths). We assume 0.4 ohm per square for M8 and M9. Along a bump column the VDD bumps are 96 um apart, and a point half way between them is 48 um from VDD bumps in all four directions, so M9 and M8 each carry about half the current. A strap set of total width ``W`` fed at both ends of a length ``L``, carrying ``i`` per um, drops ``i R L² / (8 W)`` at its middle. For M9 with ``i`` = 3.65 uA/um² x 48 um / 2 = 88 uA/um, ``L`` = 96 um and 16 um of width per rail, that is 2.5 mV. We use straps of 2.0 um, the widest that the rule deck allows on M8 and M9, in VDD and VSS pairs at a 6 um pitch, which gives each rail eight straps in every 48 um on M9 (vertical) and on M8 (horizontal). The two rails take 67% of each layer, which is acceptable on layers that carry only supply.

.. list-table::
   :header-rows: 1
   :widths: 30 30 18 22

   * - segment
     - straps per rail
     - fed every
     - drop (plan estimate)
   * - M9 and M8 from the bumps
     - 8 x 2.0 um per 48 um
     - 96 um
     - 2.5 mV
   * - M7 onto the partitions
     - 0.544 um at 4.8 um pitch
     - 48 um (M8)
     - 3.7 mV
   * - top strips below M7, vias
     - as in the partition
     -
     - about 1.5 mV
   * - top, total
     -
     -
     - about 7.7 of 11.3 mV
   * - partition M6
     - 0.288 um at 5.4 um pitch
     - 4.8 um (M7)
     - 0.1 mV
   * - partition M5
     - 0.12 um at 5.4 um pitch
     - 5.4 um (M6)
     - 0.3 mV
   * - rails on M1 and M2, stacked vias to M5
     - 0.018 um at 0.54 um pitch
     - 5.4 um (M5)
     - 0.7 mV
   * - M5 to M6 vias
     -
     -
     - about 0.3 mV
   * - partition, total
     -
     -
     - about 1.4 of 3.8 mV

The 5.4 um pitch of the M5 straps matches the supply channels in the tracker macro's M5 blockage, so the top's M5 straps drop through them onto the macro's M4 straps. The partition keeps more than half of its share in reserve, for the current that crowds around the macros, where there are no rails.

Test
----

Full scan uses 17 chains. ``scan_in[15:0]`` and ``scan_out[15:0]`` carry the ``clk`` chains and ``scan_in[16]`` and ``scan_out[16]`` the ``pclk`` chain, so no chain mixes clocks. Each ``clk`` chain enters partition 0 from the west, runs through partitions 1 to 3, and comes back west through the top's own flip-flops. Each partition has a 16-bit scan segment on its west and east edges, declared in its RTL, with a lockup latch at each ``scan_out``, so the hop across a channel tolerates the skew between two partitions' clock trees. Clock gates use the ICG's test enable. The reset synchronizers are the only flip-flops left out of the chains. With about 70,000 ``clk`` flip-flops a chain is about 4,400 long, 44 us per load at 100 MHz (a plan estimate).

Memory BIST covers all 18 macros. It is started by ``CONTROL[0]`` or by the ``mbist_start`` pin, which is synchronized and read as a level, so a start during reset takes effect once the reset ends. A start first quiesces the block: the mesh ports hold ``req_ready`` low, the queues drain, outstanding reads are issued and answered, and the DFI goes idle. Only then does the March test with mask patterns run on every macro at once, so no live data is lost. The result appears in the APB registers and on ``mbist_done`` and ``mbist_fail``, and traffic resumes when the start is released. :doc:`interface` gives the sequence and the algorithm.

Sign-off levels
---------------

========================= ============================================== ============= ==========================
level                     limits                                         cells planned top layers
========================= ============================================== ============= ==========================
``subchannel_scheduler``  ``signoff/subchannel_scheduler.limits.toml``   72,000        M6 signal and supply
``bannerstone_sch``       ``signoff/bannerstone_sch.limits.toml``        35,000        M7 signal, M9 supply
========================= ============================================== ============= ==========================

``QUEUE_DEPTH`` is the sizing parameter, 32 planned and 12 to 40 allowed. The queues move the partition's size more than anything else (12 entries take at least a third off), so it is set after the first synthesis to bring the partition nearest 72,000 cells. The age matrix, the ready bits and the pick all scale with it, and so does the rank cap of three quarters of a queue.
