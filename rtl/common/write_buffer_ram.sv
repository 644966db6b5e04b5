// Write-buffer macro with its BIST access multiplexer
module write_buffer_ram (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [6:0]  wr_addr,
  input  logic [63:0] wr_data,
  input  logic [63:0] wr_mask,
  input  logic        rd_en,
  input  logic [6:0]  rd_addr,
  output logic [63:0] rd_data,
  input  logic        bist_active,
  input  logic        bist_wr_en,
  input  logic [6:0]  bist_wr_addr,
  input  logic [63:0] bist_wr_data,
  input  logic [63:0] bist_wr_mask,
  input  logic        bist_rd_en,
  input  logic [6:0]  bist_rd_addr
);

  logic        macro_wr_en;
  logic [6:0]  macro_wr_addr;
  logic [63:0] macro_wr_data;
  logic [63:0] macro_wr_mask;
  logic        macro_rd_en;
  logic [6:0]  macro_rd_addr;

  assign macro_wr_en   = bist_active ? bist_wr_en   : wr_en;
  assign macro_wr_addr = bist_active ? bist_wr_addr : wr_addr;
  assign macro_wr_data = bist_active ? bist_wr_data : wr_data;
  assign macro_wr_mask = bist_active ? bist_wr_mask : wr_mask;
  assign macro_rd_en   = bist_active ? bist_rd_en   : rd_en;
  assign macro_rd_addr = bist_active ? bist_rd_addr : rd_addr;

  sram_2p_128x64 u_macro (
    .clk     (clk),
    .wr_en   (macro_wr_en),
    .wr_addr (macro_wr_addr),
    .wr_data (macro_wr_data),
    .wr_mask (macro_wr_mask),
    .rd_en   (macro_rd_en),
    .rd_addr (macro_rd_addr),
    .rd_data (rd_data)
  );

endmodule
