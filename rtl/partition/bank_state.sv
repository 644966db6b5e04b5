// Open rows and per-bank timing of the 64 banks, with the registered ready vectors.
// Every bank counts down three waits: until a column command (T_RCD), until a
// precharge (T_RAS, T_RTP, T_WRPRE) and until an activate (T_RP, the auto-precharge
// close, T_RFCSB). The ready vectors are formed from the counters' next values, so a
// bit registered at the end of cycle c says whether the command is legal in cycle c+2,
// which is the cycle of the pick that uses it.
module bank_state
  import subchannel_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t          timing,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic             command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  command_t         command,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [63:0]      activate_block,

  input  logic [5:0]       lookup_bank,
  input  logic [17:0]      lookup_row,
  output logic             lookup_open,
  output logic             lookup_hit,

  output logic [3:0][63:0] access_ready,
  output logic [3:0][63:0] precharge_ready,
  output logic [63:0]      refresh_ready,
  output logic             busy
);

  localparam int BANKS = 64;

  // Counter loads
  // A wait of T cycles after a command picked in cycle t is loaded in cycle t+1 and
  // holds T-2 in cycle t+2, so every load is the parameter less two. A flag beside
  // each load tells whether it is already short enough for the ready bit, so that
  // no ready bit waits for the counter's own next value.
  logic [5:0] column_load;
  logic [6:0] ras_load;
  logic [4:0] read_precharge_load;
  logic [6:0] write_precharge_load;
  logic [5:0] precharge_load;
  logic [8:0] refresh_load;
  logic       column_load_short;
  logic       ras_load_short;
  logic       read_precharge_load_short;
  logic       write_precharge_load_short;
  logic       precharge_load_short;
  logic       refresh_load_short;

  always_ff @(posedge clk) begin
    column_load <= (timing.t_rcd > 6'd2) ? timing.t_rcd - 6'd2 : 6'd0;
    ras_load <= (timing.t_ras > 7'd2) ? timing.t_ras - 7'd2 : 7'd0;
    read_precharge_load <= (timing.t_rtp > 5'd2) ? timing.t_rtp - 5'd2 : 5'd0;
    write_precharge_load <= (timing.t_wrpre > 7'd2) ? timing.t_wrpre - 7'd2 : 7'd0;
    precharge_load <= (timing.t_rp > 6'd2) ? timing.t_rp - 6'd2 : 6'd0;
    refresh_load <= (timing.t_rfcsb > 9'd2) ? timing.t_rfcsb - 9'd2 : 9'd0;
    column_load_short <= (timing.t_rcd <= 6'd3);
    ras_load_short <= (timing.t_ras <= 7'd3);
    read_precharge_load_short <= (timing.t_rtp <= 5'd3);
    write_precharge_load_short <= (timing.t_wrpre <= 7'd3);
    precharge_load_short <= (timing.t_rp <= 6'd3);
    refresh_load_short <= (timing.t_rfcsb <= 9'd3);
  end

  // Command decode
  logic       is_activate;
  logic       is_column;
  logic       is_precharge;
  logic       is_precharge_all;
  logic       is_bank_refresh;
  logic [5:0] command_bank;

  assign is_activate = command_valid & (command.kind == CMD_ACT);
  assign is_column = command_valid & ((command.kind == CMD_RD) | (command.kind == CMD_WR));
  assign is_precharge = command_valid & (command.kind == CMD_PREPB);
  assign is_precharge_all = command_valid & (command.kind == CMD_PREAB);
  assign is_bank_refresh = command_valid & ((command.kind == CMD_REFSB) | (command.kind == CMD_RFMSB));
  assign command_bank = {command.rank, command.bank_group, command.bank};

  logic [BANKS-1:0] bank_open;
  logic [5:0] column_wait [BANKS];
  logic [6:0] precharge_wait [BANKS];
  logic [8:0] activate_wait [BANKS];
  logic [17:0] open_row [BANKS];

  // Auto-precharge close
  // The bank closes at the later of the CAS-to-precharge time and the earliest
  // precharge that T_RAS allows. The precharge wait of the bank stands for the
  // second, which can only make the close later than the rule's.
  logic [6:0] closing_wait;
  logic [6:0] close_after_column;
  logic [7:0] close_time;
  logic [8:0] reopen_time;
  logic [8:0] close_load;

  assign closing_wait = precharge_wait[command_bank];
  assign close_after_column = (command.kind == CMD_WR) ? timing.t_wrpre : 7'(timing.t_rtp);
  assign close_time = (8'(close_after_column) > 8'(closing_wait) + 8'd1) ? 8'(close_after_column)
                                                                        : 8'(closing_wait) + 8'd1;
  assign reopen_time = 9'(close_time) + 9'(timing.t_rp);
  assign close_load = (reopen_time > 9'd2) ? reopen_time - 9'd2 : 9'd0;

  logic       close_load_short;
  logic [6:0] column_precharge_load;
  logic       column_precharge_load_short;

  assign close_load_short = (reopen_time <= 9'd3);
  assign column_precharge_load = (command.kind == CMD_WR) ? write_precharge_load : 7'(read_precharge_load);
  assign column_precharge_load_short = (command.kind == CMD_WR) ? write_precharge_load_short
                                                                : read_precharge_load_short;

  // Bank counters
  logic [BANKS-1:0] open_next;
  logic [BANKS-1:0] access_next;
  logic [BANKS-1:0] precharge_next;
  logic [BANKS-1:0] refresh_next;
  logic [BANKS-1:0] counting;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    localparam logic [5:0] ID = 6'(b);

    logic       target;
    logic       rank_target;
    logic       activate;
    logic       column;
    logic       close;
    logic       refresh;
    logic [5:0] column_wait_next;
    logic [6:0] precharge_wait_next;
    logic [8:0] activate_wait_next;
    logic       column_load_taken;
    logic       column_ok;
    logic       precharge_ok;
    logic       activate_ok;

    assign target = (command_bank == ID);
    assign rank_target = (command.rank == ID[5]);
    assign activate = is_activate & target;
    assign column = is_column & target;
    assign close = ((is_precharge | (is_column & command.auto_precharge)) & target)
                 | (is_precharge_all & rank_target);
    assign refresh = is_bank_refresh & rank_target & (command.bank == ID[1:0]);

    assign open_next[b] = activate | (bank_open[b] & ~close);

    assign column_wait_next = activate ? column_load
                            : (column_wait[b] != 6'd0) ? column_wait[b] - 6'd1 : 6'd0;
    assign column_ok = activate ? column_load_short : (column_wait[b] <= 6'd2);

    // A CAS load wins over the running wait when it is at least as long, which
    // compares it with the wait before the decrement.
    assign column_load_taken = column & (column_precharge_load >= precharge_wait[b]);
    always_comb begin
      precharge_wait_next = (precharge_wait[b] != 7'd0) ? precharge_wait[b] - 7'd1 : 7'd0;
      if (activate) begin
        precharge_wait_next = ras_load;
      end else if (column_load_taken) begin
        precharge_wait_next = column_precharge_load;
      end
    end
    assign precharge_ok = activate ? ras_load_short
                        : column_load_taken ? column_precharge_load_short
                        : (precharge_wait[b] <= 7'd2);

    // PREab comes only from the start-up sequence, when every counter is at zero,
    // and a refresh only goes to closed banks whose waits have run out, so the
    // loads below need no comparison with the running value.
    always_comb begin
      activate_wait_next = (activate_wait[b] != 9'd0) ? activate_wait[b] - 9'd1 : 9'd0;
      if (close) begin
        activate_wait_next = column ? close_load : 9'(precharge_load);
      end else if (refresh) begin
        activate_wait_next = refresh_load;
      end
    end

    assign activate_ok = close ? (column ? close_load_short : precharge_load_short)
                       : refresh ? refresh_load_short
                       : (activate_wait[b] <= 9'd2);

    assign access_next[b] = open_next[b] ? column_ok : (activate_ok & ~activate_block[b]);
    assign precharge_next[b] = open_next[b] & precharge_ok;
    assign refresh_next[b] = ~open_next[b] & activate_ok;
    assign counting[b] = (column_wait[b] > 6'd1) | (precharge_wait[b] > 7'd1) | (activate_wait[b] > 9'd1);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        bank_open[b] <= 1'b0;
        column_wait[b] <= '0;
        precharge_wait[b] <= '0;
        activate_wait[b] <= '0;
      end else begin
        bank_open[b] <= open_next[b];
        column_wait[b] <= column_wait_next;
        precharge_wait[b] <= precharge_wait_next;
        activate_wait[b] <= activate_wait_next;
      end
    end

    always_ff @(posedge clk) begin
      if (activate) begin
        open_row[b] <= command.row;
      end
    end
  end

  // Ready vectors
  // One copy for each quarter of the queue entries, to split the fan-out. Busy
  // says that a wait is running in the next cycle: it was above one, or the
  // command register loads one.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      access_ready <= '0;
      precharge_ready <= '0;
      refresh_ready <= '0;
      busy <= 1'b0;
    end else begin
      for (int copy = 0; copy < 4; copy++) begin
        access_ready[copy] <= access_next;
        precharge_ready[copy] <= precharge_next;
      end
      refresh_ready <= refresh_next;
      busy <= command_valid | (|counting);
    end
  end

  // Lookup for a request being enqueued
  // The table is read as registered and the command now in the register is
  // applied beside it, which keeps the bank decode out of the lookup.
  logic lookup_target;
  logic lookup_activated;
  logic lookup_closed;

  assign lookup_target = (command_bank == lookup_bank);
  assign lookup_activated = is_activate & lookup_target;
  assign lookup_closed = ((is_precharge | (is_column & command.auto_precharge)) & lookup_target)
                       | (is_precharge_all & (command.rank == lookup_bank[5]));
  assign lookup_open = lookup_activated | (bank_open[lookup_bank] & ~lookup_closed);
  assign lookup_hit = lookup_activated ? (command.row == lookup_row)
                    : (bank_open[lookup_bank] & ~lookup_closed & (open_row[lookup_bank] == lookup_row));

endmodule
