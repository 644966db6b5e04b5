// Scoreboard of the mesh ports against the reference model and the DRAM models
`timescale 1ns/1ps

package scoreboard_pkg;
  import bench_pkg::*;
  import reference_model_pkg::*;

  typedef struct {
    int           port;
    bit           write;
    logic [39:0]  address;
    logic [31:0]  line;
    logic [7:0]   source;
    logic [11:0]  tag;
    logic [3:0]   qos;
    longint       accept_cycle;
    longint       present_cycle;
    longint       take_cycle;
    longint       column_cycle;
    longint       burst_cycle;
    int           slot;
    int           burst_slot;
    int           epoch;
  } request_record_t;

  // A response (cycle of presentation) or a burst (cycle of its RD, and of its
  // first data beat) waiting for its partner of the same port and slot
  typedef struct {
    int     id;
    longint cycle;
    longint burst_cycle;
    int     subchannel;
  } pairing_t;

  class scoreboard;
    reference_model  reference;
    request_record_t records [$];
    int              outstanding [2][logic [19:0]];
    pairing_t        bursts [2][256][$];
    pairing_t        responses [2][256][$];
    int              bursts_seen [2][256];
    longint          last_burst_cycle [2][256];
    int              responses_taken [2][256];
    int              outstanding_reads [2];
    int              epoch;
    longint          epoch_start;
    int              accepted_reads;
    int              accepted_writes;
    int              responses_checked;
    int              reads_checked;

    function new();
      reference = new();
      epoch = 0;
      epoch_start = 0;
      accepted_reads = 0;
      accepted_writes = 0;
      responses_checked = 0;
      reads_checked = 0;
      clear_ports();
    endfunction

    function void clear_ports();
      for (int port = 0; port < 2; port++) begin
        outstanding[port].delete();
        outstanding_reads[port] = 0;
        for (int slot = 0; slot < 256; slot++) begin
          bursts[port][slot].delete();
          responses[port][slot].delete();
          bursts_seen[port][slot] = 0;
          last_burst_cycle[port][slot] = -1;
          responses_taken[port][slot] = 0;
        end
      end
    endfunction

    function int pending_count();
      return outstanding[0].size() + outstanding[1].size();
    endfunction

    // A transfer on a request channel
    function int accept(int port, logic write, logic [39:0] address, logic [7:0] source, logic [11:0] tag,
                        logic [3:0] qos, logic [511:0] data, logic [63:0] strobe, longint cycle);
      request_record_t record;
      int id;
      logic [19:0] key;
      key = {source, tag};
      id = records.size();
      record.port = port;
      record.write = write;
      record.address = address;
      record.line = address_line(address);
      record.source = source;
      record.tag = tag;
      record.qos = qos;
      record.accept_cycle = cycle;
      record.present_cycle = -1;
      record.take_cycle = -1;
      record.column_cycle = -1;
      record.burst_cycle = -1;
      record.slot = -1;
      record.burst_slot = -1;
      record.epoch = epoch;
      records.push_back(record);
      if (outstanding[port].exists(key))
        fail($sformatf("port %0d: source %h tag %h reused while outstanding", port, source, tag));
      outstanding[port][key] = id;
      if (write) begin
        accepted_writes++;
      end else begin
        accepted_reads++;
        outstanding_reads[port]++;
        if (outstanding_reads[port] > 256)
          fail($sformatf("port %0d accepted a read with all 256 tracker slots in use (cycle %0d)", port, cycle));
      end
      reference.accept(id, port, write, record.line, data, strobe);
      return id;
    endfunction

    // The first cycle of a response on a response channel
    function void present(int port, logic write, logic [7:0] source, logic [11:0] tag, logic [7:0] slot,
                          longint cycle);
      logic [19:0] key;
      int id;
      key = {source, tag};
      if (!outstanding[port].exists(key)) begin
        fail($sformatf("port %0d cycle %0d: response (write %0d, source %h, tag %h) to no outstanding request",
                       port, cycle, write, source, tag));
        return;
      end
      id = outstanding[port][key];
      if (records[id].present_cycle >= 0) begin
        fail($sformatf("port %0d cycle %0d: second response to source %h tag %h", port, cycle, source, tag));
        return;
      end
      records[id].present_cycle = cycle;
      if (write !== records[id].write)
        fail($sformatf("port %0d cycle %0d: response for source %h tag %h has rsp_write %0d for a %s", port,
                       cycle, source, tag, write, records[id].write ? "write" : "read"));
      if (records[id].write) begin
        if (slot !== 0)
          fail($sformatf("port %0d cycle %0d: write acknowledgement with rsp_slot %0d", port, cycle, slot));
      end else begin
        pairing_t entry;
        records[id].slot = int'(slot);
        entry.id = id;
        entry.cycle = cycle;
        entry.burst_cycle = -1;
        entry.subchannel = -1;
        responses[port][slot].push_back(entry);
        pair(port, int'(slot));
      end
      reference.presented(id);
      responses_checked++;
    endfunction

    // The response was taken (rsp_valid and rsp_ready)
    function void take(int port, logic [7:0] source, logic [11:0] tag, longint cycle);
      logic [19:0] key;
      int id;
      key = {source, tag};
      if (!outstanding[port].exists(key))
        return;
      id = outstanding[port][key];
      records[id].take_cycle = cycle;
      outstanding[port].delete(key);
      if (!records[id].write) begin
        outstanding_reads[port]--;
        if (records[id].slot >= 0)
          responses_taken[port][records[id].slot]++;
      end
    endfunction

    // A read burst from a DRAM model
    function void read_burst(read_event_t burst);
      logic [31:0] line;
      int port;
      int slot;
      int result;
      int id;
      pairing_t entry;
      if (burst.command_cycle < epoch_start)
        return;
      line = location_line(burst.subchannel, burst.location);
      port = int'(burst.handle[8]);
      slot = int'(burst.handle[7:0]);
      result = reference.observe_read(line, port, burst.data, burst.written);
      if (result == -1) begin
        fail($sformatf("subchannel %0d: RD at cycle %0d to line %h (handle %h): %s", burst.subchannel,
                       burst.command_cycle, line, burst.handle, reference.last_problem));
        return;
      end
      id = result >= 0 ? result : -2 - result;
      if (result < 0)
        fail($sformatf("subchannel %0d: RD at cycle %0d to line %h for port %0d request %0d (tag %h): %s",
                       burst.subchannel, burst.command_cycle, line, port, id, records[id].tag,
                       reference.last_problem));
      records[id].column_cycle = burst.command_cycle;
      records[id].burst_cycle = burst.burst_cycle;
      records[id].burst_slot = slot;
      reads_checked++;
      bursts_seen[port][slot]++;
      // Two bursts of one handle in a cycle, on two subchannels, have no order
      if (burst.burst_cycle == last_burst_cycle[port][slot])
        fail($sformatf("port %0d slot %0d: two bursts in cycle %0d, on subchannel %0d and another", port, slot,
                       burst.burst_cycle, burst.subchannel));
      last_burst_cycle[port][slot] = burst.burst_cycle;
      if (bursts_seen[port][slot] > responses_taken[port][slot] + 1)
        fail($sformatf("port %0d slot %0d carries a second read before the first response was taken (cycle %0d)",
                       port, slot, burst.burst_cycle));
      entry.id = id;
      entry.cycle = burst.command_cycle;
      entry.burst_cycle = burst.burst_cycle;
      entry.subchannel = burst.subchannel;
      bursts[port][slot].push_back(entry);
      pair(port, slot);
    endfunction

    // The read data path: bursts, in the order of their data, join the responses
    // of their port and slot in the order of presentation, and each requester gets
    // the data of the burst that it is joined to
    function void pair(int port, int slot);
      pairing_t burst;
      pairing_t response;
      while (bursts[port][slot].size() > 0 && responses[port][slot].size() > 0) begin
        burst = bursts[port][slot].pop_front();
        response = responses[port][slot].pop_front();
        if (burst.id != response.id)
          fail({$sformatf("port %0d slot %0d: the burst at cycle %0d (RD at cycle %0d on subchannel %0d, tag %h) ",
                          port, slot, burst.burst_cycle, burst.cycle, burst.subchannel, records[burst.id].tag),
                $sformatf("joins the response at cycle %0d to tag %h, whose requester gets line %h for its line %h",
                          response.cycle, records[response.id].tag, records[burst.id].line,
                          records[response.id].line)});
        else if (response.cycle < burst.cycle)
          fail($sformatf("port %0d tag %h: read response at cycle %0d before its RD at cycle %0d",
                         port, records[response.id].tag, response.cycle, burst.cycle));
      end
    endfunction

    // A WR at the DFI port must belong to a write that was accepted
    function void write_command(int subchannel, location_t location, longint cycle);
      logic [31:0] line;
      if (cycle < epoch_start)
        return;
      line = location_line(subchannel, location);
      if (!reference.line_has_write(line))
        fail($sformatf("subchannel %0d cycle %0d: WR to line %h, which no accepted write addresses",
                       subchannel, cycle, line));
    endfunction

    // A reset of clk took hold: every request is lost
    function void reset_asserted(longint cycle);
      epoch++;
      epoch_start = cycle + 2;
      clear_ports();
      reference.reset_epoch();
    endfunction

    function bit all_paired();
      for (int port = 0; port < 2; port++)
        for (int slot = 0; slot < 256; slot++)
          if (bursts[port][slot].size() > 0 || responses[port][slot].size() > 0)
            return 0;
      return 1;
    endfunction

    function void report_unpaired();
      for (int port = 0; port < 2; port++)
        for (int slot = 0; slot < 256; slot++) begin
          if (bursts[port][slot].size() > 0)
            fail($sformatf("port %0d slot %0d: read burst (tag %h) never got its response", port, slot,
                           records[bursts[port][slot][0].id].tag));
          if (responses[port][slot].size() > 0)
            fail($sformatf("port %0d slot %0d: read response (tag %h) had no burst with its handle", port, slot,
                           records[responses[port][slot][0].id].tag));
        end
      foreach (outstanding[port]) begin
        int id;
        logic [19:0] key;
        if (outstanding[port].first(key))
          do begin
            id = outstanding[port][key];
            fail($sformatf("port %0d: %s accepted at cycle %0d (tag %h, line %h) never answered", port,
                           records[id].write ? "write" : "read", records[id].accept_cycle, records[id].tag,
                           records[id].line));
          end while (outstanding[port].next(key));
      end
    endfunction
  endclass

endpackage
