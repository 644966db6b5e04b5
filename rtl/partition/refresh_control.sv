// Refresh and refresh management for the two ranks of the subchannel.
// Each rank's refresh debt counts quarters of a refresh on the free clock, so due
// pulses are taken while the root gate is closed. A rank with queued entries is
// refreshed bank by bank with REFsb and an idle rank with REFab, and a rolling
// activation count per bank asks for RFMsb. The chosen command is offered to the
// picker from a register once its banks are closed, and while it is pressing its
// banks take no ACT, entries that arrive for them take no column command until
// it has issued, and the open ones are offered for precharge. The debt, the activation
// counts and the REFsb bank pointer stand for the DRAM's own state, which a reset
// of clk alone and a pause of the PHY leave as they are, so they are cleared only
// while the PHY initializes the DRAM, and they follow only the commands that reach
// the top's DFI pins.
module refresh_control
  import subchannel_pkg::*;
(
  input  logic          clk,
  input  logic          gated_clk,
  input  logic          rst_n,
  input  logic          port_rst_n,
  input  logic          dram_reset,
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t       timing,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [1:0]    ref_due,

  input  logic          command_valid,
  /* verilator lint_off UNUSEDSIGNAL */
  input  command_t      command,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic [1:0]    rank_occupied,
  input  logic [63:0]   refresh_ready,
  input  logic [63:0]   precharge_ready,
  input  logic [1:0]    rank_ready,

  output logic          maintenance_valid,
  output command_kind_t maintenance_kind,
  output logic          maintenance_rank,
  output logic [2:0]    maintenance_bank_group,
  output logic [1:0]    maintenance_bank,
  output logic [63:0]   activate_block,
  output logic [63:0]   column_block,
  output logic          wanted,
  output logic          owed
);

  // Commands on the pins
  // The state follows a command in the cycle after its pick, while it is on dfi_,
  // and only if port_rst_n is 1 then. That input is the partition's rst_n, a cycle
  // ahead of rst_n here, and the top's DFI output register is reset from a copy of
  // the same stage, so it drops a command that is on dfi_ in that cycle. A command
  // picked once rst_n here is 0 is dropped by the partition's own output register.
  // The root gate passes that cycle's edge for the counts, because the picker's
  // previous command holds it open.
  logic          issued_valid;
  command_kind_t issued_kind;
  logic          issued_rank;
  logic [2:0]    issued_bank_group;
  logic [1:0]    issued_bank;
  logic          counted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      issued_valid <= 1'b0;
    end else begin
      issued_valid <= command_valid;
    end
    issued_kind <= command.kind;
    issued_rank <= command.rank;
    issued_bank_group <= command.bank_group;
    issued_bank <= command.bank;
  end

  assign counted = issued_valid & port_rst_n;

  // Debt limits in quarters of a refresh
  localparam logic signed [5:0] DEBT_HIGHEST = 6'sd16;
  localparam logic signed [5:0] DEBT_LOWEST = -6'sd8;
  localparam logic signed [5:0] DEBT_PULL_IN = -6'sd4;
  localparam logic signed [5:0] DEBT_PRESSING = 6'sd8;
  localparam logic signed [5:0] DEBT_CRITICAL = 6'sd12;

  // Refresh-due capture and debt, on the free clock
  logic [1:0]             due;
  logic signed [5:0]      debt [2];

  // Due events go on counting through a reset of clk alone
  always_ff @(posedge clk) begin
    due <= ref_due;
  end

  for (genvar r = 0; r < 2; r++) begin : g_debt
    logic              refresh_all;
    logic              refresh_bank;
    logic signed [6:0] sum;

    assign refresh_all = counted & (issued_kind == CMD_REFAB) & (issued_rank == 1'(r));
    assign refresh_bank = counted & (issued_kind == CMD_REFSB) & (issued_rank == 1'(r));
    assign sum = 7'(debt[r]) + (due[r] ? 7'sd4 : 7'sd0) - (refresh_all ? 7'sd4 : 7'sd0)
               - (refresh_bank ? 7'sd1 : 7'sd0);

    always_ff @(posedge clk) begin
      if (dram_reset) begin
        debt[r] <= '0;
      end else if (sum > 7'(DEBT_HIGHEST)) begin
        debt[r] <= DEBT_HIGHEST;
      end else if (sum < 7'(DEBT_LOWEST)) begin
        debt[r] <= DEBT_LOWEST;
      end else begin
        debt[r] <= 6'(sum);
      end
    end
  end

  // Rolling activation counts
  logic [7:0]  activations [64];
  logic [63:0] management_due;

  for (genvar b = 0; b < 64; b++) begin : g_bank
    localparam logic [5:0] ID = 6'(b);

    logic       activate;
    logic       refreshed;
    logic [7:0] reduced;

    assign activate = counted & (issued_kind == CMD_ACT)
                    & ({issued_rank, issued_bank_group, issued_bank} == ID);
    assign refreshed = counted & (issued_rank == ID[5])
                     & ((issued_kind == CMD_REFAB)
                        | (((issued_kind == CMD_REFSB) | (issued_kind == CMD_RFMSB))
                           & (issued_bank == ID[1:0])));
    assign reduced = (activations[b] > timing.raaimt) ? activations[b] - timing.raaimt : 8'd0;

    always_ff @(posedge gated_clk) begin
      if (dram_reset) begin
        activations[b] <= '0;
      end else if (refreshed) begin
        activations[b] <= reduced;
      end else if (activate && activations[b] != 8'hff) begin
        activations[b] <= activations[b] + 8'd1;
      end
    end

    assign management_due[b] = (activations[b] >= timing.raaimt);
  end

  // Requests by rank
  logic [1:0]     request_valid;
  command_kind_t  request_kind [2];
  logic [1:0]     request_all;
  logic [1:0]     request_bank [2];
  logic [1:0]     request_pressing;
  logic [1:0]     request_ready;
  logic [1:0]     precharge_found;
  logic [4:0]     precharge_bank [2];
  logic [63:0]    in_set;
  logic [1:0]     bank_pointer [2];
  logic [1:0]     rank_wants;
  logic [1:0]     rank_owes;

  for (genvar r = 0; r < 2; r++) begin : g_request
    logic [3:0] management_index;
    logic       management;
    logic [1:0] management_bank;
    logic       owes;
    logic       pull_in;
    logic       critical;
    logic       all_bank;
    logic       one_bank;
    logic [31:0] set;
    logic [31:0] candidates;

    for (genvar index = 0; index < 4; index++) begin : g_index
      logic [7:0] group_due;

      for (genvar group = 0; group < 8; group++) begin : g_group
        assign group_due[group] = management_due[32*r + 4*group + index];
      end
      // Registered, so the count compares stay apart from the request logic
      always_ff @(posedge gated_clk) begin
        if (!rst_n) begin
          management_index[index] <= 1'b0;
        end else begin
          management_index[index] <= |group_due;
        end
      end
    end

    // The due index is searched from the one after the last RFMsb, so that
    // indexes due again at once can't shut out another one held at RAAMMT.
    logic [1:0] management_pointer;
    logic [2:0] management_rotated;
    logic [1:0] management_offset;

    always_ff @(posedge gated_clk) begin
      if (!rst_n) begin
        management_pointer <= '0;
      end else if (command_valid && command.kind == CMD_RFMSB && command.rank == 1'(r)) begin
        management_pointer <= command.bank + 2'd1;
      end
    end

    assign management_rotated = 3'({management_index, management_index} >> management_pointer);
    assign management_offset = management_rotated[0] ? 2'd0
                             : management_rotated[1] ? 2'd1
                             : management_rotated[2] ? 2'd2 : 2'd3;
    assign management = |management_index;
    assign management_bank = management_pointer + management_offset;

    assign owes = (debt[r] >= 6'sd1);
    assign pull_in = (debt[r] >= DEBT_PULL_IN);
    assign critical = (debt[r] >= DEBT_CRITICAL);
    assign all_bank = ~rank_occupied[r] & pull_in;
    assign one_bank = rank_occupied[r] & owes;

    // A critical debt puts refresh ahead of refresh management.
    always_comb begin
      request_valid[r] = 1'b1;
      request_all[r] = 1'b0;
      request_kind[r] = CMD_REFSB;
      request_bank[r] = bank_pointer[r];
      request_pressing[r] = (debt[r] >= DEBT_PRESSING);
      if (management && !critical) begin
        request_kind[r] = CMD_RFMSB;
        request_bank[r] = management_bank;
        request_pressing[r] = 1'b1;
      end else if (all_bank) begin
        request_kind[r] = CMD_REFAB;
        request_all[r] = 1'b1;
        request_pressing[r] = 1'b1;
      end else if (!one_bank) begin
        request_valid[r] = 1'b0;
      end
    end

    for (genvar b = 0; b < 32; b++) begin : g_member
      localparam logic [1:0] INDEX = 2'(b % 4);

      assign set[b] = request_valid[r] & (request_all[r] | (request_bank[r] == INDEX));
    end

    assign in_set[32*r +: 32] = set;
    assign request_ready[r] = request_valid[r] & rank_ready[r]
                            & (&(~set | refresh_ready[32*r +: 32]));
    assign candidates = {32{request_pressing[r] & rank_ready[r]}} & set & precharge_ready[32*r +: 32];
    assign precharge_found[r] = |candidates;

    always_comb begin
      precharge_bank[r] = '0;
      for (int b = 31; b >= 0; b--) begin
        if (candidates[b]) begin
          precharge_bank[r] = 5'(b);
        end
      end
    end

    assign rank_wants[r] = all_bank | one_bank | management;
    assign rank_owes[r] = owes | management;
  end

  assign wanted = |rank_wants;
  assign owed = |rank_owes;

  // Offered command and activate blocks
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      maintenance_valid <= 1'b0;
      maintenance_kind <= CMD_NONE;
      maintenance_rank <= 1'b0;
      maintenance_bank_group <= '0;
      maintenance_bank <= '0;
      activate_block <= '0;
      column_block <= '0;
    end else begin
      maintenance_valid <= 1'b1;
      maintenance_bank_group <= '0;
      if (request_ready[0]) begin
        maintenance_kind <= request_kind[0];
        maintenance_rank <= 1'b0;
        maintenance_bank <= request_bank[0];
      end else if (request_ready[1]) begin
        maintenance_kind <= request_kind[1];
        maintenance_rank <= 1'b1;
        maintenance_bank <= request_bank[1];
      end else if (precharge_found[0]) begin
        maintenance_kind <= CMD_PREPB;
        maintenance_rank <= 1'b0;
        maintenance_bank_group <= precharge_bank[0][4:2];
        maintenance_bank <= precharge_bank[0][1:0];
      end else if (precharge_found[1]) begin
        maintenance_kind <= CMD_PREPB;
        maintenance_rank <= 1'b1;
        maintenance_bank_group <= precharge_bank[1][4:2];
        maintenance_bank <= precharge_bank[1][1:0];
      end else begin
        maintenance_valid <= 1'b0;
        maintenance_kind <= CMD_NONE;
      end

      for (int b = 0; b < 64; b++) begin
        activate_block[b] <= (request_pressing[b / 32] & in_set[b]) | (activations[b] >= timing.raammt);
        column_block[b] <= request_pressing[b / 32] & in_set[b];
      end
    end
  end

  // REFsb bank pointers
  always_ff @(posedge gated_clk) begin
    for (int r = 0; r < 2; r++) begin
      if (dram_reset) begin
        bank_pointer[r] <= '0;
      end else if (counted && issued_kind == CMD_REFSB && issued_rank == 1'(r)) begin
        bank_pointer[r] <= bank_pointer[r] + 2'd1;
      end
    end
  end

endmodule
