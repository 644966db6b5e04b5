// One read or write queue entry: its request, its view of the bank and its ready bits.
// The open and row-hit bits follow the commands from the picker's register, and the
// ready bits for CAS, ACT and PRE are registered one cycle ahead of the pick from the
// bank, bank-group and rank ready vectors, selected by the entry's own bank. A new
// entry takes bits that the enqueue logic has formed from the same vectors. An entry
// that arrives while a refresh of its bank is pressing takes no column command until
// that refresh has issued, so only the entries queued before it can keep the bank open.
module queue_entry
  import subchannel_pkg::*;
#(
  parameter int INDEX_BITS   = 6,
  parameter int PAYLOAD_BITS = 9
) (
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic [11:0]             age_limit,

  // Request being enqueued
  input  logic                    new_rank,
  input  logic [2:0]              new_bank_group,
  input  logic [1:0]              new_bank,
  input  logic [17:0]             new_row,
  input  logic [5:0]              new_column,
  input  logic [PAYLOAD_BITS-1:0] new_payload,
  input  logic                    new_open,
  input  logic                    new_hit,
  input  logic                    new_wait,
  input  logic [INDEX_BITS-1:0]   new_wait_index,
  input  logic                    new_urgent,
  input  logic                    new_column_ready,
  input  logic                    new_activate_ready,
  input  logic                    new_precharge_ready,
  input  logic                    new_auto_precharge,
  input  logic                    new_late,
  input  logic                    new_row_hit,
  input  logic                    new_previous_same_bank,
  input  logic                    new_previous_same_group,
  input  logic                    new_previous_same_rank,
  input  logic                    capture,
  input  logic                    allocate,
  input  logic                    tail_clear,
  input  logic                    urgent_request,
  output logic                    line_match,
  output logic                    bank_match,

  // Picks
  input  logic                    win,
  input  logic                    command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  command_t                command,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [INDEX_BITS-1:0]   command_index,
  input  logic [5:0]              command_bank,

  // Ready vectors of this entry's quarter
  input  logic [63:0]             bank_access_ready,
  input  logic [63:0]             bank_precharge_ready,
  input  logic [63:0]             bank_column_block,
  input  logic [15:0]             group_column_ready,
  input  logic [15:0]             group_activate_ready,
  input  logic                    blocked,
  input  logic                    other_hit,

  output logic                    valid,
  output logic                    row_hit,
  output logic                    waiting,
  output logic                    tail,
  output logic                    urgent,
  output logic                    promote,
  output logic                    column_ready,
  output logic                    activate_ready,
  output logic                    precharge_ready,
  output logic                    auto_precharge,
  output logic                    ready,
  output logic                    same_bank,
  output logic                    same_group,
  output logic                    same_rank,
  output logic                    previous_same_bank,
  output logic                    previous_same_group,
  output logic                    previous_same_rank,

  output logic                    rank,
  output logic [2:0]              bank_group,
  output logic [1:0]              bank,
  output logic [17:0]             row,
  output logic [5:0]              column,
  output logic [PAYLOAD_BITS-1:0] payload
);

  logic                  open;
  logic                  hit;
  logic                  late;
  logic [INDEX_BITS-1:0] wait_index;
  logic [11:0]           age;

  // Request fields
  // A free entry takes the request's fields whenever one is enqueued, also for a
  // write that merges, so that the wide write enable waits for no compare.
  always_ff @(posedge clk) begin
    if (capture) begin
      rank <= new_rank;
      bank_group <= new_bank_group;
      bank <= new_bank;
      row <= new_row;
      column <= new_column;
      payload <= new_payload;
      wait_index <= new_wait_index;
    end
  end

  // Enqueue compare
  assign bank_match = valid & ({rank, bank_group, bank} == {new_rank, new_bank_group, new_bank});
  assign line_match = bank_match & (row == new_row) & (column == new_column);

  // Compare with the last two picks
  // The compare with the pick before the last is the last one's, registered.
  assign same_rank = (rank == command_bank[5]);
  assign same_group = same_rank & (bank_group == command_bank[4:2]);
  assign same_bank = same_group & (bank == command_bank[1:0]);

  always_ff @(posedge clk) begin
    previous_same_rank <= capture ? new_previous_same_rank : same_rank;
    previous_same_group <= capture ? new_previous_same_group : same_group;
    previous_same_bank <= capture ? new_previous_same_bank : same_bank;
  end

  // Bank view
  logic is_column;
  logic activated;
  logic closed;
  logic wait_done;
  logic leave;
  logic valid_next;
  logic open_next;
  logic hit_next;
  logic waiting_next;
  logic expired;
  logic urgent_next;

  assign is_column = command_valid & ((command.kind == CMD_RD) | (command.kind == CMD_WR));
  assign activated = command_valid & (command.kind == CMD_ACT) & same_bank;
  assign closed = (same_bank & ((command_valid & (command.kind == CMD_PREPB))
                                | (is_column & command.auto_precharge)))
                | (same_rank & command_valid & (command.kind == CMD_PREAB));
  assign wait_done = is_column & (command_index == wait_index);

  assign leave = win & column_ready;
  assign valid_next = allocate | (valid & ~leave);
  assign open_next = allocate ? new_open : (activated | (open & ~closed));
  assign hit_next = allocate ? new_hit : activated ? (row == command.row) : (hit & ~closed);
  assign waiting_next = allocate ? new_wait : (waiting & ~wait_done);

  // Urgency
  // The age counts down from AGE_LIMIT while the entry is queued and not yet
  // urgent. An urgent request to the line lifts every older entry of it, which
  // keeps the line's entries ahead of the one that waits for them.
  logic lifted;

  assign expired = valid & ~urgent & (age <= 12'd1);
  assign lifted = ~urgent & line_match & urgent_request;
  assign urgent_next = allocate ? new_urgent : (valid & (urgent | expired | lifted));
  assign promote = expired | lifted;

  always_ff @(posedge clk) begin
    if (capture) begin
      age <= age_limit;
    end else if (valid && !urgent && age != 12'd0) begin
      age <= age - 12'd1;
    end
  end

  // Ready bits for the next pick
  // The bits of a staying entry are formed from its state and the ready vectors of
  // this cycle, which both lag the picks by two cycles, so the picker's mask of the
  // last two picks covers what they have not seen. That mask also covers an entry
  // that has just left with its CAS, whose bits clear a cycle later. A new entry's
  // bits come with the capture, and are clear when the request does not take it.
  logic [5:0] bank_id;
  logic [3:0] group_id;
  logic       access;
  logic       column_next;
  logic       activate_next;
  logic       precharge_next;

  assign bank_id = {rank, bank_group, bank};
  assign group_id = {rank, bank_group};
  assign access = bank_access_ready[bank_id];

  assign column_next = capture ? new_column_ready
                     : (valid & hit & access & group_column_ready[group_id] & ~waiting & ~blocked & ~late);
  assign activate_next = capture ? new_activate_ready
                       : (valid & ~open & access & group_activate_ready[group_id]);
  assign precharge_next = capture ? new_precharge_ready
                        : (valid & open & ~hit & bank_precharge_ready[bank_id] & ~blocked);
  assign ready = column_ready | activate_ready | precharge_ready;

  // State
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid <= 1'b0;
      open <= 1'b0;
      hit <= 1'b0;
      late <= 1'b0;
      waiting <= 1'b0;
      tail <= 1'b0;
      urgent <= 1'b0;
      column_ready <= 1'b0;
      activate_ready <= 1'b0;
      precharge_ready <= 1'b0;
      auto_precharge <= 1'b0;
    end else begin
      valid <= valid_next;
      open <= open_next;
      hit <= hit_next;
      late <= allocate ? new_late : (late & bank_column_block[bank_id]);
      waiting <= waiting_next;
      tail <= allocate | (tail & ~tail_clear);
      urgent <= urgent_next;
      column_ready <= column_next;
      activate_ready <= activate_next;
      precharge_ready <= precharge_next;
      auto_precharge <= allocate ? new_auto_precharge : (~other_hit & ~(new_row_hit & bank_match));
    end
  end

  assign row_hit = valid & hit;

endmodule
