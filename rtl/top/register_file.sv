// Top registers and the register bus to the four subchannels.
// An access from the APB bridge is decoded here. A top register answers in the
// next cycle, and a subchannel window sends one reg_valid pulse to its
// subchannel and waits for the reg_ready pulse that carries the read data.
module register_file (
  input  logic            clk,
  input  logic            rst_n,

  input  logic            access_valid,
  input  logic            access_write,
  input  logic [9:0]      access_address,
  input  logic [31:0]     access_wdata,
  output logic            access_done,
  output logic [31:0]     access_rdata,
  output logic            access_error,

  output logic [3:0]      reg_valid,
  output logic            reg_write,
  output logic [5:0]      reg_addr,
  output logic [31:0]     reg_wdata,
  input  logic [3:0]      reg_ready,
  input  logic [3:0][31:0] reg_rdata,

  output logic            mbist_request,
  output logic            refresh_enable,
  output logic [15:0]     refresh_interval,

  input  logic            ready,
  input  logic            mbist_done,
  input  logic            mbist_fail,
  input  logic            quiesced,
  input  logic [17:0]     mbist_fail_map,
  input  logic [1:0]      accepted_read,
  input  logic [1:0]      accepted_write
);

  localparam logic [31:0] BLOCK_ID = 32'h5343_4801;

  localparam logic [2:0] INDEX_ID = 3'd0;
  localparam logic [2:0] INDEX_CONTROL = 3'd1;
  localparam logic [2:0] INDEX_STATUS = 3'd2;
  localparam logic [2:0] INDEX_MBIST_FAIL = 3'd3;
  localparam logic [2:0] INDEX_REFRESH_INTERVAL = 3'd4;
  localparam logic [2:0] INDEX_READS_ACCEPTED = 3'd5;
  localparam logic [2:0] INDEX_WRITES_ACCEPTED = 3'd6;

  // Address decode
  // The access address is the word address, byte address bits 11:2.
  logic       window_hit;
  logic [1:0] window_subchannel;
  logic       top_hit;
  logic [2:0] top_index;

  assign window_hit = access_address[9:8] == 2'b01;
  assign window_subchannel = access_address[7:6];
  assign top_index = access_address[2:0];
  assign top_hit = (access_address[9:3] == '0) & (top_index != 3'd7);

  // Accepted request counters
  // The ports' pulses are added up and registered first, so a request is
  // counted a cycle after its acceptance and the counter's carry has the
  // whole cycle.
  logic [1:0]  read_increment;
  logic [1:0]  write_increment;
  logic [31:0] reads_accepted;
  logic [31:0] writes_accepted;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_increment <= '0;
      write_increment <= '0;
      reads_accepted <= '0;
      writes_accepted <= '0;
    end else begin
      read_increment <= 2'(accepted_read[0]) + 2'(accepted_read[1]);
      write_increment <= 2'(accepted_write[0]) + 2'(accepted_write[1]);
      reads_accepted <= reads_accepted + 32'(read_increment);
      writes_accepted <= writes_accepted + 32'(write_increment);
    end
  end

  // Writable registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mbist_request <= 1'b0;
      refresh_enable <= 1'b1;
      refresh_interval <= 16'd4096;
    end else if (access_valid && access_write && top_hit) begin
      if (top_index == INDEX_CONTROL) begin
        mbist_request <= access_wdata[0];
        refresh_enable <= access_wdata[1];
      end
      if (top_index == INDEX_REFRESH_INTERVAL) begin
        refresh_interval <= access_wdata[15:0];
      end
    end
  end

  // Read values
  logic [31:0] top_value;

  always_comb begin
    case (top_index)
      INDEX_ID: top_value = BLOCK_ID;
      INDEX_CONTROL: top_value = {30'd0, refresh_enable, mbist_request};
      INDEX_STATUS: top_value = {28'd0, quiesced, mbist_fail, mbist_done, ready};
      INDEX_MBIST_FAIL: top_value = {14'd0, mbist_fail_map};
      INDEX_REFRESH_INTERVAL: top_value = {16'd0, refresh_interval};
      INDEX_READS_ACCEPTED: top_value = reads_accepted;
      INDEX_WRITES_ACCEPTED: top_value = writes_accepted;
      default: top_value = '0;
    endcase
  end

  // Register bus
  logic       waiting;
  logic [1:0] waiting_subchannel;

  always_ff @(posedge clk) begin
    if (access_valid && window_hit) begin
      reg_write <= access_write;
      reg_addr <= access_address[5:0];
      reg_wdata <= access_wdata;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reg_valid <= '0;
      waiting <= 1'b0;
      waiting_subchannel <= '0;
      access_done <= 1'b0;
      access_rdata <= '0;
      access_error <= 1'b0;
    end else begin
      reg_valid <= '0;
      access_done <= 1'b0;
      if (access_valid && window_hit) begin
        reg_valid[window_subchannel] <= 1'b1;
        waiting <= 1'b1;
        waiting_subchannel <= window_subchannel;
      end else if (access_valid) begin
        access_done <= 1'b1;
        access_rdata <= (top_hit && !access_write) ? top_value : '0;
        access_error <= ~top_hit;
      end
      if (waiting && reg_ready[waiting_subchannel]) begin
        waiting <= 1'b0;
        access_done <= 1'b1;
        access_rdata <= reg_rdata[waiting_subchannel];
        access_error <= 1'b0;
      end
    end
  end

endmodule
