// Read-tracker macro with its BIST access multiplexer
module tracker_ram (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wr_data,
  output logic [63:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_ce,
  input  logic        bist_we,
  input  logic [7:0]  bist_addr,
  input  logic [63:0] bist_wr_data
);

  logic        macro_ce;
  logic        macro_we;
  logic [7:0]  macro_addr;
  logic [63:0] macro_wr_data;

  assign macro_ce      = bist_active ? bist_ce      : ce;
  assign macro_we      = bist_active ? bist_we      : we;
  assign macro_addr    = bist_active ? bist_addr    : addr;
  assign macro_wr_data = bist_active ? bist_wr_data : wr_data;

  sram_1p_256x64 u_macro (
    .clk     (clk),
    .ce      (macro_ce),
    .we      (macro_we),
    .addr    (macro_addr),
    .wr_data (macro_wr_data),
    .rd_data (rd_data)
  );

endmodule
