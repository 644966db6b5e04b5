// Drives the top's mesh0_req_ready unknown after reset, which the four-state reset check must catch
`timescale 1ps/1ps

module reset_xcheck_plant;

  initial begin
    wait (reset_xcheck_tb.watching);
    #1000;
    force reset_xcheck_tb.dut.mesh0_req_ready = 1'bx;
  end

endmodule
