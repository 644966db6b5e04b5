// Four-state check that no control output of the top is unknown after the minimum-length resets
`timescale 1ps/1ps

module reset_xcheck_tb;

  // Minimum assertion of each reset, from the interface specification
  localparam int RESET_CLK_CYCLES  = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  // The start-up sequence takes about 380 cycles, so the watch runs well past it.
  localparam int WATCH_CYCLES      = 600;
  localparam logic [31:0] BLOCK_ID = 32'h5343_4801;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic init_complete;
  logic presetn;

  always #476 clk = ~clk;
  always #5000 pclk = ~pclk;

  logic [1:0]         req_ready;
  logic [1:0]         rsp_valid;
  logic [1:0]         rsp_write;
  logic [1:0][7:0]    rsp_source;
  logic [1:0][11:0]   rsp_tag;
  logic [1:0][7:0]    rsp_slot;
  logic [3:0][55:0]   dfi_address;
  logic [3:0][7:0]    dfi_cs_n;
  logic [3:0]         dfi_wrdata_en;
  logic [3:0][255:0]  dfi_wrdata;
  logic [3:0][31:0]   dfi_wrdata_mask;
  logic [3:0]         dfi_rddata_en;
  logic [3:0][8:0]    dfi_rddata_handle;
  logic [11:0]        apb_paddr = '0;
  logic               apb_psel = 1'b0;
  logic               apb_penable = 1'b0;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic [16:0]        scan_out;
  logic               mbist_done;
  logic               mbist_fail;

  bannerstone_sch dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .mesh0_req_valid     (1'b0),
    .mesh0_req_ready     (req_ready[0]),
    .mesh0_req_write     (1'b0),
    .mesh0_req_addr      (40'd0),
    .mesh0_req_source    (8'd0),
    .mesh0_req_tag       (12'd0),
    .mesh0_req_qos       (4'd0),
    .mesh0_req_wdata     (512'd0),
    .mesh0_req_wstrb     (64'd0),
    .mesh0_rsp_valid     (rsp_valid[0]),
    .mesh0_rsp_ready     (1'b1),
    .mesh0_rsp_write     (rsp_write[0]),
    .mesh0_rsp_source    (rsp_source[0]),
    .mesh0_rsp_tag       (rsp_tag[0]),
    .mesh0_rsp_slot      (rsp_slot[0]),
    .mesh1_req_valid     (1'b0),
    .mesh1_req_ready     (req_ready[1]),
    .mesh1_req_write     (1'b0),
    .mesh1_req_addr      (40'd0),
    .mesh1_req_source    (8'd0),
    .mesh1_req_tag       (12'd0),
    .mesh1_req_qos       (4'd0),
    .mesh1_req_wdata     (512'd0),
    .mesh1_req_wstrb     (64'd0),
    .mesh1_rsp_valid     (rsp_valid[1]),
    .mesh1_rsp_ready     (1'b1),
    .mesh1_rsp_write     (rsp_write[1]),
    .mesh1_rsp_source    (rsp_source[1]),
    .mesh1_rsp_tag       (rsp_tag[1]),
    .mesh1_rsp_slot      (rsp_slot[1]),
    .dfi0_address        (dfi_address[0]),
    .dfi0_cs_n           (dfi_cs_n[0]),
    .dfi0_wrdata_en      (dfi_wrdata_en[0]),
    .dfi0_wrdata         (dfi_wrdata[0]),
    .dfi0_wrdata_mask    (dfi_wrdata_mask[0]),
    .dfi0_rddata_en      (dfi_rddata_en[0]),
    .dfi0_rddata_handle  (dfi_rddata_handle[0]),
    .dfi0_init_complete  (init_complete),
    .dfi1_address        (dfi_address[1]),
    .dfi1_cs_n           (dfi_cs_n[1]),
    .dfi1_wrdata_en      (dfi_wrdata_en[1]),
    .dfi1_wrdata         (dfi_wrdata[1]),
    .dfi1_wrdata_mask    (dfi_wrdata_mask[1]),
    .dfi1_rddata_en      (dfi_rddata_en[1]),
    .dfi1_rddata_handle  (dfi_rddata_handle[1]),
    .dfi1_init_complete  (init_complete),
    .dfi2_address        (dfi_address[2]),
    .dfi2_cs_n           (dfi_cs_n[2]),
    .dfi2_wrdata_en      (dfi_wrdata_en[2]),
    .dfi2_wrdata         (dfi_wrdata[2]),
    .dfi2_wrdata_mask    (dfi_wrdata_mask[2]),
    .dfi2_rddata_en      (dfi_rddata_en[2]),
    .dfi2_rddata_handle  (dfi_rddata_handle[2]),
    .dfi2_init_complete  (init_complete),
    .dfi3_address        (dfi_address[3]),
    .dfi3_cs_n           (dfi_cs_n[3]),
    .dfi3_wrdata_en      (dfi_wrdata_en[3]),
    .dfi3_wrdata         (dfi_wrdata[3]),
    .dfi3_wrdata_mask    (dfi_wrdata_mask[3]),
    .dfi3_rddata_en      (dfi_rddata_en[3]),
    .dfi3_rddata_handle  (dfi_rddata_handle[3]),
    .dfi3_init_complete  (init_complete),
    .apb_paddr           (apb_paddr),
    .apb_psel            (apb_psel),
    .apb_penable         (apb_penable),
    .apb_pwrite          (1'b0),
    .apb_pwdata          (32'd0),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (17'd0),
    .scan_out            (scan_out),
    .mbist_start         (1'b0),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  int unknowns = 0;
  bit watching = 1'b0;

  task automatic expect_known(input logic [511:0] value, input int width, input string name);
    logic [511:0] mask;
    mask = (width == 512) ? '1 : ((512'd1 << width) - 1);
    if ($isunknown(value & mask)) begin
      unknowns++;
      if (unknowns <= 20) begin
        $display("UNKNOWN at %0t ps: %s", $time, name);
      end
    end
  endtask

  // Control outputs
  // A field that the specification qualifies (response fields by rsp_valid, the DFI address by a
  // chip select, write mask and read handle by their enables, APB read data and error by pready)
  // is judged only while its qualifier is asserted. Write data is never judged, and neither is
  // scan_out, which in functional mode carries a flip-flop that needs no reset.
  always @(negedge clk) begin
    if (watching) begin
      for (int port = 0; port < 2; port++) begin
        expect_known(req_ready[port], 1, $sformatf("mesh%0d_req_ready", port));
        expect_known(rsp_valid[port], 1, $sformatf("mesh%0d_rsp_valid", port));
        if (rsp_valid[port] === 1'b1) begin
          expect_known(rsp_write[port], 1, $sformatf("mesh%0d_rsp_write", port));
          expect_known(rsp_source[port], 8, $sformatf("mesh%0d_rsp_source", port));
          expect_known(rsp_tag[port], 12, $sformatf("mesh%0d_rsp_tag", port));
          expect_known(rsp_slot[port], 8, $sformatf("mesh%0d_rsp_slot", port));
        end
      end
      for (int channel = 0; channel < 4; channel++) begin
        expect_known(dfi_cs_n[channel], 8, $sformatf("dfi%0d_cs_n", channel));
        expect_known(dfi_wrdata_en[channel], 1, $sformatf("dfi%0d_wrdata_en", channel));
        expect_known(dfi_rddata_en[channel], 1, $sformatf("dfi%0d_rddata_en", channel));
        if (dfi_cs_n[channel] !== 8'hff) begin
          expect_known(dfi_address[channel], 56, $sformatf("dfi%0d_address", channel));
        end
        if (dfi_wrdata_en[channel] === 1'b1) begin
          expect_known(dfi_wrdata_mask[channel], 32, $sformatf("dfi%0d_wrdata_mask", channel));
        end
        if (dfi_rddata_en[channel] === 1'b1) begin
          expect_known(dfi_rddata_handle[channel], 9, $sformatf("dfi%0d_rddata_handle", channel));
        end
      end
      expect_known(apb_pready, 1, "apb_pready");
      if (apb_pready === 1'b1) begin
        expect_known(apb_prdata, 32, "apb_prdata");
        expect_known(apb_pslverr, 1, "apb_pslverr");
      end
      expect_known(mbist_done, 1, "mbist_done");
      expect_known(mbist_fail, 1, "mbist_fail");
    end
  end

  // Resets and the watch
  // Both resets assert together at time 0, from an unknown state, and each is released at its
  // own minimum length, away from its clock's rising edge.
  logic [31:0] read_data;
  logic        read_error;

  // The resets fall from unknown at time 0, so the reset synchronizers see an asserting edge.
  initial begin
    rst_n = 1'b0;
    presetn = 1'b0;
    fork
      begin
        repeat (RESET_CLK_CYCLES) @(posedge clk);
        #200 rst_n = 1'b1;
      end
      begin
        repeat (RESET_PCLK_CYCLES) @(posedge pclk);
        #2000 presetn = 1'b1;
      end
    join
    watching = 1'b1;
    repeat (WATCH_CYCLES) @(posedge clk);

    // One read of the identifier, so that read data is judged at least once
    @(posedge pclk);
    apb_paddr <= 12'h000;
    apb_psel <= 1'b1;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (apb_pready !== 1'b1);
    read_data = apb_prdata;
    read_error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
    repeat (4) @(posedge clk);

    if (read_data !== BLOCK_ID || read_error !== 1'b0) begin
      $error("ID read gave %h with pslverr %b", read_data, read_error);
      unknowns++;
    end
    if (unknowns > 0) begin
      $error("%0d unknown control outputs after reset", unknowns);
      $display("RESET XCHECK: FAIL %0d unknown values", unknowns);
    end else begin
      $display("RESET XCHECK: PASS no unknown control output over %0d cycles after reset", WATCH_CYCLES);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #5ms;
    $error("watchdog: the check did not finish");
    $display("RESET XCHECK: FAIL watchdog");
    $finish;
  end

  // The PHY initializes the DRAM during the power-up reset
  initial begin
    init_complete = 1'b0;
    wait (rst_n === 1'b1);
    init_complete = 1'b1;
  end

endmodule
