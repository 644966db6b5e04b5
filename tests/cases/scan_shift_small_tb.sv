// Scan shift through the small netlists of the bad-input cases
`timescale 1ps/1ps

module scan_shift_small_tb;

  localparam int PERIOD = 10000;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic [1:0] scan_in;
  logic [1:0] scan_out;
  logic data_out;

  always #(PERIOD / 2) clk = ~clk;

  scan_shift_small dut (
    .clk       (clk),
    .scan_en   (1'b1),
    .test_mode (1'b1),
    .data_in   (1'b0),
    .data_out  (data_out),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  scan_shift_checker #(.PERIOD(PERIOD)) shift_check (
    .clk      (clk),
    .start    (start),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  initial begin
    repeat (2) @(posedge clk);
    start = 1'b1;
  end

  // Watchdog
  initial begin
    #((2 * scan_plan::SCAN_LONGEST + 1000) * PERIOD);
    $error("watchdog: the shift did not finish");
    $display("SCAN SHIFT: FAIL watchdog");
    $finish;
  end

endmodule
