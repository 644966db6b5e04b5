// Write queue: QUEUE_DEPTH write entries with their write-buffer lines
module write_queue
  import subchannel_pkg::*;
#(
  parameter int DEPTH      = 32,
  parameter int INDEX_BITS = 6
) (
  input  logic                         clk,
  input  logic                         rst_n,
  input  logic [11:0]                  age_limit,

  // Enqueue
  input  logic                         enqueue,
  input  logic                         allocate,
  /* verilator lint_off UNUSEDSIGNAL */
  input  request_t                     request,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [5:0]                   new_line,
  input  logic                         new_open,
  input  logic                         new_hit,
  input  logic                         new_wait,
  input  logic [INDEX_BITS-1:0]        new_wait_index,
  input  logic                         new_urgent,
  input  logic                         new_column_ready,
  input  logic                         new_activate_ready,
  input  logic                         new_precharge_ready,
  input  logic                         new_auto_precharge,
  input  logic                         new_late,
  input  logic                         new_row_hit,
  input  logic                         new_previous_same_bank,
  input  logic                         new_previous_same_group,
  input  logic                         new_previous_same_rank,
  input  logic [DEPTH-1:0]             tail_clear,
  input  logic                         urgent_request,
  output logic [DEPTH-1:0]             captured,
  output logic [DEPTH-1:0]             line_match,
  output logic [DEPTH-1:0]             bank_match,

  // Picks
  input  logic [DEPTH-1:0]             win,
  input  logic                         command_valid,
  input  command_t                     command,
  input  logic [INDEX_BITS-1:0]        command_index,
  input  logic [1:0][5:0]              command_bank,

  // Ready vectors, one copy for each half of the queue
  input  logic [1:0][63:0]             bank_access_ready,
  input  logic [63:0]                  bank_column_block,
  input  logic [1:0][63:0]             bank_precharge_ready,
  input  logic [15:0]                  group_write_ready,
  input  logic [15:0]                  group_activate_ready,
  input  logic [DEPTH-1:0]             blocked,
  input  logic [DEPTH-1:0]             other_hit,

  // Entries
  output logic [DEPTH-1:0]             valid,
  output logic [DEPTH-1:0]             row_hit,
  output logic [DEPTH-1:0]             waiting,
  output logic [DEPTH-1:0]             tail,
  output logic [DEPTH-1:0]             urgent,
  output logic [DEPTH-1:0]             promote,
  output logic [DEPTH-1:0]             column_ready,
  output logic [DEPTH-1:0]             activate_ready,
  output logic [DEPTH-1:0]             precharge_ready,
  output logic [DEPTH-1:0]             auto_precharge,
  output logic [DEPTH-1:0]             same_bank,
  output logic [DEPTH-1:0]             same_group,
  output logic [DEPTH-1:0]             same_rank,
  output logic [DEPTH-1:0]             previous_same_bank,
  output logic [DEPTH-1:0]             previous_same_group,
  output logic [DEPTH-1:0]             previous_same_rank,
  output logic [DEPTH-1:0]             rank,
  output logic [DEPTH-1:0][2:0]        bank_group,
  output logic [DEPTH-1:0][1:0]        bank,
  output logic [DEPTH-1:0][17:0]       row,
  output logic [DEPTH-1:0][5:0]        column,
  output logic [DEPTH-1:0][5:0]        line,

  output logic                         ready_any,
  output logic [5:0]                   count,
  output logic [1:0]                   rank_occupied,
  output logic                         occupied
);

  // Free entry
  logic [DEPTH-1:0] first_free;

  always_comb begin
    first_free = '0;
    for (int entry = DEPTH - 1; entry >= 0; entry--) begin
      if (!valid[entry]) begin
        first_free = DEPTH'(1) << entry;
      end
    end
  end

  // A free entry takes the request's fields whenever one of this type is
  // enqueued, and becomes valid only when it is allocated, which for a write
  // waits for the compare that decides a merge.
  logic [DEPTH-1:0] allocated;

  assign captured = enqueue ? first_free : '0;
  assign allocated = allocate ? first_free : '0;

  // Entries
  logic [DEPTH-1:0] ready;

  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    localparam int COPY = (entry < DEPTH / 2) ? 0 : 1;

    queue_entry #(
      .INDEX_BITS   (INDEX_BITS),
      .PAYLOAD_BITS (6)
    ) u_entry (
      .clk                  (clk),
      .rst_n                (rst_n),
      .age_limit            (age_limit),
      .new_rank             (request.rank),
      .new_bank_group       (request.bank_group),
      .new_bank             (request.bank),
      .new_row              (request.row),
      .new_column           (request.column),
      .new_payload          (new_line),
      .new_open             (new_open),
      .new_hit              (new_hit),
      .new_wait             (new_wait),
      .new_wait_index       (new_wait_index),
      .new_urgent           (new_urgent),
      .new_column_ready     (new_column_ready),
      .new_activate_ready   (new_activate_ready),
      .new_precharge_ready  (new_precharge_ready),
      .new_auto_precharge   (new_auto_precharge),
      .new_late             (new_late),
      .new_row_hit          (new_row_hit),
      .new_previous_same_bank  (new_previous_same_bank),
      .new_previous_same_group (new_previous_same_group),
      .new_previous_same_rank  (new_previous_same_rank),
      .capture              (captured[entry]),
      .allocate             (allocated[entry]),
      .tail_clear           (tail_clear[entry]),
      .urgent_request       (urgent_request),
      .line_match           (line_match[entry]),
      .bank_match           (bank_match[entry]),
      .win                  (win[entry]),
      .command_valid        (command_valid),
      .command              (command),
      .command_index        (command_index),
      .command_bank         (command_bank[COPY]),
      .bank_access_ready    (bank_access_ready[COPY]),
      .bank_column_block    (bank_column_block),
      .bank_precharge_ready (bank_precharge_ready[COPY]),
      .group_column_ready   (group_write_ready),
      .group_activate_ready (group_activate_ready),
      .blocked              (blocked[entry]),
      .other_hit            (other_hit[entry]),
      .valid                (valid[entry]),
      .row_hit              (row_hit[entry]),
      .waiting              (waiting[entry]),
      .tail                 (tail[entry]),
      .urgent               (urgent[entry]),
      .promote              (promote[entry]),
      .column_ready         (column_ready[entry]),
      .activate_ready       (activate_ready[entry]),
      .precharge_ready      (precharge_ready[entry]),
      .auto_precharge       (auto_precharge[entry]),
      .ready                (ready[entry]),
      .same_bank            (same_bank[entry]),
      .same_group           (same_group[entry]),
      .same_rank            (same_rank[entry]),
      .previous_same_bank   (previous_same_bank[entry]),
      .previous_same_group  (previous_same_group[entry]),
      .previous_same_rank   (previous_same_rank[entry]),
      .rank                 (rank[entry]),
      .bank_group           (bank_group[entry]),
      .bank                 (bank[entry]),
      .row                  (row[entry]),
      .column               (column[entry]),
      .payload              (line[entry])
    );
  end

  assign ready_any = |ready;

  // Occupancy
  // The count falls with the registered pick, one cycle after the entry has left.
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  logic [COUNT_BITS-1:0] entries;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entries <= '0;
    end else begin
      entries <= entries + COUNT_BITS'(allocate) - COUNT_BITS'(command_valid & (command.kind == CMD_WR));
    end
  end

  assign count = 6'(entries);

  // The rank occupancy steers refresh only, so it may lag a cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rank_occupied <= '0;
    end else begin
      rank_occupied[0] <= |(valid & ~rank);
      rank_occupied[1] <= |(valid & rank);
    end
  end

  assign occupied = |valid;

endmodule
