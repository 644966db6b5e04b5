// Bank-group and rank timing: column spacing and turnarounds, activate spacing, the
// four-activate window and the all-bank refresh time. Waits are counted per rank and
// bank group, separately for the next RD and the next WR, and the ready vectors are
// formed from the next values like those of the banks. The spacing flags tell the
// picker which of these rules still bind one or two cycles after a command.
module rank_timing
  import subchannel_pkg::*;
(
  input  logic                  clk,
  input  logic                  free_clk,
  input  logic                  rst_n,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t               timing,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic                  command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  command_t              command,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic [15:0]           read_ready,
  output logic [15:0]           write_ready,
  output logic [15:0]           activate_ready,
  output logic [1:0]            rank_ready,
  output logic [1:0][1:0]       window_ready,
  output logic [1:0][1:0][2:0]  column_spacing,
  output logic [1:0][1:0]       activate_spacing,
  output logic                  busy
);

  localparam int GROUPS = 16;

  // Locality of a later column command against an earlier one
  localparam int SAME_GROUP = 0;
  localparam int OTHER_GROUP = 1;
  localparam int OTHER_RANK = 2;

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [5:0] less_two(input logic [5:0] value);
    return (value > 6'd2) ? value - 6'd2 : 6'd0;
  endfunction

  // Effective gaps
  // Column commands are never closer than two cycles, whatever the registers say,
  // because a burst takes two cycles on the data bus. The data-bus terms keep a
  // write burst and a read burst apart when RL and WL differ.
  logic [5:0] ccd_short;
  logic [5:0] ccd_long;
  logic [5:0] rank_switch;
  logic [5:0] read_to_write;
  logic [5:0] write_to_read_bus;
  logic [5:0] base_gap [3];
  logic [5:0] write_to_read [3];

  assign ccd_short = larger(6'(timing.t_ccd_s), 6'd2);
  assign ccd_long = larger(6'(timing.t_ccd_l), 6'd2);
  assign rank_switch = larger(6'(timing.t_rank), 6'd2);
  assign read_to_write = larger(6'(timing.t_rtw),
                                (6'(timing.rl) + 6'd2 > 6'(timing.wl)) ? 6'(timing.rl) + 6'd2 - 6'(timing.wl) : 6'd0);
  assign write_to_read_bus = (6'(timing.wl) + 6'd2 > 6'(timing.rl)) ? 6'(timing.wl) + 6'd2 - 6'(timing.rl) : 6'd0;

  assign base_gap[SAME_GROUP] = ccd_long;
  assign base_gap[OTHER_GROUP] = ccd_short;
  assign base_gap[OTHER_RANK] = rank_switch;
  assign write_to_read[SAME_GROUP] = larger(larger(ccd_long, timing.t_wtr_l), write_to_read_bus);
  assign write_to_read[OTHER_GROUP] = larger(larger(ccd_short, timing.t_wtr_s), write_to_read_bus);
  assign write_to_read[OTHER_RANK] = larger(rank_switch, write_to_read_bus);

  // Counter loads
  // A load is the gap less two, as in the bank state. Its short flag is set when
  // the load leaves the ready bit set, and the spacing flag [earlier is WR][later
  // is WR][locality] when the gap is three or more.
  // Column gaps: [0] between two of a kind, [1] RD to WR, [2] WR to RD
  // Two of a kind are at most 15 cycles apart, and RD to WR or WR to RD on the
  // other rank at most 33, so their loads take four and five bits.
  logic [5:0] column_gap [3][3];
  logic [3:0] same_kind_load [3];
  logic [4:0] read_write_load [3];
  logic [5:0] write_read_load [2];
  logic [4:0] write_read_rank_load;
  logic       column_short_kept [3][3];
  logic       column_spacing_kept [3][3];
  logic [5:0] column_load [2][2][3];
  logic       column_load_short [2][2][3];
  logic [3:0] activate_load [2];
  logic       activate_load_short [2];
  logic [5:0] window_load;
  logic [9:0] refresh_load;
  logic       refresh_load_short;

  for (genvar locality = 0; locality < 3; locality++) begin : g_gap
    assign column_gap[0][locality] = base_gap[locality];
    assign column_gap[1][locality] = larger(base_gap[locality], read_to_write);
    assign column_gap[2][locality] = write_to_read[locality];

    for (genvar earlier = 0; earlier < 2; earlier++) begin : g_earlier
      for (genvar later = 0; later < 2; later++) begin : g_later
        localparam int PAIR = (earlier == later) ? 0 : (earlier == 0) ? 1 : 2;

        if (PAIR == 0) begin : g_same_kind
          assign column_load[earlier][later][locality] = 6'(same_kind_load[locality]);
        end else if (PAIR == 1) begin : g_read_write
          assign column_load[earlier][later][locality] = 6'(read_write_load[locality]);
        end else if (locality == OTHER_RANK) begin : g_write_read_rank
          assign column_load[earlier][later][locality] = 6'(write_read_rank_load);
        end else begin : g_write_read
          assign column_load[earlier][later][locality] = write_read_load[locality];
        end
        assign column_load_short[earlier][later][locality] = column_short_kept[PAIR][locality];
        assign column_spacing[earlier][later][locality] = column_spacing_kept[PAIR][locality];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int locality = 0; locality < 3; locality++) begin
      same_kind_load[locality] <= 4'(less_two(column_gap[0][locality]));
      read_write_load[locality] <= 5'(less_two(column_gap[1][locality]));
    end
    write_read_load[SAME_GROUP] <= less_two(column_gap[2][SAME_GROUP]);
    write_read_load[OTHER_GROUP] <= less_two(column_gap[2][OTHER_GROUP]);
    write_read_rank_load <= 5'(less_two(column_gap[2][OTHER_RANK]));
    for (int pair = 0; pair < 3; pair++) begin
      for (int locality = 0; locality < 3; locality++) begin
        column_short_kept[pair][locality] <= (column_gap[pair][locality] <= 6'd3);
        column_spacing_kept[pair][locality] <= (column_gap[pair][locality] >= 6'd3);
      end
    end
    activate_load[SAME_GROUP] <= (timing.t_rrd_l > 4'd2) ? timing.t_rrd_l - 4'd2 : 4'd0;
    activate_load[OTHER_GROUP] <= (timing.t_rrd_s > 4'd2) ? timing.t_rrd_s - 4'd2 : 4'd0;
    activate_load_short[SAME_GROUP] <= (timing.t_rrd_l <= 4'd3);
    activate_load_short[OTHER_GROUP] <= (timing.t_rrd_s <= 4'd3);
    window_load <= less_two(timing.t_faw);
    refresh_load <= (timing.t_rfc > 10'd2) ? timing.t_rfc - 10'd2 : 10'd0;
    refresh_load_short <= (timing.t_rfc <= 10'd3);
  end

  // Activate flags: [same bank group][two cycles back], set when the gap still binds
  always_ff @(posedge clk) begin
    activate_spacing[1][0] <= (timing.t_rrd_l >= 4'd2);
    activate_spacing[0][0] <= (timing.t_rrd_s >= 4'd2);
    activate_spacing[1][1] <= (timing.t_rrd_l >= 4'd3);
    activate_spacing[0][1] <= (timing.t_rrd_s >= 4'd3);
  end

  // Command decode
  logic is_activate;
  logic is_column;
  logic is_write;
  logic is_refresh_all;

  assign is_activate = command_valid & (command.kind == CMD_ACT);
  assign is_column = command_valid & ((command.kind == CMD_RD) | (command.kind == CMD_WR));
  assign is_write = (command.kind == CMD_WR);
  assign is_refresh_all = command_valid & (command.kind == CMD_REFAB);

  // All-bank refresh
  logic [9:0] refresh_wait [2];
  logic [9:0] refresh_wait_next [2];
  logic [1:0] rank_ready_next;

  for (genvar r = 0; r < 2; r++) begin : g_rank
    logic refreshed;

    assign refreshed = is_refresh_all & (command.rank == 1'(r));
    assign refresh_wait_next[r] = refreshed ? refresh_load
                                : (refresh_wait[r] != 10'd0) ? refresh_wait[r] - 10'd1 : 10'd0;
    assign rank_ready_next[r] = refreshed ? refresh_load_short : (refresh_wait[r] <= 10'd2);
  end

  // The all-bank refresh wait runs on the free clock. An idle rank is refreshed every
  // tREFI, and T_RFC would otherwise hold the root gate open for 310 cycles each time.
  // The command register holds the gate open in the cycle of the REFab.
  always_ff @(posedge free_clk) begin
    if (!rst_n) begin
      refresh_wait[0] <= '0;
      refresh_wait[1] <= '0;
      rank_ready <= '0;
    end else begin
      refresh_wait[0] <= refresh_wait_next[0];
      refresh_wait[1] <= refresh_wait_next[1];
      rank_ready <= rank_ready_next;
    end
  end

  // Four-activate window
  // Slot 0 holds the wait of the newest of the last four ACTs of the rank, slot 3
  // that of the oldest, which gates the next ACT. The picker reads the window one
  // cycle after it is registered, unlike the other vectors, so the ready bit asks
  // for a wait of zero, and an ACT picked in the cycle before is not yet counted.
  // With that ACT the oldest is in slot 2.
  logic [5:0] window [2][4];
  logic [5:0] window_next [2][4];
  logic [1:0] window_ready_next [2];

  for (genvar r = 0; r < 2; r++) begin : g_window
    logic shift;

    assign shift = is_activate & (command.rank == 1'(r));
    assign window_ready_next[r][0] = shift ? (window[r][2] <= 6'd1) : (window[r][3] <= 6'd1);
    assign window_ready_next[r][1] = shift ? (window[r][1] <= 6'd1) : (window[r][2] <= 6'd1);

    for (genvar slot = 0; slot < 4; slot++) begin : g_slot
      if (slot == 0) begin : g_newest
        assign window_next[r][slot] = shift ? window_load
                                    : (window[r][slot] != 6'd0) ? window[r][slot] - 6'd1 : 6'd0;
      end else begin : g_older
        assign window_next[r][slot] = shift ? ((window[r][slot-1] != 6'd0) ? window[r][slot-1] - 6'd1 : 6'd0)
                                    : (window[r][slot] != 6'd0) ? window[r][slot] - 6'd1 : 6'd0;
      end
    end
  end

  // Column and activate waits per rank and bank group
  // A wait for the next WR is at most 31 cycles, so it is kept in five bits.
  logic [5:0]        read_wait [GROUPS];
  logic [4:0]        write_wait [GROUPS];
  logic [5:0]        column_wait [2][GROUPS];
  logic [5:0]        column_wait_next [2][GROUPS];
  logic [GROUPS-1:0] column_ok [2];
  logic [3:0]        activate_wait [GROUPS];
  logic [3:0]        activate_wait_next [GROUPS];
  logic [GROUPS-1:0] activate_ok;
  logic [GROUPS-1:0] group_counting;

  for (genvar g = 0; g < GROUPS; g++) begin : g_group
    localparam logic [3:0] ID = 4'(g);

    logic       same_rank;
    logic       same_group;
    logic [1:0] locality;
    logic       activate_taken;
    logic       activate_short;

    assign same_rank = (command.rank == ID[3]);
    assign same_group = same_rank & (command.bank_group == ID[2:0]);
    assign locality = same_group ? 2'(SAME_GROUP) : same_rank ? 2'(OTHER_GROUP) : 2'(OTHER_RANK);

    // A load wins over the running wait when it is at least as long, which
    // compares it with the wait before the decrement.
    for (genvar later = 0; later < 2; later++) begin : g_kind
      logic [5:0] load;
      logic       taken;

      assign load = column_load[is_write][later][locality];
      assign taken = is_column & (load >= column_wait[later][g]);
      assign column_wait_next[later][g] = taken ? load
                                        : (column_wait[later][g] != 6'd0) ? column_wait[later][g] - 6'd1 : 6'd0;
      assign column_ok[later][g] = taken ? column_load_short[is_write][later][locality]
                                         : (column_wait[later][g] <= 6'd2);
    end

    assign activate_taken = is_activate & same_rank
                          & (activate_load[same_group ? SAME_GROUP : OTHER_GROUP] >= activate_wait[g]);
    assign activate_short = activate_load_short[same_group ? SAME_GROUP : OTHER_GROUP];
    assign activate_wait_next[g] = activate_taken ? activate_load[same_group ? SAME_GROUP : OTHER_GROUP]
                                 : (activate_wait[g] != 4'd0) ? activate_wait[g] - 4'd1 : 4'd0;
    assign activate_ok[g] = activate_taken ? activate_short : (activate_wait[g] <= 4'd2);

    assign column_wait[0][g] = read_wait[g];
    assign column_wait[1][g] = 6'(write_wait[g]);
    assign group_counting[g] = (column_wait[0][g] > 6'd1) | (column_wait[1][g] > 6'd1)
                             | (activate_wait[g] > 4'd1);
  end

  // Counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 0; r < 2; r++) begin
        for (int slot = 0; slot < 4; slot++) begin
          window[r][slot] <= '0;
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        read_wait[g] <= '0;
        write_wait[g] <= '0;
        activate_wait[g] <= '0;
      end
    end else begin
      for (int r = 0; r < 2; r++) begin
        for (int slot = 0; slot < 4; slot++) begin
          window[r][slot] <= window_next[r][slot];
        end
      end
      for (int g = 0; g < GROUPS; g++) begin
        read_wait[g] <= column_wait_next[0][g];
        write_wait[g] <= 5'(column_wait_next[1][g]);
        activate_wait[g] <= activate_wait_next[g];
      end
    end
  end

  // Ready vectors
  // Busy says that a wait is running in the next cycle: it was above one, or the
  // command register loads one.
  logic rank_counting;

  assign rank_counting = (window[0][0] > 6'd1) | (window[0][1] > 6'd1)
                       | (window[0][2] > 6'd1) | (window[0][3] > 6'd1)
                       | (window[1][0] > 6'd1) | (window[1][1] > 6'd1)
                       | (window[1][2] > 6'd1) | (window[1][3] > 6'd1);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= '0;
      write_ready <= '0;
      activate_ready <= '0;
      window_ready <= '0;
      busy <= 1'b0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        read_ready[g] <= column_ok[0][g] & rank_ready_next[g / 8];
        write_ready[g] <= column_ok[1][g] & rank_ready_next[g / 8];
        activate_ready[g] <= activate_ok[g] & rank_ready_next[g / 8];
      end
      for (int r = 0; r < 2; r++) begin
        window_ready[r] <= window_ready_next[r];
      end
      busy <= command_valid | rank_counting | (|group_counting);
    end
  end

endmodule
