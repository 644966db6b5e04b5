// Scan shift through the top's netlist with its four partitions
`timescale 1ps/1ps

module scan_shift_top_tb;

  localparam int PERIOD = 10000;

  // The tester drives clk and pclk with one waveform in shift mode, so every chain shifts together.
  logic clk = 1'b0;
  logic start = 1'b0;
  logic [16:0] scan_in;
  logic [16:0] scan_out;

  always #(PERIOD / 2) clk = ~clk;

  // Functional inputs are held at 0, since shift mode ignores them.
  bannerstone_sch dut (
    .clk                (clk),
    .rst_n              (1'b1),
    .pclk               (clk),
    .presetn            (1'b1),
    .scan_en            (1'b1),
    .test_mode          (1'b1),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .mesh0_req_valid    (1'b0),
    .mesh0_req_write    (1'b0),
    .mesh0_req_addr     (40'd0),
    .mesh0_req_source   (8'd0),
    .mesh0_req_tag      (12'd0),
    .mesh0_req_qos      (4'd0),
    .mesh0_req_wdata    (512'd0),
    .mesh0_req_wstrb    (64'd0),
    .mesh0_rsp_ready    (1'b0),
    .mesh1_req_valid    (1'b0),
    .mesh1_req_write    (1'b0),
    .mesh1_req_addr     (40'd0),
    .mesh1_req_source   (8'd0),
    .mesh1_req_tag      (12'd0),
    .mesh1_req_qos      (4'd0),
    .mesh1_req_wdata    (512'd0),
    .mesh1_req_wstrb    (64'd0),
    .mesh1_rsp_ready    (1'b0),
    .dfi0_init_complete (1'b0),
    .dfi1_init_complete (1'b0),
    .dfi2_init_complete (1'b0),
    .dfi3_init_complete (1'b0),
    .apb_paddr          (12'd0),
    .apb_psel           (1'b0),
    .apb_penable        (1'b0),
    .apb_pwrite         (1'b0),
    .apb_pwdata         (32'd0),
    .mbist_start        (1'b0)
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
