// Reset synchronizer: asserts at once, releases on the second rising edge
module reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  input  logic test_mode,
  output logic sync_rst_n
);

  logic stage0_qn;
  logic stage1_qn;

  // Both cells have QN outputs. The first is cleared by the reset (QN high) and
  // the second is set (QN low), so the pair needs no inverter.
  DFFASRHQNx1_ASAP7_75t_R u_stage0 (
    .CLK    (clk),
    .D      (1'b1),
    .RESETN (async_rst_n),
    .SETN   (1'b1),
    .QN     (stage0_qn)
  );

  DFFASRHQNx1_ASAP7_75t_R u_stage1 (
    .CLK    (clk),
    .D      (stage0_qn),
    .RESETN (1'b1),
    .SETN   (async_rst_n),
    .QN     (stage1_qn)
  );

  // Tester drives the reset directly in test mode
  assign sync_rst_n = test_mode ? async_rst_n : stage1_qn;

endmodule
