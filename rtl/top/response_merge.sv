// Response channel of one mesh port.
// The four subchannels report reads whose column command was picked, up to four
// in a cycle, and each report sets the slot's bit in an issued map. The lowest
// bit is looked up in the tracker, and the source and tag read back join the
// write acknowledgements from the router in front of the response register.
module response_merge #(
  parameter logic PORT = 1'b0
) (
  input  logic            clk,
  input  logic            rst_n,

  input  logic [3:0]      issue_valid,
  input  logic [3:0]      issue_port,
  input  logic [3:0][7:0] issue_slot,

  output logic            lookup_request,
  output logic [7:0]      lookup_slot,
  input  logic            macro_busy,
  input  logic            lookup_data_valid,
  input  logic [7:0]      lookup_source,
  input  logic [11:0]     lookup_tag,

  input  logic            ack_valid,
  input  logic [7:0]      ack_source,
  input  logic [11:0]     ack_tag,
  output logic            ack_room,

  output logic            free_valid,
  output logic [7:0]      free_slot,

  output logic            rsp_valid,
  input  logic            rsp_ready,
  output logic            rsp_write,
  output logic [7:0]      rsp_source,
  output logic [11:0]     rsp_tag,
  output logic [7:0]      rsp_slot,

  output logic            empty
);

  localparam int FIFO_DEPTH = 4;

  typedef struct packed {
    logic [7:0]  source;
    logic [11:0] tag;
    logic [7:0]  slot;
  } read_response_t;

  typedef struct packed {
    logic [7:0]  source;
    logic [11:0] tag;
  } write_ack_t;

  // Issued map
  logic [255:0] issued_map;
  logic [255:0] report_bits;
  logic [255:0] pick_first_bit;
  logic         pick_found;
  logic [7:0]   pick_index;
  logic         pick_valid;
  logic [7:0]   pick_slot;
  logic         pick_load;
  logic         lookup_grant;

  always_comb begin
    report_bits = '0;
    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      if (issue_valid[subchannel] && issue_port[subchannel] == PORT) begin
        report_bits[issue_slot[subchannel]] = 1'b1;
      end
    end
  end

  find_first_set u_pick (
    .map       (issued_map),
    .found     (pick_found),
    .index     (pick_index),
    .first_bit (pick_first_bit)
  );

  assign pick_load = ~pick_valid | lookup_grant;

  // The tracker grants a lookup whenever its macro is not writing a new slot,
  // which is formed here as well, so the grant does not travel to the tracker
  // and back.
  assign lookup_grant = lookup_request & ~macro_busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_map <= '0;
      pick_valid <= 1'b0;
      pick_slot <= '0;
    end else begin
      if (pick_load) begin
        issued_map <= (issued_map & ~pick_first_bit) | report_bits;
        pick_valid <= pick_found;
        pick_slot <= pick_index;
      end else begin
        issued_map <= issued_map | report_bits;
      end
    end
  end

  // Tracker lookup
  logic                  read_room;
  logic [7:0]            lookup_slot_held;
  read_response_t        read_fifo [FIFO_DEPTH];
  logic [1:0]            read_head;
  logic [1:0]            read_tail;
  logic [2:0]            read_count;
  logic [2:0]            read_count_next;
  logic                  read_available;
  logic                  read_pop;

  // A lookup granted in the last cycle is still on its way into the FIFO
  assign read_room = (read_count + 3'(lookup_data_valid)) < 3'(FIFO_DEPTH);
  assign lookup_request = pick_valid & read_room;
  assign lookup_slot = pick_slot;

  always_ff @(posedge clk) begin
    if (lookup_grant) begin
      lookup_slot_held <= pick_slot;
    end
  end

  always_ff @(posedge clk) begin
    if (lookup_data_valid) begin
      read_fifo[read_tail].source <= lookup_source;
      read_fifo[read_tail].tag <= lookup_tag;
      read_fifo[read_tail].slot <= lookup_slot_held;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_head <= '0;
      read_tail <= '0;
      read_count <= '0;
      read_available <= 1'b0;
    end else begin
      if (lookup_data_valid) begin
        read_tail <= read_tail + 2'd1;
      end
      if (read_pop) begin
        read_head <= read_head + 2'd1;
      end
      read_count <= read_count_next;
      read_available <= read_count_next != 3'd0;
    end
  end

  // Write acknowledgements
  write_ack_t ack_fifo [FIFO_DEPTH];
  logic [1:0] ack_head;
  logic [1:0] ack_tail;
  logic [2:0] ack_count;
  logic [2:0] ack_count_next;
  logic       ack_available;
  logic       ack_pop;

  // The router grants a write only with room for its acknowledgement, and the
  // one that it granted in the last cycle arrives now
  assign ack_room = (ack_count + 3'(ack_valid)) < 3'(FIFO_DEPTH);

  always_ff @(posedge clk) begin
    if (ack_valid) begin
      ack_fifo[ack_tail].source <= ack_source;
      ack_fifo[ack_tail].tag <= ack_tag;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ack_head <= '0;
      ack_tail <= '0;
      ack_count <= '0;
      ack_available <= 1'b0;
    end else begin
      if (ack_valid) begin
        ack_tail <= ack_tail + 2'd1;
      end
      if (ack_pop) begin
        ack_head <= ack_head + 2'd1;
      end
      ack_count <= ack_count_next;
      ack_available <= ack_count_next != 3'd0;
    end
  end

  // Output stage
  // The FIFOs feed a two-entry output stage, and only the stage sees
  // rsp_ready. A response is popped whenever the stage holds at most one, so
  // the pops follow registered state, and rsp_ready only selects the next
  // value of the response register, which must move on in the cycle of the
  // transfer.
  typedef struct packed {
    logic        write;
    logic [7:0]  source;
    logic [11:0] tag;
    logic [7:0]  slot;
  } response_t;

  logic           choose_read;
  logic           prefer_read;
  logic           stage_room;
  logic           advance;
  read_response_t read_oldest;
  write_ack_t     ack_oldest;
  response_t      incoming;
  logic           incoming_valid;
  response_t      spare;
  logic           spare_valid;
  response_t      next_response;

  // Each FIFO keeps a registered flag of its count being nonzero, so the
  // choice between them starts from flip-flops.
  assign read_count_next = read_count + 3'(lookup_data_valid) - 3'(read_pop);
  assign ack_count_next = ack_count + 3'(ack_valid) - 3'(ack_pop);
  assign choose_read = read_available & (~ack_available | prefer_read);
  assign stage_room = ~spare_valid;
  assign incoming_valid = stage_room & (read_available | ack_available);
  assign read_pop = stage_room & choose_read;
  assign ack_pop = stage_room & ack_available & ~choose_read;
  assign read_oldest = read_fifo[read_head];
  assign ack_oldest = ack_fifo[ack_head];

  assign incoming.write = ~choose_read;
  assign incoming.source = choose_read ? read_oldest.source : ack_oldest.source;
  assign incoming.tag = choose_read ? read_oldest.tag : ack_oldest.tag;
  assign incoming.slot = choose_read ? read_oldest.slot : 8'd0;
  assign next_response = spare_valid ? spare : incoming;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      prefer_read <= 1'b0;
    end else if (stage_room && read_available && ack_available) begin
      prefer_read <= ~choose_read;
    end
  end

  // The spare takes the incoming response whenever it is free, and only
  // counts as held when the response register stays.
  always_ff @(posedge clk) begin
    if (stage_room) begin
      spare <= incoming;
    end
  end

  assign advance = ~rsp_valid | rsp_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
      spare_valid <= 1'b0;
      rsp_write <= 1'b0;
      rsp_source <= '0;
      rsp_tag <= '0;
      rsp_slot <= '0;
    end else if (advance) begin
      rsp_valid <= spare_valid | incoming_valid;
      spare_valid <= 1'b0;
      rsp_write <= next_response.write;
      rsp_source <= next_response.source;
      rsp_tag <= next_response.tag;
      rsp_slot <= next_response.slot;
    end else begin
      spare_valid <= spare_valid | incoming_valid;
    end
  end

  // Slot release
  // The handshake is sampled raw, and the slot is released RELEASE_DELAY cycles
  // after its response was taken. The read's burst is on the DFI port RL and
  // RL + 1 cycles after its RD, at most 32 with RL at most 31, and the response
  // is taken 5 cycles after the RD at the earliest, so the burst has always left
  // by then.
  // A read of a subchannel with a shorter RL that takes the slot next therefore
  // has its burst behind this one's.
  localparam int RELEASE_DELAY = 32;

  logic                     ready_sampled;
  logic                     read_presented;
  logic [7:0]               slot_presented;
  logic [RELEASE_DELAY-2:0] release_valid;
  logic [7:0]               release_slot [RELEASE_DELAY-1];

  always_ff @(posedge clk) begin
    ready_sampled <= rsp_ready;
    slot_presented <= rsp_slot;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_presented <= 1'b0;
      release_valid <= '0;
    end else begin
      read_presented <= rsp_valid & ~rsp_write;
      release_valid <= {release_valid[RELEASE_DELAY-3:0], ready_sampled & read_presented};
    end
  end

  always_ff @(posedge clk) begin
    release_slot[0] <= slot_presented;
    for (int stage = 1; stage < RELEASE_DELAY - 1; stage++) begin
      release_slot[stage] <= release_slot[stage - 1];
    end
  end

  assign free_valid = release_valid[RELEASE_DELAY-2];
  assign free_slot = release_slot[RELEASE_DELAY-2];

  assign empty = ~rsp_valid & ~spare_valid & ~read_available & ~ack_available & ~ack_valid & ~pick_valid & ~pick_found & ~lookup_data_valid
               & ~read_presented & (release_valid == '0);

`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because the registers power up in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (issued_map & report_bits) == '0);
`endif

endmodule
