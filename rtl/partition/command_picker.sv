// First-ready, oldest-first pick of one command a cycle, and the write batching.
// Each entry's registered ready bits are masked against the two commands picked
// last, whose effect the bank, bank-group and rank state has not yet seen, and
// against the batching mode. The age matrix then gives the oldest eligible entry.
// A start-up precharge or a refresh command offered by refresh_control goes ahead
// of the entries, and the picked command is registered for every unit to take.
module command_picker
  import subchannel_pkg::*;
#(
  parameter int DEPTH      = 32,
  parameter int ENTRIES    = 2 * DEPTH,
  parameter int INDEX_BITS = 6
) (
  input  logic                        clk,
  input  logic                        rst_n,
  input  logic [5:0]                  write_high,
  input  logic [5:0]                  write_low,
  input  logic [5:0]                  write_count,

  input  logic                        pick_enable,
  input  logic                        startup_valid,
  input  logic                        startup_rank,

  input  logic                        maintenance_valid,
  input  command_kind_t               maintenance_kind,
  input  logic                        maintenance_rank,
  input  logic [2:0]                  maintenance_bank_group,
  input  logic [1:0]                  maintenance_bank,

  input  logic [1:0][1:0][2:0]        column_spacing,
  input  logic [1:0][1:0]             activate_spacing,
  input  logic [1:0][1:0]             window_ready,

  // Entries: reads first, then writes
  input  logic [ENTRIES-1:0]          column_ready,
  input  logic [ENTRIES-1:0]          activate_ready,
  input  logic [ENTRIES-1:0]          precharge_ready,
  input  logic [ENTRIES-1:0]          urgent,
  input  logic [ENTRIES-1:0]          tail,
  input  logic [ENTRIES-1:0]          same_bank,
  input  logic [ENTRIES-1:0]          same_group,
  input  logic [ENTRIES-1:0]          same_rank,
  input  logic [ENTRIES-1:0]          previous_same_bank,
  input  logic [ENTRIES-1:0]          previous_same_group,
  input  logic [ENTRIES-1:0]          previous_same_rank,
  input  logic [ENTRIES-1:0]          rank,
  input  logic [ENTRIES-1:0][2:0]     bank_group,
  input  logic [ENTRIES-1:0][1:0]     bank,
  input  logic [ENTRIES-1:0][17:0]    row,
  input  logic [ENTRIES-1:0][5:0]     column,
  input  logic [ENTRIES-1:0]          auto_precharge,
  input  logic [DEPTH-1:0]            read_port,
  input  logic [DEPTH-1:0][7:0]       read_slot,
  input  logic [DEPTH-1:0][5:0]       write_line,
  input  logic                        read_ready_any,
  input  logic                        write_ready_any,

  output logic [ENTRIES-1:0]          eligible,
  input  logic [ENTRIES-1:0]          oldest,
  output logic [ENTRIES-1:0]          win,
  output logic [ENTRIES-1:0]          issuable,

  output logic                        command_valid,
  output command_t                    command,
  output logic [INDEX_BITS-1:0]       command_index,
  output logic [3:0][5:0]             command_bank,
  output logic                        previous_valid
);

  // Write batching
  // A batch starts at WR_HIGH queued writes, or when the write queue is full, and
  // ends at WR_LOW. Outside a batch a write can still go when no read is ready, and
  // inside one a read when no write is.
  logic drain;
  logic reads_ready;
  logic writes_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drain <= 1'b0;
      reads_ready <= 1'b0;
      writes_ready <= 1'b0;
    end else begin
      drain <= drain ? (write_count > write_low) : ((write_count >= write_high) | (write_count == 6'(DEPTH)));
      reads_ready <= read_ready_any;
      writes_ready <= write_ready_any;
    end
  end

  // An entry that a later request to its line waits for goes in either mode.
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_issuable
    if (entry < DEPTH) begin : g_read
      assign issuable[entry] = urgent[entry] | ~tail[entry] | ~drain | ~writes_ready;
    end else begin : g_write
      assign issuable[entry] = urgent[entry] | ~tail[entry] | drain | ~reads_ready;
    end
  end

  // Last two picks
  // The kind of each is kept decoded in flags, registered with the command, so
  // that the mask starts from flip-flops.
  logic       previous_rank;
  logic [2:0] previous_bank_group;
  logic [1:0] previous_bank;
  logic       last_column;
  logic       last_activate;
  logic       last_bank_command;
  logic       last_rank_command;
  logic       earlier_column;
  logic       earlier_write;
  logic       earlier_activate;
  logic       earlier_bank_command;
  logic       earlier_rank_command;

  // Four-activate window, with the last ACT that the rank timing has not seen
  logic [1:0] window_allow;

  for (genvar r = 0; r < 2; r++) begin : g_window
    assign window_allow[r] = window_ready[r][last_activate & (command.rank == 1'(r))];
  end

  // Maintenance
  // A refresh waits for two cycles without a command to its rank, and holds back
  // the rank's entries meanwhile so that a busy rank cannot starve it. Whether
  // the maintenance command or an entry is taken is decided beside the age pick,
  // not ahead of it, to keep it out of the loop.
  logic maintenance_refresh;
  logic maintenance_rank_busy;
  logic maintenance_bank_busy;
  logic maintenance_take;
  logic rank_hold;
  logic entry_enable;

  assign maintenance_refresh = (maintenance_kind == CMD_REFAB) | (maintenance_kind == CMD_REFSB)
                             | (maintenance_kind == CMD_RFMSB);
  assign maintenance_rank_busy = (command_valid & (command.rank == maintenance_rank))
                               | (previous_valid & (previous_rank == maintenance_rank));
  assign maintenance_bank_busy = (last_rank_command & (command.rank == maintenance_rank))
                               | (earlier_rank_command & (previous_rank == maintenance_rank))
                               | (last_bank_command & ({command.rank, command.bank_group, command.bank}
                                                       == {maintenance_rank, maintenance_bank_group, maintenance_bank}))
                               | (earlier_bank_command & ({previous_rank, previous_bank_group, previous_bank}
                                                          == {maintenance_rank, maintenance_bank_group, maintenance_bank}));
  assign maintenance_take = maintenance_valid & pick_enable
                          & ~(maintenance_refresh ? maintenance_rank_busy : maintenance_bank_busy);
  assign rank_hold = maintenance_valid & pick_enable & maintenance_refresh & maintenance_rank_busy;
  assign entry_enable = ~maintenance_take & ~startup_valid;

  // Eligible entries
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_eligible
    localparam logic IS_WRITE = (entry >= DEPTH);

    logic [1:0] locality;
    logic       column_gap;
    logic       column_ok;
    logic       activate_gap;
    logic       activate_ok;
    logic       conflict;

    assign locality = previous_same_group[entry] ? 2'd0 : previous_same_rank[entry] ? 2'd1 : 2'd2;
    assign column_gap = earlier_column & column_spacing[earlier_write][IS_WRITE][locality];
    assign column_ok = column_ready[entry] & ~last_column & ~column_gap;

    assign activate_gap = (last_activate & same_rank[entry] & activate_spacing[same_group[entry]][0])
                        | (earlier_activate & previous_same_rank[entry]
                           & activate_spacing[previous_same_group[entry]][1]);
    assign activate_ok = activate_ready[entry] & window_allow[rank[entry]] & ~activate_gap;

    assign conflict = (last_bank_command & same_bank[entry])
                    | (earlier_bank_command & previous_same_bank[entry])
                    | (last_rank_command & same_rank[entry])
                    | (earlier_rank_command & previous_same_rank[entry])
                    | (rank_hold & (rank[entry] == maintenance_rank));

    assign eligible[entry] = (column_ok | activate_ok | precharge_ready[entry]) & ~conflict
                           & issuable[entry] & pick_enable;
  end

  assign win = entry_enable ? oldest : '0;

  // Picked entry's command
  command_t              entry_command;
  logic                  entry_column;
  logic                  entry_activate;
  logic                  entry_write;
  logic [INDEX_BITS-1:0] entry_index;

  assign entry_column = |(oldest & column_ready);
  assign entry_activate = |(oldest & activate_ready);
  assign entry_write = |oldest[ENTRIES-1:DEPTH];

  always_comb begin
    entry_command = '0;
    entry_index = '0;
    entry_command.kind = entry_column ? (entry_write ? CMD_WR : CMD_RD)
                       : entry_activate ? CMD_ACT : CMD_PREPB;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      entry_command.rank = entry_command.rank | (oldest[entry] & rank[entry]);
      entry_command.bank_group = entry_command.bank_group | ({3{oldest[entry]}} & bank_group[entry]);
      entry_command.bank = entry_command.bank | ({2{oldest[entry]}} & bank[entry]);
      entry_command.row = entry_command.row | ({18{oldest[entry]}} & row[entry]);
      entry_command.column = entry_command.column | ({6{oldest[entry]}} & column[entry]);
      entry_command.auto_precharge = entry_command.auto_precharge | (oldest[entry] & auto_precharge[entry]);
      entry_index = entry_index | ({INDEX_BITS{oldest[entry]}} & INDEX_BITS'(entry));
    end
    for (int entry = 0; entry < DEPTH; entry++) begin
      entry_command.port = entry_command.port | (oldest[entry] & read_port[entry]);
      entry_command.slot = entry_command.slot | ({8{oldest[entry]}} & read_slot[entry]);
      entry_command.line = entry_command.line | ({6{oldest[entry + DEPTH]}} & write_line[entry]);
    end
  end

  // Command register
  logic     next_valid;
  command_t next_command;

  always_comb begin
    next_valid = 1'b1;
    next_command = '0;
    if (startup_valid) begin
      next_command.kind = CMD_PREAB;
      next_command.rank = startup_rank;
    end else if (maintenance_take) begin
      next_command.kind = maintenance_kind;
      next_command.rank = maintenance_rank;
      next_command.bank_group = maintenance_bank_group;
      next_command.bank = maintenance_bank;
    end else if (|eligible) begin
      next_command = entry_command;
    end else begin
      next_valid = 1'b0;
    end
  end

  // Kind flags from the parts of the pick rather than from the picked kind
  logic entry_take;
  logic maintenance_precharge;
  logic next_column;
  logic next_activate;
  logic next_bank_command;
  logic next_rank_command;

  assign entry_take = entry_enable & (|eligible);
  assign maintenance_precharge = (maintenance_kind == CMD_PREPB);
  assign next_column = entry_take & entry_column;
  assign next_activate = entry_take & entry_activate;
  assign next_bank_command = entry_take | (maintenance_take & maintenance_precharge);
  assign next_rank_command = startup_valid | (maintenance_take & ~maintenance_precharge);

  // The picked bank goes to the queue entries in four copies, one for each
  // quarter, to split the fan-out at the start of the loop.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_valid <= 1'b0;
      command <= '0;
      command_index <= '0;
      command_bank <= '0;
      last_column <= 1'b0;
      last_activate <= 1'b0;
      last_bank_command <= 1'b0;
      last_rank_command <= 1'b0;
      previous_valid <= 1'b0;
      previous_rank <= 1'b0;
      previous_bank_group <= '0;
      previous_bank <= '0;
      earlier_column <= 1'b0;
      earlier_write <= 1'b0;
      earlier_activate <= 1'b0;
      earlier_bank_command <= 1'b0;
      earlier_rank_command <= 1'b0;
    end else begin
      command_valid <= next_valid;
      command <= next_command;
      command_index <= entry_index;
      for (int copy = 0; copy < 4; copy++) begin
        command_bank[copy] <= {next_command.rank, next_command.bank_group, next_command.bank};
      end
      last_column <= next_column;
      last_activate <= next_activate;
      last_bank_command <= next_bank_command;
      last_rank_command <= next_rank_command;
      previous_valid <= command_valid;
      previous_rank <= command.rank;
      previous_bank_group <= command.bank_group;
      previous_bank <= command.bank;
      earlier_column <= last_column;
      earlier_write <= (command.kind == CMD_WR);
      earlier_activate <= last_activate;
      earlier_bank_command <= last_bank_command;
      earlier_rank_command <= last_rank_command;
    end
  end

endmodule
