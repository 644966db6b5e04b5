// Register stage on one subchannel's returns, register reads and BIST results, against its north edge
module return_stage (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        sub_rd_issue,
  input  logic        sub_rd_rank,
  input  logic        sub_rd_port,
  input  logic [7:0]  sub_rd_slot,
  input  logic        sub_wr_free,
  input  logic        sub_wr_free_rank,
  input  logic        sub_wr_merge,
  input  logic        sub_wr_merge_rank,
  input  logic        sub_ready,
  input  logic        sub_idle,
  input  logic        sub_reg_ready,
  input  logic [31:0] sub_reg_rdata,
  input  logic        sub_mbist_done,
  input  logic [3:0]  sub_mbist_fail,

  output logic        rd_issue,
  output logic        rd_rank,
  output logic        rd_port,
  output logic [7:0]  rd_slot,
  output logic        wr_free,
  output logic        wr_free_rank,
  output logic        wr_merge,
  output logic        wr_merge_rank,
  output logic        ready,
  output logic        idle,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        mbist_done,
  output logic [3:0]  mbist_fail
);

  // Pulses and levels
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rd_issue <= 1'b0;
      wr_free <= 1'b0;
      wr_merge <= 1'b0;
      ready <= 1'b0;
      idle <= 1'b0;
      reg_ready <= 1'b0;
      mbist_done <= 1'b0;
    end else begin
      rd_issue <= sub_rd_issue;
      wr_free <= sub_wr_free;
      wr_merge <= sub_wr_merge;
      ready <= sub_ready;
      idle <= sub_idle;
      reg_ready <= sub_reg_ready;
      mbist_done <= sub_mbist_done;
    end
  end

  // Fields that go with them
  always_ff @(posedge clk) begin
    rd_rank <= sub_rd_rank;
    rd_port <= sub_rd_port;
    rd_slot <= sub_rd_slot;
    wr_free_rank <= sub_wr_free_rank;
    wr_merge_rank <= sub_wr_merge_rank;
    reg_rdata <= sub_reg_rdata;
    mbist_fail <= sub_mbist_fail;
  end

endmodule
