// Subchannel register map and event counters, on the free clock
module partition_registers
  import subchannel_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        access_valid,
  input  logic        access_write,
  input  logic [5:0]  access_addr,
  // Bits above the widest field are never stored
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] access_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        reg_ready,
  output logic [31:0] reg_rdata,

  output timing_t     timing,

  input  logic        read_issued,
  input  logic        write_issued,
  input  logic        activate_issued,
  input  logic        refresh_issued,

  input  logic [5:0]  read_entries,
  input  logic [5:0]  write_entries,
  input  logic        ready,
  input  logic        idle
);

  // Word offsets
  localparam logic [5:0] ADDR_T_RCD      = 6'h00;
  localparam logic [5:0] ADDR_T_RP       = 6'h01;
  localparam logic [5:0] ADDR_T_RAS      = 6'h02;
  localparam logic [5:0] ADDR_T_RTP      = 6'h03;
  localparam logic [5:0] ADDR_T_WRPRE    = 6'h04;
  localparam logic [5:0] ADDR_T_CCD_S    = 6'h05;
  localparam logic [5:0] ADDR_T_CCD_L    = 6'h06;
  localparam logic [5:0] ADDR_T_RRD_S    = 6'h07;
  localparam logic [5:0] ADDR_T_RRD_L    = 6'h08;
  localparam logic [5:0] ADDR_T_FAW      = 6'h09;
  localparam logic [5:0] ADDR_T_WTR_S    = 6'h0A;
  localparam logic [5:0] ADDR_T_WTR_L    = 6'h0B;
  localparam logic [5:0] ADDR_T_RTW      = 6'h0C;
  localparam logic [5:0] ADDR_T_RANK     = 6'h0D;
  localparam logic [5:0] ADDR_T_RFC      = 6'h0E;
  localparam logic [5:0] ADDR_T_RFCSB    = 6'h0F;
  localparam logic [5:0] ADDR_RL         = 6'h10;
  localparam logic [5:0] ADDR_WL         = 6'h11;
  localparam logic [5:0] ADDR_RAAIMT     = 6'h12;
  localparam logic [5:0] ADDR_RAAMMT     = 6'h13;
  localparam logic [5:0] ADDR_WR_HIGH    = 6'h14;
  localparam logic [5:0] ADDR_WR_LOW     = 6'h15;
  localparam logic [5:0] ADDR_URGENT_QOS = 6'h16;
  localparam logic [5:0] ADDR_AGE_LIMIT  = 6'h17;
  localparam logic [5:0] ADDR_READS      = 6'h18;
  localparam logic [5:0] ADDR_WRITES     = 6'h19;
  localparam logic [5:0] ADDR_ACTIVATES  = 6'h1A;
  localparam logic [5:0] ADDR_REFRESHES  = 6'h1B;
  localparam logic [5:0] ADDR_STATUS     = 6'h1C;

  logic        write_access;
  logic [31:0] reads;
  logic [31:0] writes;
  logic [31:0] activates;
  logic [31:0] refreshes;
  logic [31:0] status;
  logic [31:0] read_value;

  assign write_access = access_valid & access_write;

  // Timing parameters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timing.t_rcd <= 6'd17;
      timing.t_rp <= 6'd17;
      timing.t_ras <= 7'd34;
      timing.t_rtp <= 5'd8;
      timing.t_wrpre <= 7'd51;
      timing.t_ccd_s <= 4'd2;
      timing.t_ccd_l <= 4'd6;
      timing.t_rrd_s <= 4'd2;
      timing.t_rrd_l <= 4'd6;
      timing.t_faw <= 6'd12;
      timing.t_wtr_s <= 6'd22;
      timing.t_wtr_l <= 6'd29;
      timing.t_rtw <= 5'd4;
      timing.t_rank <= 4'd3;
      timing.t_rfc <= 10'd310;
      timing.t_rfcsb <= 9'd137;
      timing.rl <= 5'd15;
      timing.wl <= 5'd14;
      timing.raaimt <= 8'd32;
      timing.raammt <= 8'd96;
      timing.wr_high <= 6'(QUEUE_DEPTH * 3 / 4);
      timing.wr_low <= 6'(QUEUE_DEPTH / 4);
      timing.urgent_qos <= 4'd12;
      timing.age_limit <= 12'd1024;
    end else if (write_access) begin
      case (access_addr)
        ADDR_T_RCD: timing.t_rcd <= access_wdata[5:0];
        ADDR_T_RP: timing.t_rp <= access_wdata[5:0];
        ADDR_T_RAS: timing.t_ras <= access_wdata[6:0];
        ADDR_T_RTP: timing.t_rtp <= access_wdata[4:0];
        ADDR_T_WRPRE: timing.t_wrpre <= access_wdata[6:0];
        ADDR_T_CCD_S: timing.t_ccd_s <= access_wdata[3:0];
        ADDR_T_CCD_L: timing.t_ccd_l <= access_wdata[3:0];
        ADDR_T_RRD_S: timing.t_rrd_s <= access_wdata[3:0];
        ADDR_T_RRD_L: timing.t_rrd_l <= access_wdata[3:0];
        ADDR_T_FAW: timing.t_faw <= access_wdata[5:0];
        ADDR_T_WTR_S: timing.t_wtr_s <= access_wdata[5:0];
        ADDR_T_WTR_L: timing.t_wtr_l <= access_wdata[5:0];
        ADDR_T_RTW: timing.t_rtw <= access_wdata[4:0];
        ADDR_T_RANK: timing.t_rank <= access_wdata[3:0];
        ADDR_T_RFC: timing.t_rfc <= access_wdata[9:0];
        ADDR_T_RFCSB: timing.t_rfcsb <= access_wdata[8:0];
        ADDR_RL: timing.rl <= access_wdata[4:0];
        ADDR_WL: timing.wl <= access_wdata[4:0];
        ADDR_RAAIMT: timing.raaimt <= access_wdata[7:0];
        ADDR_RAAMMT: timing.raammt <= access_wdata[7:0];
        ADDR_WR_HIGH: timing.wr_high <= access_wdata[5:0];
        ADDR_WR_LOW: timing.wr_low <= access_wdata[5:0];
        ADDR_URGENT_QOS: timing.urgent_qos <= access_wdata[3:0];
        ADDR_AGE_LIMIT: timing.age_limit <= access_wdata[11:0];
        default: ;
      endcase
    end
  end

  // Command counters
  // The event pulses are registered first, so the 32-bit increments start
  // from local flops and not from the picker's decode.
  logic read_event;
  logic write_event;
  logic activate_event;
  logic refresh_event;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_event <= 1'b0;
      write_event <= 1'b0;
      activate_event <= 1'b0;
      refresh_event <= 1'b0;
    end else begin
      read_event <= read_issued;
      write_event <= write_issued;
      activate_event <= activate_issued;
      refresh_event <= refresh_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reads <= '0;
      writes <= '0;
      activates <= '0;
      refreshes <= '0;
    end else begin
      if (read_event) begin
        reads <= reads + 32'd1;
      end
      if (write_event) begin
        writes <= writes + 32'd1;
      end
      if (activate_event) begin
        activates <= activates + 32'd1;
      end
      if (refresh_event) begin
        refreshes <= refreshes + 32'd1;
      end
    end
  end

  // Read data
  assign status = {14'd0, idle, ready, 2'd0, write_entries, 2'd0, read_entries};

  always_comb begin
    case (access_addr)
      ADDR_T_RCD: read_value = {26'd0, timing.t_rcd};
      ADDR_T_RP: read_value = {26'd0, timing.t_rp};
      ADDR_T_RAS: read_value = {25'd0, timing.t_ras};
      ADDR_T_RTP: read_value = {27'd0, timing.t_rtp};
      ADDR_T_WRPRE: read_value = {25'd0, timing.t_wrpre};
      ADDR_T_CCD_S: read_value = {28'd0, timing.t_ccd_s};
      ADDR_T_CCD_L: read_value = {28'd0, timing.t_ccd_l};
      ADDR_T_RRD_S: read_value = {28'd0, timing.t_rrd_s};
      ADDR_T_RRD_L: read_value = {28'd0, timing.t_rrd_l};
      ADDR_T_FAW: read_value = {26'd0, timing.t_faw};
      ADDR_T_WTR_S: read_value = {26'd0, timing.t_wtr_s};
      ADDR_T_WTR_L: read_value = {26'd0, timing.t_wtr_l};
      ADDR_T_RTW: read_value = {27'd0, timing.t_rtw};
      ADDR_T_RANK: read_value = {28'd0, timing.t_rank};
      ADDR_T_RFC: read_value = {22'd0, timing.t_rfc};
      ADDR_T_RFCSB: read_value = {23'd0, timing.t_rfcsb};
      ADDR_RL: read_value = {27'd0, timing.rl};
      ADDR_WL: read_value = {27'd0, timing.wl};
      ADDR_RAAIMT: read_value = {24'd0, timing.raaimt};
      ADDR_RAAMMT: read_value = {24'd0, timing.raammt};
      ADDR_WR_HIGH: read_value = {26'd0, timing.wr_high};
      ADDR_WR_LOW: read_value = {26'd0, timing.wr_low};
      ADDR_URGENT_QOS: read_value = {28'd0, timing.urgent_qos};
      ADDR_AGE_LIMIT: read_value = {20'd0, timing.age_limit};
      ADDR_READS: read_value = reads;
      ADDR_WRITES: read_value = writes;
      ADDR_ACTIVATES: read_value = activates;
      ADDR_REFRESHES: read_value = refreshes;
      ADDR_STATUS: read_value = status;
      default: read_value = '0;
    endcase
  end

  // Bus response
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_ready <= 1'b0;
      reg_rdata <= '0;
    end else begin
      reg_ready <= access_valid;
      if (access_valid) begin
        reg_rdata <= access_write ? 32'd0 : read_value;
      end
    end
  end

endmodule
