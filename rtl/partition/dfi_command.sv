// DFI command formatting and write-data and read-enable timing.
// The picked command is encoded into phase 0 (and phase 1 for ACT, RD and WR)
// and registered onto the DFI outputs. A WR or RD also enters a delay line that
// is loaded at a tap set by WL or RL and shifts toward stage 0, so the bursts
// leave from fixed stages whatever the latency is.
module dfi_command
  import subchannel_pkg::*;
(
  input  logic           clk,
  input  logic           rst_n,
  // Only RL and WL are used, and init_done is not needed because the start-up
  // sequence holds every command back until the PHY has initialised the DRAM.
  /* verilator lint_off UNUSEDSIGNAL */
  input  timing_t        timing,
  input  logic           init_done,
  /* verilator lint_on UNUSEDSIGNAL */

  input  logic           command_valid,
  input  command_t       command,

  output logic [55:0]    dfi_address,
  output logic [7:0]     dfi_cs_n,
  output logic           dfi_wrdata_en,
  output logic [255:0]   dfi_wrdata,
  output logic [31:0]    dfi_wrdata_mask,
  output logic           dfi_rddata_en,
  output logic [8:0]     dfi_rddata_handle,

  output logic           rd_valid,
  output logic [5:0]     rd_line,
  output logic           rd_beat,
  input  logic [255:0]   rd_data,
  input  logic [31:0]    rd_mask,
  output logic           free_valid,
  output logic [5:0]     free_line,

  output logic           busy
);

  // Stages for WL and RL up to 31
  localparam int WRITE_STAGES = 29;
  localparam int READ_STAGES = 31;

  localparam logic [4:0] OPCODE_ACT = 5'b00000;
  localparam logic [4:0] OPCODE_RD  = 5'b11101;
  localparam logic [4:0] OPCODE_WR  = 5'b01101;
  localparam logic [4:0] OPCODE_PRE = 5'b11011;
  localparam logic [4:0] OPCODE_REF = 5'b10011;
  localparam logic [4:0] OPCODE_RFM = 5'b10111;

  logic [13:0] phase0_next;
  logic [13:0] phase1_next;
  logic        issue;
  logic        issue_write;
  logic        issue_read;

  logic [13:0] phase0;
  logic [13:0] phase1;
  logic [1:0]  phase0_cs_n;
  logic        command_out;

  assign issue = command_valid & (command.kind != CMD_NONE);
  assign issue_write = command_valid & (command.kind == CMD_WR);
  assign issue_read = command_valid & (command.kind == CMD_RD);

  // Phase encoding
  always_comb begin
    phase0_next = '0;
    phase1_next = '0;
    case (command.kind)
      CMD_ACT: begin
        phase0_next = {command.row[3:0], command.bank_group, command.bank, OPCODE_ACT};
        phase1_next = command.row[17:4];
      end
      CMD_RD: begin
        phase0_next = {4'd0, command.bank_group, command.bank, OPCODE_RD};
        phase1_next = {3'd0, ~command.auto_precharge, 4'd0, command.column};
      end
      CMD_WR: begin
        phase0_next = {4'd0, command.bank_group, command.bank, OPCODE_WR};
        phase1_next = {3'd0, ~command.auto_precharge, 4'd0, command.column};
      end
      CMD_PREPB: phase0_next = {3'd0, 1'b0, command.bank_group, command.bank, OPCODE_PRE};
      CMD_PREAB: phase0_next = {3'd0, 1'b1, 5'd0, OPCODE_PRE};
      CMD_REFAB: phase0_next = {3'd0, 1'b1, 5'd0, OPCODE_REF};
      CMD_REFSB: phase0_next = {3'd0, 1'b0, 3'd0, command.bank, OPCODE_REF};
      CMD_RFMSB: phase0_next = {7'd0, command.bank, OPCODE_RFM};
      default: ;
    endcase
  end

  // Command phase register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase0 <= '0;
      phase1 <= '0;
      phase0_cs_n <= 2'b11;
      command_out <= 1'b0;
    end else begin
      command_out <= issue;
      if (issue) begin
        phase0 <= phase0_next;
        phase1 <= phase1_next;
        phase0_cs_n <= command.rank ? 2'b01 : 2'b10;
      end else begin
        phase0 <= '0;
        phase1 <= '0;
        phase0_cs_n <= 2'b11;
      end
    end
  end

  assign dfi_address = {28'd0, phase1, phase0};
  assign dfi_cs_n = {6'b11_1111, phase0_cs_n};

  // Write delay line
  // A WR loaded at stage WL-3 reaches stage 0 in time for the two buffer reads,
  // the buffer's read cycle and the output register.
  logic [4:0]              write_tap;
  logic [WRITE_STAGES-1:0] write_stage_valid;
  logic [WRITE_STAGES-1:0] write_shift_valid;
  logic [5:0]              write_stage_line [WRITE_STAGES];

  assign write_tap = timing.wl - 5'd3;
  assign write_shift_valid = {1'b0, write_stage_valid[WRITE_STAGES-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_stage_valid <= '0;
    end else begin
      for (int stage = 0; stage < WRITE_STAGES; stage++) begin
        write_stage_valid[stage] <= (issue_write && write_tap == 5'(stage)) || write_shift_valid[stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < WRITE_STAGES - 1; stage++) begin
      if (issue_write && write_tap == 5'(stage)) begin
        write_stage_line[stage] <= command.line;
      end else if (write_stage_valid[stage + 1]) begin
        write_stage_line[stage] <= write_stage_line[stage + 1];
      end
    end
    if (issue_write && write_tap == 5'(WRITE_STAGES - 1)) begin
      write_stage_line[WRITE_STAGES - 1] <= command.line;
    end
  end

  // Write buffer reads, beat 0 then beat 1
  logic data_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_valid <= 1'b0;
      rd_beat <= 1'b0;
      data_ready <= 1'b0;
      free_valid <= 1'b0;
    end else begin
      rd_valid <= write_stage_valid[0] | (rd_valid & ~rd_beat);
      rd_beat <= rd_valid & ~rd_beat;
      data_ready <= rd_valid;
      free_valid <= rd_valid & rd_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (write_stage_valid[0]) begin
      rd_line <= write_stage_line[0];
    end
    if (rd_valid & rd_beat) begin
      free_line <= rd_line;
    end
  end

  // Write data output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_wrdata_en <= 1'b0;
      dfi_wrdata_mask <= '1;
    end else begin
      dfi_wrdata_en <= data_ready;
      if (data_ready) begin
        dfi_wrdata_mask <= rd_mask;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (data_ready) begin
      dfi_wrdata <= rd_data;
    end
  end

  // Read delay line
  // A RD loaded at stage RL-1 reaches stage 0 one cycle before its enable.
  logic [4:0]             read_tap;
  logic [READ_STAGES-1:0] read_stage_valid;
  logic [READ_STAGES-1:0] read_shift_valid;
  logic [8:0]             read_stage_handle [READ_STAGES];
  logic                   rddata_second;

  assign read_tap = timing.rl - 5'd1;
  assign read_shift_valid = {1'b0, read_stage_valid[READ_STAGES-1:1]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage_valid <= '0;
    end else begin
      for (int stage = 0; stage < READ_STAGES; stage++) begin
        read_stage_valid[stage] <= (issue_read && read_tap == 5'(stage)) || read_shift_valid[stage];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < READ_STAGES - 1; stage++) begin
      if (issue_read && read_tap == 5'(stage)) begin
        read_stage_handle[stage] <= {command.port, command.slot};
      end else if (read_stage_valid[stage + 1]) begin
        read_stage_handle[stage] <= read_stage_handle[stage + 1];
      end
    end
    if (issue_read && read_tap == 5'(READ_STAGES - 1)) begin
      read_stage_handle[READ_STAGES - 1] <= {command.port, command.slot};
    end
  end

  // Read enable output
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_rddata_en <= 1'b0;
      rddata_second <= 1'b0;
      dfi_rddata_handle <= '0;
    end else begin
      dfi_rddata_en <= read_stage_valid[0] | (dfi_rddata_en & ~rddata_second);
      rddata_second <= dfi_rddata_en & ~rddata_second;
      if (read_stage_valid[0]) begin
        dfi_rddata_handle <= read_stage_handle[0];
      end
    end
  end

  // Activity for the root clock gate
  // The flag is registered to keep the gate enable shallow. It stays set for
  // one cycle after the last change, and command_valid covers the cycle before
  // the first.
  logic in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_flight <= 1'b0;
    end else begin
      in_flight <= issue
                 | command_out
                 | (|write_stage_valid)
                 | rd_valid
                 | data_ready
                 | free_valid
                 | dfi_wrdata_en
                 | (|read_stage_valid)
                 | dfi_rddata_en;
    end
  end

  assign busy = in_flight | command_valid;

endmodule
