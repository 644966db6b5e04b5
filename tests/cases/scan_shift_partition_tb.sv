// Scan shift through the partition's netlist
`timescale 1ps/1ps

module scan_shift_partition_tb;

  localparam int PERIOD = 10000;

  logic clk = 1'b0;
  logic start = 1'b0;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held at 0, since shift mode ignores them.
  subchannel_scheduler dut (
    .clk               (clk),
    .rst_n             (1'b1),
    .scan_en           (1'b1),
    .test_mode         (1'b1),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .dfi_init_complete (1'b0),
    .mbist_run         (1'b0),
    .reg_valid         (1'b0),
    .reg_write         (1'b0),
    .reg_addr          (6'd0),
    .reg_wdata         (32'd0),
    .req_valid         (1'b0),
    .req_write         (1'b0),
    .req_port          (1'b0),
    .req_rank          (1'b0),
    .req_wbeat         (1'b0),
    .req_bank          (2'd0),
    .req_bank_group    (3'd0),
    .req_column        (6'd0),
    .req_qos           (4'd0),
    .req_row           (18'd0),
    .req_slot          (8'd0),
    .req_wdata         (256'd0),
    .req_wstrb         (32'd0),
    .ref_due           (2'd0)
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
