// Outstanding reads of one mesh port.
// Each read holds one of 256 slots from its acceptance until the response merge
// releases it, 32 cycles after its response is taken, and the slot's word in the
// tracker macro keeps its source, tag, line and QoS. The macro does one access a cycle, either the write of a new slot or the
// lookup of a read that was issued. A slot is written in the cycle after its
// grant, ahead of any lookup, and a lookup that had to wait keeps the router
// from granting a read in the next cycle.
module read_tracker (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        alloc_grant,
  input  logic [31:0] alloc_line,
  input  logic [7:0]  alloc_source,
  input  logic [11:0] alloc_tag,
  input  logic [3:0]  alloc_qos,
  output logic        alloc_ready,
  output logic [7:0]  alloc_slot,
  output logic [8:0]  outstanding,

  input  logic        lookup_request,
  input  logic [7:0]  lookup_slot,
  output logic        macro_busy,
  output logic        lookup_data_valid,
  output logic [7:0]  lookup_source,
  output logic [11:0] lookup_tag,

  input  logic        free_valid,
  input  logic [7:0]  free_slot,

  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data,
  output logic [63:0] macro_rd_data
);

  logic [255:0] free_map;
  logic         lookup_starved;
  logic         lookup_grant;

  // Slots taken from the free map ahead of need
  // Two free slots wait in a small queue, refilled from the free map by a
  // search whose load depends only on registered state. The router's grant
  // only pops the queue, and it is registered before it does: the pointer and
  // the counts take each grant a cycle late, and the slot offered now is
  // corrected for the grant of the last cycle. That keeps the grant, which
  // comes from the middle of the north strip, off this unit's logic.
  logic [1:0][7:0] spare_slot;
  logic            spare_read_pointer;
  logic            spare_write_pointer;
  logic [1:0]      spare_count;
  logic            spare_refill;
  logic            alloc_taken;
  logic            candidate_valid;
  logic [7:0]      candidate_slot;
  logic [8:0]      outstanding_before;

  assign candidate_valid = (spare_count != 2'd0) & ~((spare_count == 2'd1) & alloc_taken);
  assign candidate_slot = spare_slot[spare_read_pointer ^ alloc_taken];
  assign outstanding = outstanding_before + 9'(alloc_taken);

  // Macro access
  // The offered slot and the head's fields are registered every cycle, and
  // the registered grant writes them in the next one, so the macro's pins are
  // driven from flip-flops.
  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wr_data;
  logic [7:0]  write_slot;
  logic [55:0] write_fields;

  always_ff @(posedge clk) begin
    write_slot <= candidate_slot;
    write_fields <= {alloc_qos, alloc_line, alloc_tag, alloc_source};
  end

  assign macro_busy = alloc_taken;
  assign lookup_grant = lookup_request & ~alloc_taken;
  assign alloc_ready = candidate_valid & ~lookup_starved;
  assign alloc_slot = candidate_slot;

  assign ram_ce = alloc_taken | lookup_request;
  assign ram_we = alloc_taken;
  assign ram_addr = alloc_taken ? write_slot : lookup_slot;
  assign ram_wr_data = {8'd0, write_fields};

  tracker_ram u_ram (
    .clk          (clk),
    .ce           (ram_ce),
    .we           (ram_we),
    .addr         (ram_addr),
    .wr_data      (ram_wr_data),
    .rd_data      (macro_rd_data),
    .bist_active  (bist_active),
    .bist_ce      (bist_ce),
    .bist_we      (bist_we),
    .bist_addr    (bist_addr),
    .bist_wr_data (bist_wr_data)
  );

  assign lookup_source = macro_rd_data[7:0];
  assign lookup_tag = macro_rd_data[19:8];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lookup_starved <= 1'b0;
      lookup_data_valid <= 1'b0;
    end else begin
      lookup_starved <= lookup_request & alloc_taken;
      lookup_data_valid <= lookup_grant;
    end
  end

  // Free slots
  logic [255:0] free_bits;
  logic         search_found;
  logic [7:0]   search_slot;
  logic [255:0] search_bit;

  assign free_bits = 256'(free_valid) << free_slot;

  // A full queue refills in the cycle where it gives up a slot, so that reads
  // granted back to back find a slot every cycle.
  assign spare_refill = ((spare_count != 2'd2) | alloc_taken) & search_found;

  find_first_set u_search (
    .map       (free_map),
    .found     (search_found),
    .index     (search_slot),
    .first_bit (search_bit)
  );

  always_ff @(posedge clk) begin
    if (spare_refill) begin
      spare_slot[spare_write_pointer] <= search_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_map <= '1;
      spare_read_pointer <= 1'b0;
      spare_write_pointer <= 1'b0;
      spare_count <= '0;
      alloc_taken <= 1'b0;
      outstanding_before <= '0;
    end else begin
      if (spare_refill) begin
        free_map <= (free_map & ~search_bit) | free_bits;
        spare_write_pointer <= ~spare_write_pointer;
      end else begin
        free_map <= free_map | free_bits;
      end
      alloc_taken <= alloc_grant;
      spare_read_pointer <= spare_read_pointer ^ alloc_taken;
      spare_count <= spare_count + 2'(spare_refill) - 2'(alloc_taken);
      outstanding_before <= outstanding - 9'(free_valid);
    end
  end

`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because the registers power up in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) alloc_grant |-> alloc_ready);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) free_valid |-> !free_map[free_slot]);
`endif

endmodule
