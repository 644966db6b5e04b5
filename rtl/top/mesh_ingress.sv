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

  output logic         read_pending,
  output logic         read_valid,
  output logic [31:0]  read_line,
  output logic [7:0]   read_source,
  output logic [11:0]  read_tag,
  output logic [3:0]   read_qos,
  input  logic         read_grant,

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
    logic [511:0] data;
    logic [63:0]  strobe;
  } request_t;

  typedef struct packed {
    logic [31:0]  line;
    logic [7:0]   source;
    logic [11:0]  tag;
    logic [3:0]   qos;
    logic [511:0] data;
    logic [63:0]  strobe;
  } write_entry_t;

  localparam int QUEUE_LINES = 4;

  // Port register
  request_t port_request;
  logic     port_sampled_valid;
  logic     port_ready_sent;
  logic     port_valid;

  always_ff @(posedge clk) begin
    port_sampled_valid <= req_valid;
    port_request.write <= req_write;
    port_request.line <= req_line;
    port_request.source <= req_source;
    port_request.tag <= req_tag;
    port_request.qos <= req_qos;
    port_request.data <= req_wdata;
    port_request.strobe <= req_wstrb;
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
  assign accepted_read = port_valid & ~port_request.write;
  assign accepted_write = port_valid & port_request.write;

  // Skid buffer
  // An entry is loaded whenever the port register holds a request and the
  // buffer has room, and the count only moves when the request stays behind.
  // That keeps the late router grant off the clock gate enables.
  request_t   skid_entry [2];
  logic [1:0] skid_load;
  logic [1:0] skid_clk;
  logic [1:0] skid_entry_valid;
  logic [1:0] skid_read;
  logic       skid_read_pointer;
  logic       skid_write_pointer;
  logic [1:0] skid_count;
  logic [1:0] skid_count_next;
  logic       skid_empty;
  logic       skid_full;
  logic       skid_push;
  logic       skid_pop;

  assign skid_empty = skid_count == 2'd0;
  assign skid_full = skid_count == 2'd2;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    request_t stored;

    assign skid_load[entry] = port_valid & ~skid_full & (skid_write_pointer == 1'(entry));
    assign skid_entry_valid[entry] = skid_full | (~skid_empty & (skid_read_pointer == 1'(entry)));
    assign skid_read[entry] = skid_entry_valid[entry] & ~stored.write;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (skid_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (skid_clk[entry])
    );

    always_ff @(posedge skid_clk[entry]) begin
      stored <= port_request;
    end

    assign skid_entry[entry] = stored;
  end

  // Head of the port
  // The head is picked by one-hot selects that are registered with the
  // pointers, which gives a single AND-OR level on the router's path.
  request_t   head;
  logic       head_valid;
  logic       head_leaves;
  logic       head_from_port;
  logic [1:0] head_from_skid;

  assign head = request_t'(({$bits(request_t){head_from_port}} & port_request) | ({$bits(request_t){head_from_skid[0]}} & skid_entry[0]) | ({$bits(request_t){head_from_skid[1]}} & skid_entry[1]));
  assign head_valid = ~head_from_port | port_valid;

  // Write queue
  write_entry_t                   queue_entry [QUEUE_LINES];
  logic [QUEUE_LINES-1:0]         queue_load;
  logic [QUEUE_LINES-1:0]         queue_clk;
  logic [QUEUE_LINES-1:0]         queue_valid;
  logic [QUEUE_LINES-1:0]         queue_sent;
  logic [$clog2(QUEUE_LINES)-1:0] queue_head;
  logic [$clog2(QUEUE_LINES)-1:0] queue_tail;
  logic                           queue_room;
  logic                           queue_push;
  logic                           second_beat;
  logic                           bypass;
  logic                           queue_candidate;
  write_entry_t                   head_entry;
  write_entry_t                   oldest_entry;

  assign head_entry.line = head.line;
  assign head_entry.source = head.source;
  assign head_entry.tag = head.tag;
  assign head_entry.qos = head.qos;
  assign head_entry.data = head.data;
  assign head_entry.strobe = head.strobe;

  assign oldest_entry = queue_entry[queue_head];

  // The oldest line sends its second beat in the cycle after its header,
  // and leaves the queue in that cycle
  assign second_beat = queue_valid[queue_head] & queue_sent[queue_head];
  assign queue_room = ~queue_valid[queue_tail] | second_beat;
  assign queue_push = head_valid & head.write & queue_room;
  assign bypass = head_valid & head.write & (queue_valid == '0);
  assign queue_candidate = queue_valid[queue_head] & ~queue_sent[queue_head];

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_queue
    write_entry_t stored;

    assign queue_load[entry] = queue_push & (queue_tail == 2'(entry));

    clock_gate u_gate (
      .clk         (clk),
      .enable      (queue_load[entry]),
      .test_enable (test_mode),
      .gated_clk   (queue_clk[entry])
    );

    always_ff @(posedge queue_clk[entry]) begin
      stored <= head_entry;
    end

    assign queue_entry[entry] = stored;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_sent <= '0;
      queue_head <= '0;
      queue_tail <= '0;
    end else begin
      if (second_beat) begin
        queue_valid[queue_head] <= 1'b0;
        queue_sent[queue_head] <= 1'b0;
        queue_head <= queue_head + 2'd1;
      end
      if (write_grant && !bypass) begin
        queue_sent[queue_head] <= 1'b1;
      end
      if (queue_push) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_sent[queue_tail] <= bypass & write_grant;
        queue_tail <= queue_tail + 2'd1;
      end
    end
  end

  // Write header and beat bus
  assign write_valid = bypass | queue_candidate;
  assign write_line = bypass ? head.line : oldest_entry.line;
  assign write_source = bypass ? head.source : oldest_entry.source;
  assign write_tag = bypass ? head.tag : oldest_entry.tag;
  assign write_qos = bypass ? head.qos : oldest_entry.qos;

  always_comb begin
    if (second_beat) begin
      beat_data = oldest_entry.data[511:256];
      beat_strobe = oldest_entry.strobe[63:32];
    end else if (bypass) begin
      beat_data = head.data[255:0];
      beat_strobe = head.strobe[31:0];
    end else begin
      beat_data = oldest_entry.data[255:0];
      beat_strobe = oldest_entry.strobe[31:0];
    end
  end

  // Reads overtake queued writes to other lines
  // Each possible head is compared on its own and the result is selected
  // with the head, which keeps the compare off the head multiplexer's path.
  logic [QUEUE_LINES-1:0] port_conflict;
  logic [QUEUE_LINES-1:0] skid_conflict [2];
  logic [QUEUE_LINES-1:0] line_conflict;
  logic [QUEUE_LINES-1:0] queue_open;

  for (genvar entry = 0; entry < QUEUE_LINES; entry++) begin : g_conflict
    assign queue_open[entry] = queue_valid[entry] & ~queue_sent[entry];
    assign port_conflict[entry] = queue_entry[entry].line == port_request.line;
    assign skid_conflict[0][entry] = queue_entry[entry].line == skid_entry[0].line;
    assign skid_conflict[1][entry] = queue_entry[entry].line == skid_entry[1].line;
  end

  assign line_conflict = queue_open & (({QUEUE_LINES{head_from_port}} & port_conflict) | ({QUEUE_LINES{head_from_skid[0]}} & skid_conflict[0]) | ({QUEUE_LINES{head_from_skid[1]}} & skid_conflict[1]));

  assign read_pending = head_valid & ~head.write;
  assign read_valid = read_pending & (line_conflict == '0);
  assign read_line = head.line;
  assign read_source = head.source;
  assign read_tag = head.tag;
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
    end else begin
      skid_count <= skid_count_next;
      skid_read_pointer <= read_pointer_next;
      if (skid_push) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      head_from_port <= skid_count_next == 2'd0;
      head_from_skid[0] <= (skid_count_next != 2'd0) & ~read_pointer_next;
      head_from_skid[1] <= (skid_count_next != 2'd0) & read_pointer_next;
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

  // Buffer bounds
  assert property (@(posedge clk) disable iff (!rst_n) !(skid_push && skid_full));

endmodule
