Design review
=============

The architecture of Bannerstone-SCH was reviewed before design work in independent readings that were given only the requirements and the architecture description. Each reading worked concrete cases through it step by step (area and pin counts against the floorplan, timing budgets across boundaries and corners, the clock and power plans, and the design's own hazards), recomputed its budgets, and reported only faults that it could show with a failing case. The first review was split into three readings, one for ordinary operation, one for limits, errors and mode changes, and one for the budgets. It gave cases 1 to 11. A second review of the same kind, on the fixed architecture, gave cases 12 to 17. Cases 18 and 19 were found later, by the pick pipeline model and by the testbench's workload run. Every fix below is part of the :doc:`specification` and :doc:`interface`. Case 19 is still open.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 31 22

   * - item
     - failing case
     - severity
     - fix
     - covered by
   * - 1
     - A write to line A is acknowledged and waits below the drain watermark. The same source then reads A, the read is the oldest ready column command, and it returns the old data. A write that overtakes an earlier read fails the same way.
     - serious
     - Line compare at enqueue. A read waits for a queued write's column command, and that write may issue outside a batch. A write waits for an earlier read. A write merges into a queued line only if no younger read to it waits.
     - ``ordering``, message model
   * - 2
     - On an idle partition after reset the root clock gate is closed, so an APB write of a timing register is lost or hangs, and flip-flops behind the gate never see their synchronous reset.
     - serious
     - The register-bus slave runs on the free clock and a pending access opens the gate. The gate is held open during reset and 16 cycles after it, and the minimum reset length covers that.
     - ``registers``, ``reset_each``, ``reset_min``
   * - 3
     - With random rows every access needs PRE, ACT and CAS. At one command a cycle that caps column use at 67%, below the 80% limit.
     - serious
     - A column command carries auto-precharge when no other queued entry hits its row. The sustained workload is defined as line streams with a random read or write choice.
     - ``workload`` (``FIGURE column_slot_pct``)
   * - 4
     - Hits to row R keep bank B busy and restart its RD-to-PRE count, so a miss to row S waits until a refresh closes the bank, about 4,100 cycles.
     - serious
     - While an entry is urgent, younger non-urgent entries may not issue a column command to its bank, and only hits that the batching mode can issue hold off a PRE (extended by case 16).
     - ``starvation``
   * - 5
     - During a 310-cycle all-bank refresh of one rank the other rank's entries drain, the queue fills with the refreshing rank, credits run out and both in-order ports stop. About 17% of column slots are lost per refresh.
     - serious
     - Same-bank refresh while the rank has traffic and all-bank refresh only when it is idle. The router caps each rank at three quarters of a queue.
     - ``refresh``, ``workload``
   * - 6
     - A BIST start while writes are queued and reads are outstanding writes March patterns over the write buffer and the trackers. Responses go to the wrong sources and DRAM receives pattern data.
     - serious
     - A start first quiesces the block (ready low, queues drained, reads answered, DFI idle). The pin is read as a level, so a start during reset acts after it.
     - ``bist``, ``bist_fault``
   * - 7
     - ``rst_n`` falls 200 ps before an edge. The registered ``req_ready`` still reads 1, the master retires a read and no response ever follows.
     - moderate
     - The ready outputs are also gated by the reset synchronizer's output, with a written timing exception.
     - ``reset_mesh``, ``reset_each``
   * - 8
     - A 222 um core under 210 um partitions leaves 12 um for 20 um of north and south strips.
     - serious
     - The outline is recomputed at about 450 x 245 um, the flat utilization is counted by the project's script, and the outline is fixed at RTL freeze.
     - floorplan check, utilization script
   * - 9
     - About 800 east-west wires cross the middle of the north strip, but a 17 um strip has fewer than 620 M4 and M6 tracks in all.
     - serious
     - A north strip of about 30 um, confirmed by the first global route. Its cost in flat utilization is case 17.
     - global-route congestion map
   * - 10
     - Bank select, age pick, bank decode and counter next state in one cycle come to about 34 levels and miss the 760 ps budget by 140 to 180 ps at SS on LVT.
     - serious
     - Registered per-entry ready bits, masked in the loop against the last two picks. Bank select and counter update leave the loop, which keeps about 20 levels.
     - pick pipeline model, placed timing, ``workload`` (DRAM timing checker)
   * - 11
     - A 16.7 x 42 um tracker macro with a 2 um halo needs 20.7 um of height when turned, and the strip was 17 um.
     - serious
     - The generator gives a footprint of about 42 x 17 um with the pins on its south edge, placed in the 30 um strip.
     - floorplan check
   * - 12
     - A request enqueued in the cycle in which its matching write is picked merges into a line that is being streamed out, or a read waits for a column command that has already issued and never comes.
     - serious
     - A write may merge until the cycle in which its match is picked, because its beats reach the buffer before the burst reads the line (``WL`` at least 4); a read matching a write picked in its own cycle is released by that pick. The pick pipeline model checks the stricter form, in which such a write takes its own entry.
     - ``ordering``, pick pipeline model
   * - 13
     - After a reset of ``clk`` alone the DRAM still has open rows and may be refreshing, so the first ACT can hit an open bank.
     - serious
     - After reset each subchannel waits ``T_RFC + T_WRPRE``, issues PREab to both ranks, waits ``T_RP`` and only then reports ready. The mesh ports open when all four are ready. The testbench's DRAM model keeps its state through ``rst_n``.
     - ``reset_each``, ``reset_min``
   * - 14
     - Read data returning from the DRAM cannot be matched to its port and tag.
     - serious
     - Each DFI port drives ``dfiN_rddata_handle`` (port and tracker slot) with ``rddata_en``, and the mesh response carries ``rsp_slot``. A slot is freed 32 cycles after its response has been taken, when its burst has always been on the DFI port, so pairing in order for each port and slot holds with a different ``RL`` on each subchannel. :doc:`interface` specifies the pairing.
     - ``workload``, ``ordering``
   * - 15
     - With a random read and write mix, runs of writes stall the port's beat bus, and mesh ingress caps the column slots at 80%.
     - serious
     - A four-line write queue per port ahead of the beat bus. Reads may overtake it unless their line matches.
     - ``workload`` (``FIGURE column_slot_pct``)
   * - 16
     - Younger urgent row hits still starve an older urgent miss to the same bank.
     - serious
     - While an entry is urgent, every younger entry, urgent or not, is barred from a column command to its bank, also while the urgent entry waits for an older entry of its line. An urgent request makes the older entries of its line urgent, so they stay ahead of it. Urgent entries keep their order of arrival, so an entry that becomes urgent by age also bars the younger ones that were urgent on arrival. An urgent write may issue outside a drain.
     - ``starvation``
   * - 17
     - The flat top utilization of 62% cannot be reached with a 30 um north strip. The four partitions with only a 32 um strip over them already come to 61.4%.
     - serious
     - A band of M4 and M6 over the partitions' north edge, built into the partition, narrowed the strip only to 34 um and left the top at 60.3%, because its empty rows cost the partitions more than the strip saved. The band was taken out, the partition's core was cut by the band's 16.2 um of height, and the 39 um strip carries the buses alone: the top places at 63.2% flat in a 107,985 um² die.
     - utilization script, floorplan check, global-route congestion map
   * - 18
     - Found by the pick pipeline model: during a write drain every read is held, including a read that a queued write waits for, so nothing can issue again.
     - serious
     - A read that a later request to its line waits for may issue in either batching mode.
     - pick pipeline model, ``ordering``
   * - 19
     - Found by the workload run: with 16 entries per queue the next hit to a bank is not yet queued when its column command issues, so the page policy closes every row and each access pays an ACT. The command bus then saturates at 55% of column slots against the 80% limit.
     - serious, open
     - Close on conflict (auto-precharge only when another queued entry needs the bank on another row) is being tried; refresh must then precharge the rows left open.
     - ``workload`` (``FIGURE column_slot_pct``)

The first review also checked these and found them to hold: the 7-cycle path from request to activate and the wake-up of the root gate, the write buffer's 64 lines against 40 write entries plus the lines that wait out the write latency, the tracker word (58 of 64 bits), the port rates at a balanced mix, the port budgets from register to pin, the split of the IR-drop limit, the partition's area, and the pin pitch on every edge. Idle power was estimated at 20 to 28 mW against a budget of about 25 mW. That is too close to call, so it is measured from the first power run on.
