// Switching activity of one scope, for the power reports

`ifndef ACTIVITY_SCOPE
`define ACTIVITY_SCOPE bannerstone_tb.dut.u_subchannel0
`endif

module activity_dump;

  string file;

  initial begin
    if ($value$plusargs("activity_vcd=%s", file)) begin
      $dumpfile(file);
      $dumpvars(0, `ACTIVITY_SCOPE);
    end
  end

endmodule
