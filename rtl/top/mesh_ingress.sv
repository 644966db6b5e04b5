// Request side of one mesh port.
// Every pin is captured in the port register without any gating, and the oldest
// request is served from a two-entry skid buffer behind it, so req_ready can come
// from a register. Reads go to the router from the head of the buffer, and writes
// pass through a queue of four lines that feeds the port's 256-bit beat bus, with
// a bypass that sends the first beat at once while the queue is empty.
module mesh_ingress (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,

  input  logic         req_valid,
  input  logic         req_write,
  input  logic [31:0]  req_line,
  input  logic [7:0]   req_source,
  input  logic [11:0]  req_tag,
  input  logic [3:0]   req_qos,
  input  logic [511:0] req_wdata,
  input  logic [63:0]  req_wstrb,
  output logic         ready_reg,
  input  logic         ready_pin,

  input  logic         accept_enable,
  input  logic [8:0]   tracker_outstanding,

  output logic         read_valid,
  output logic [31:0]  read_line,
  output logic [3:0]   read_qos,
  input  logic         read_grant,

  output logic [31:0]  alloc_line,
  output logic [7:0]   alloc_source,
  output logic [11:0]  alloc_tag,
  output logic [3:0]   alloc_qos,

  output logic         write_valid,
  output logic [31:0]  write_line,
  output logic [7:0]   write_source,
  output logic [11:0]  write_tag,
  output logic [3:0]   write_qos,
  input  logic         write_grant,

  output logic [255:0] beat_data,
  output logic [31:0]  beat_strobe,

  output logic         accepted_read,
  output logic         accepted_write,
  output logic         empty
);

  typedef struct packed {
    logic         write;
    logic [31:0]  line;
    logic [7:0]   source;
    logic [11:0]  tag;
    logic [3:0]   qos;
  } header_t;

  typedef struct packed {
    logic [31:0]  line;
    logic [7:0]   source;
    logic [11:0]  tag;
    logic [3:0]   qos;
  } write_header_t;

  // A queued write no longer needs its write bit
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic write_header_t fields_of(header_t header);
    return write_header_t'(header[$bits(write_header_t)-1:0]);
  endfunction
  /* verilator lint_on UNUSEDSIGNAL */

  // One half of a line, as it goes out on the beat bus
  typedef struct packed {
    logic [255:0] data;
    logic [31:0]  strobe;
  } beat_t;

  localparam int QUEUE_LINES = 4;

  // Port register
  header_t     port_header;
  beat_t [1:0] port_beat;
  logic        port_sampled_valid;
  logic        port_ready_sent;
  logic        port_valid;

  always_ff @(posedge clk) begin
    port_sampled_valid <= req_valid;
    port_header.write <= req_write;
    port_header.line <= req_line;
    port_header.source <= req_source;
    port_header.tag <= req_tag;
    port_header.qos <= req_qos;
    port_beat[0].data <= req_wdata[255:0];
    port_beat[0].strobe <= req_wstrb[31:0];
    port_beat[1].data <= req_wdata[511:256];
    port_beat[1].strobe <= req_wstrb[63:32];
  end

  // req_ready is sampled as the pin shows it, after the reset gating, so no
  // request is seen at the edge where a reset takes hold
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_ready_sent <= 1'b0;
    end else begin
      port_ready_sent <= ready_pin;
    end
  end

  assign port_valid = port_sampled_valid & port_ready_sent;
  assign accepted_read = port_valid & ~port_header.write;
  assign accepted_write = port_valid & port_header.write;

  // Skid buffer
  // An entry is loaded whenever the port register holds a request and the
  // buffer has room, and the count only moves when the request stays behind.
  // That keeps the late router grant off the clock gate enables.
  header_t     skid_header [2];
  beat_t [1:0] skid_beat [2];
  logic [1:0]  skid_load;
  logic [1:0]  skid_clk;
  logic [1:0]  skid_entry_valid;
  logic [1:0]  skid_read;
  logic        skid_read_pointer;
  logic        skid_write_pointer;
  logic [1:0]  skid_count;
  logic [1:0]  skid_count_next;
  logic        skid_empty;
  logic        skid_full;
  logic        skid_push;
  logic        skid_pop;

  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'd2;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    header_t     stored_header;
    beat_t [1:0] stored_beat;

    assign skid_load[entry] = port_valid & ~skid_full & (skid_write_pointer == 1'(entry));
    assign skid_entry_valid[entry] = skid_full | (~skid_empty & (skid_read_pointer == 1'(entry)));
    assign skid_read[entry] = skid_entry_valid[entry] & ~stored_header.write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      stored_header <= port_header;
      stored_beat <= port_beat;
    end

    assign skid_header[entry] = stored_header;
    assign skid_beat[entry] = stored_beat;
  end

  // Head of the port
  // The head is picked by one-hot selects that are registered with the
  // pointers, which gives a single AND-OR level on the router's path. The
  // tracker's copy of the fields and each half of the line have their own
  // copy of the selects, so the copy on the router's path drives only the
  // header's bits.
  header_t         head;
  write_header_t   alloc_fields;
  beat_t [1:0]     head_beat;
  logic            head_valid;
  logic            read_pending;
  logic            head_leaves;
  logic            head_from_port;
  logic [1:0]      head_from_skid;
  logic            alloc_from_port;
  logic [1:0]      alloc_from_skid;
  logic [1:0]      beat_from_port;
  logic [1:0][1:0] beat_from_skid;

  assign head = header_t'(({$bits(header_t){head_from_port}} & port_header) | ({$bits(header_t){head_from_skid[0]}} & skid_header[0]) | ({$bits(header_t){head_from_skid[1]}} & skid_header[1]));
  assign head_valid = ~head_from_port | port_valid;
  assign read_pending = head_valid & ~head.write;

  assign alloc_fields = write_header_t'(({$bits(write_header_t){alloc_from_port}} & fields_of(port_header)) | ({$bits(write_header_t){alloc_from_skid[0]}} & fields_of(skid_header[0])) | ({$bits(write_header_t){alloc_from_skid[1]}} & fields_of(skid_header[1])));
  assign alloc_line = alloc_fields.line;
  assign alloc_source = alloc_fields.source;
  assign alloc_tag = alloc_fields.tag;
  assign alloc_qos = alloc_fields.qos;

  for (genvar half = 0; half < 2; half++) begin : g_head_beat
    assign head_beat[half] = beat_t'(({$bits(beat_t){beat_from_port[half]}} & port_beat[half]) | ({$bits(beat_t){beat_from_skid[half][0]}} & skid_beat[0][half]) | ({$bits(beat_t){beat_from_skid[half][1]}} & skid_beat[1][half]));
  end

  // Write queue
  // The oldest line's header fields are picked by the binary head pointer, and
  // each half of its data by a one-hot copy of that pointer.
  write_header_t                   queue_header [QUEUE_LINES];
  beat_t [1:0]                     queue_beat [QUEUE_LINES];
  logic [QUEUE_LINES-1:0]          queue_load;
  logic [QUEUE_LINES-1:0]          queue_clk;
  logic [QUEUE_LINES-1:0]          queue_valid;
  logic [QUEUE_LINES-1:0]          queue_valid_next;
  logic [QUEUE_LINES-1:0]          queue_sent;
  logic [$clog2(QUEUE_LINES)-1:0]  queue_head;
  logic [$clog2(QUEUE_LINES)-1:0]  queue_tail;
  logic [1:0][QUEUE_LINES-1:0]     oldest_select;
  logic                            queue_room;
  logic                            queue_push;
  logic                            second_beat;
  logic                            bypass;
  logic                            queue_candidate;
  write_header_t                   oldest_header;
  beat_t [1:0]                     oldest_beat;

  assign oldest_header = queue_header[queue_head];

  always_comb begin
    oldest_beat = '0;
    for (int half = 0; half < 2; half++) begin
      for (int entry = 0; entry < QUEUE_LINES; entry++) begin
        oldest_beat[half] = oldest_beat[half] | ({$bits(beat_t){oldest_select[half][entry]}} & queue_beat[entry][half]);
      end
    end
  end

  // The oldest line sends its second beat in the cycle after its header,
  // and leaves the queue in that cycle
  assign second_beat = queue_valid[queue_head] & queue_sent[queue_head];
  assign queue_room = ~queue_valid[queue_tail] | second_beat;
  assign queue_push = head_valid & head.write & queue_room;
  assign bypass = head_valid & head.write & (queue_valid == '0);
  assign queue_candidate = queue_valid[queue_head] & ~queue_sent[queue_head];

  always_comb begin
    queue_valid_next = queue_valid;
    if (second_beat) begin
      queue_valid_next[queue_head] = 1'b0;
    end
    if (queue_push) begin
      queue_valid_next[queue_tail] = 1'b1;
    end
  end

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_queue
    write_header_t stored_header;
    beat_t [1:0]   stored_beat;

    assign queue_load[entry] = queue_push & (queue_tail == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      stored_header <= fields_of(head);
      stored_beat <= head_beat;
    end

    assign queue_header[entry] = stored_header;
    assign queue_beat[entry] = stored_beat;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_sent <= '0;
      queue_head <= '0;
      queue_tail <= '0;
      oldest_select <= {2{QUEUE_LINES'(1)}};
    end else begin
      queue_valid <= queue_valid_next;
      if (second_beat) begin
        queue_sent[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
        oldest_select[0] <= {oldest_select[0][QUEUE_LINES-2:0], oldest_select[0][QUEUE_LINES-1]};
        oldest_select[1] <= {oldest_select[1][QUEUE_LINES-2:0], oldest_select[1][QUEUE_LINES-1]};
      end
      if (write_grant && !bypass) begin
        queue_sent[queue_head] <= 1'b1;
      end
      if (queue_push) begin
        queue_sent[queue_tail] <= bypass & write_grant;
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  // Write header and beat bus
  // The beat bus carries the oldest line's second half in the cycle after its
  // header was granted, the head's first half while the queue is empty, and
  // the oldest line's first half otherwise. Both conditions are registered,
  // with a copy for each half of the bus, so the bus multiplexer is driven
  // from flip-flops.
  localparam int BEAT_BITS = $bits(beat_t);
  localparam int HALF_BITS = BEAT_BITS / 2;

  logic [BEAT_BITS-1:0] beat;
  logic [1:0]           beat_second;
  logic [1:0]           beat_direct;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_second <= '0;
      beat_direct <= '1;
    end else begin
      beat_second <= {2{write_grant}};
      beat_direct <= {2{queue_valid_next == '0}};
    end
  end

  assign write_valid = bypass | queue_candidate;
  assign write_line = bypass ? head.line : oldest_header.line;
  assign write_source = bypass ? head.source : oldest_header.source;
  assign write_tag = bypass ? head.tag : oldest_header.tag;
  assign write_qos = bypass ? head.qos : oldest_header.qos;

  for (genvar half = 0; half < 2; half++) begin : g_beat_half
    always_comb begin
      if (beat_second[half]) begin
        beat[HALF_BITS*half +: HALF_BITS] = oldest_beat[1][HALF_BITS*half +: HALF_BITS];
      end else if (beat_direct[half]) begin
        beat[HALF_BITS*half +: HALF_BITS] = head_beat[0][HALF_BITS*half +: HALF_BITS];
      end else begin
        beat[HALF_BITS*half +: HALF_BITS] = oldest_beat[0][HALF_BITS*half +: HALF_BITS];
      end
    end
  end

  assign {beat_data, beat_strobe} = beat;

  // Reads overtake queued writes to other lines
  // Each possible head is compared on its own and the result is selected
  // with the head, which keeps the compare off the head multiplexer's path.
  logic [QUEUE_LINES-1:0] port_conflict;
  logic [QUEUE_LINES-1:0] skid_conflict [2];
  logic [QUEUE_LINES-1:0] line_conflict;
  logic [QUEUE_LINES-1:0] queue_open;

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_conflict
    assign queue_open[entry] = queue_valid[entry] & ~queue_sent[entry];
    assign port_conflict[entry] = queue_header[entry].line == port_header.line;
    assign skid_conflict[0][entry] = queue_header[entry].line == skid_header[0].line;
    assign skid_conflict[1][entry] = queue_header[entry].line == skid_header[1].line;
  end

  assign line_conflict = queue_open & (({QUEUE_LINES{head_from_port}} & port_conflict) | ({QUEUE_LINES{head_from_skid[0]}} & skid_conflict[0]) | ({QUEUE_LINES{head_from_skid[1]}} & skid_conflict[1]));

  assign read_valid = read_pending & (line_conflict == '0);
  assign read_line = head.line;
  assign read_qos = head.qos;

  // Skid buffer pointers
  // The count is formed for both outcomes of the head, so the late read
  // grant only selects between them.
  logic [1:0] count_if_leaves;
  logic [1:0] count_if_stays;

  assign head_leaves = head.write ? queue_push : (read_pending & read_grant);
  assign skid_pop = ~skid_empty & head_leaves;
  assign skid_push = port_valid & ~(skid_empty & head_leaves);
  assign count_if_leaves = skid_empty ? 2'd0 : (skid_count - 2'd1 + 2'(port_valid));
  assign count_if_stays = skid_count + 2'(port_valid);
  assign skid_count_next = head_leaves ? count_if_leaves : count_if_stays;

  logic read_pointer_next;

  assign read_pointer_next = skid_read_pointer ^ skid_pop;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_read_pointer <= 1'b0;
      skid_write_pointer <= 1'b0;
      head_from_port <= 1'b1;
      head_from_skid <= '0;
      alloc_from_port <= 1'b1;
      alloc_from_skid <= '0;
      beat_from_port <= '1;
      beat_from_skid <= '0;
    end else begin
      skid_count <= skid_count_next;
      skid_read_pointer <= read_pointer_next;
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      head_from_port <= skid_count_next == 2'd0;
      head_from_skid[0] <= (skid_count_next != 2'd0) & ~read_pointer_next;
      head_from_skid[1] <= (skid_count_next != 2'd0) & read_pointer_next;
      alloc_from_port <= skid_count_next == 2'd0;
      alloc_from_skid[0] <= (skid_count_next != 2'd0) & ~read_pointer_next;
      alloc_from_skid[1] <= (skid_count_next != 2'd0) & read_pointer_next;
      for (int half = 0; half < 2; half++) begin
        beat_from_port[half] <= skid_count_next == 2'd0;
        beat_from_skid[half][0] <= (skid_count_next != 2'd0) & ~read_pointer_next;
        beat_from_skid[half][1] <= (skid_count_next != 2'd0) & read_pointer_next;
      end
    end
  end

  // Ready for the next cycle
  // A request may still arrive in this cycle, so the buffer must keep one
  // entry spare beyond it. Reads held here count against the tracker slots,
  // because each was promised a slot when it was accepted.
  logic [1:0] held_reads;
  logic [9:0] promised_reads;
  logic       buffer_ok;
  logic       slots_ok;

  assign held_reads = 2'(skid_read[0]) + 2'(skid_read[1]) + 2'(accepted_read);
  assign promised_reads = 10'(tracker_outstanding) + 10'(held_reads) + 10'(ready_reg);
  assign slots_ok = promised_reads <= 10'd255;
  assign buffer_ok = head_leaves ? ((3'(count_if_leaves) + 3'(ready_reg)) <= 3'd1) : ((3'(count_if_stays) + 3'(ready_reg)) <= 3'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_reg <= 1'b0;
    end else begin
      ready_reg <= accept_enable & buffer_ok & slots_ok;
    end
  end

  assign empty = ~port_valid & skid_empty & (queue_valid == '0);

`ifndef SYNTHESIS
  // The checks start once a reset has been seen, because the registers power up in any state.
  logic reset_seen = 1'b0;

  always @(posedge clk) begin
    if (!rst_n) begin
      reset_seen <= 1'b1;
    end
  end

  // Buffer bounds and the registered beat select
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) !(skid_push && skid_full));
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) beat_second[0] == second_beat);
  assert property (@(posedge clk) disable iff (!rst_n || !reset_seen) (queue_valid == '0) == beat_direct[0]);
`endif

endmodule
