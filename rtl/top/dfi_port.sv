// Output registers of one subchannel's DFI port, beside its south pins
module dfi_port (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [55:0]  sub_address,
  input  logic [7:0]   sub_cs_n,
  input  logic         sub_wrdata_en,
  input  logic [255:0] sub_wrdata,
  input  logic [31:0]  sub_wrdata_mask,
  input  logic         sub_rddata_en,
  input  logic [8:0]   sub_rddata_handle,
  output logic         sub_init_complete,

  output logic [55:0]  dfi_address,
  output logic [7:0]   dfi_cs_n,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_mask,
  output logic         dfi_rddata_en,
  output logic [8:0]   dfi_rddata_handle,
  input  logic         dfi_init_complete
);

  // Command and enables
  // These go idle at the first edge of a reset, before the subchannel's own
  // registers have seen it. The subchannel counts in its refresh state only the
  // commands that this register takes, so its rst_n must be a copy of the
  // subchannel's.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_address <= '0;
      dfi_cs_n <= '1;
      dfi_wrdata_en <= 1'b0;
      dfi_rddata_en <= 1'b0;
    end else begin
      dfi_address <= sub_address;
      dfi_cs_n <= sub_cs_n;
      dfi_wrdata_en <= sub_wrdata_en;
      dfi_rddata_en <= sub_rddata_en;
    end
  end

  // Data
  always_ff @(posedge clk) begin
    dfi_wrdata <= sub_wrdata;
    dfi_wrdata_mask <= sub_wrdata_mask;
    dfi_rddata_handle <= sub_rddata_handle;
  end

  // PHY status
  always_ff @(posedge clk) begin
    sub_init_complete <= dfi_init_complete;
  end

endmodule
