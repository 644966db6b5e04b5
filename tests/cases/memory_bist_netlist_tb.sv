// Memory BIST of the whole block from APB or from the pin, with an optional planted macro fault
`timescale 1ps/1ps

module memory_bist_netlist_tb;

  // Minimum assertion of each reset, from the interface specification
  localparam int RESET_CLK_CYCLES  = 32;
  localparam int RESET_PCLK_CYCLES = 4;
  localparam int READY_TIMEOUT     = 2000;
  localparam int BIST_TIMEOUT      = 10000;
  localparam int RELEASE_TIMEOUT   = 2000;

  // March C- over the trackers' 256 words is 2,560 operations, so done can't come sooner.
  // The upper bound allows for the start synchronizer, the drain check and the result
  // registers of an idle block.
  localparam int MARCH_CYCLES    = 2560;
  localparam int BIST_CYCLES_MAX = 2700;

  // The pin crosses a synchronizer before the ports close. An APB write has already been
  // done in the clk domain when pready rises, so its ports close before that.
  localparam int CLOSE_CYCLES = 12;

  localparam logic [11:0] REG_CONTROL    = 12'h004;
  localparam logic [11:0] REG_STATUS     = 12'h008;
  localparam logic [11:0] REG_MBIST_FAIL = 12'h00C;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic rst_n;
  logic init_complete;
  logic presetn;

  always #476 clk = ~clk;
  always #5000 pclk = ~pclk;

  longint cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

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
  logic               apb_pwrite = 1'b0;
  logic [31:0]        apb_pwdata = '0;
  logic [31:0]        apb_prdata;
  logic               apb_pready;
  logic               apb_pslverr;
  logic [16:0]        scan_out;
  logic               mbist_start = 1'b0;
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
    .apb_pwrite          (apb_pwrite),
    .apb_pwdata          (apb_pwdata),
    .apb_prdata          (apb_prdata),
    .apb_pready          (apb_pready),
    .apb_pslverr         (apb_pslverr),
    .scan_en             (1'b0),
    .test_mode           (1'b0),
    .scan_in             (17'd0),
    .scan_out            (scan_out),
    .mbist_start         (mbist_start),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  int errors = 0;

  task automatic fail(input string what);
    errors++;
    if (errors <= 20) begin
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] write_data,
                            output logic [31:0] read_data);
    int waited;
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= write_data;
    @(posedge pclk);
    apb_penable <= 1'b1;
    waited = 0;
    do begin
      @(posedge pclk);
      waited++;
    end while (apb_pready !== 1'b1 && waited < 3000);
    read_data = apb_prdata;
    if (apb_pready !== 1'b1) begin
      fail($sformatf("APB access to %h got no pready", address));
    end else if (apb_pslverr !== 1'b0) begin
      fail($sformatf("APB access to %h ended with pslverr %b", address, apb_pslverr));
    end
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] ignored;
    apb_access(1'b1, address, data, ignored);
  endtask

  task automatic apb_read(input logic [11:0] address, output logic [31:0] data);
    apb_access(1'b0, address, 32'd0, data);
  endtask

  // Ports and DFI while the test runs
  // The run time is counted from the cycle in which both mesh ports close, which is where the
  // request takes effect in the clk domain, whether it came from APB or from the pin. From
  // then until the release no request may be accepted and no data burst may start. Refresh
  // goes on, so chip selects are counted.
  bit     requested = 1'b0;
  bit     released = 1'b0;
  longint close_cycle = -1;
  int     commands_in_test = 0;

  always @(negedge clk) begin
    if (requested && close_cycle < 0 && req_ready === 2'b00) begin
      close_cycle = cycle;
    end
    if (close_cycle >= 0 && !released) begin
      if (req_ready !== 2'b00) begin
        fail($sformatf("req_ready %b during memory BIST", req_ready));
      end
      if (dfi_wrdata_en !== 4'h0 || dfi_rddata_en !== 4'h0) begin
        fail($sformatf("DFI data enables %b %b during memory BIST", dfi_wrdata_en, dfi_rddata_en));
      end
      for (int channel = 0; channel < 4; channel++) begin
        if ($isunknown(dfi_cs_n[channel])) begin
          fail($sformatf("dfi%0d_cs_n unknown during memory BIST", channel));
        end else if (dfi_cs_n[channel] != 8'hFF) begin
          commands_in_test++;
        end
      end
    end
    if (rst_n === 1'b1 && cycle > RESET_CLK_CYCLES + 4 && $isunknown({mbist_done, mbist_fail})) begin
      fail("mbist_done or mbist_fail unknown after reset");
    end
  end

  // Run
  string       start_from;
  string       fault_scope;
  int unsigned fault_word;
  int unsigned fault_bit;
  int unsigned fault_value;
  logic [17:0] expect_fail;
  logic [31:0] value;
  longint      start_cycle;
  longint      done_cycle;
  longint      bist_cycles;

  initial begin
    if (!$value$plusargs("start=%s", start_from)) begin
      start_from = "apb";
    end
    if (!$value$plusargs("expect_fail=%h", expect_fail)) begin
      expect_fail = '0;
    end
    if (!$value$plusargs("fault_scope=%s", fault_scope)) begin
      fault_scope = "";
    end
    if (!$value$plusargs("fault_word=%d", fault_word)) begin
      fault_word = 0;
    end
    if (!$value$plusargs("fault_bit=%d", fault_bit)) begin
      fault_bit = 0;
    end
    if (!$value$plusargs("fault_value=%d", fault_value)) begin
      fault_value = 1;
    end
    if (start_from != "apb" && start_from != "pin") begin
      $error("unknown start %s, give +start=apb or +start=pin", start_from);
      $finish;
    end
    $display("memory BIST from %s, fault in '%s' word %0d bit %0d stuck at %0d, MBIST_FAIL expected %05h",
             start_from, fault_scope, fault_word, fault_bit, fault_value, expect_fail);

    // Resets at their minimum length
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

    // Start-up
    while (req_ready !== 2'b11 && cycle < READY_TIMEOUT) begin
      @(posedge clk);
    end
    if (req_ready !== 2'b11) begin
      fail($sformatf("mesh ports not ready %0d cycles after reset", READY_TIMEOUT));
    end
    $display("ports ready at cycle %0d", cycle);
    apb_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS %h before memory BIST", value));
    end

    sram_fault_pkg::fault_scope = fault_scope;
    sram_fault_pkg::fault_word = fault_word;
    sram_fault_pkg::fault_bit = fault_bit;
    sram_fault_pkg::fault_value = fault_value[0];

    // Request
    requested = 1'b1;
    if (start_from == "pin") begin
      @(posedge clk);
      #300 mbist_start = 1'b1;
      start_cycle = cycle;
    end else begin
      apb_write(REG_CONTROL, 32'h3);
      start_cycle = cycle;
    end
    while (close_cycle < 0 && cycle - start_cycle < CLOSE_CYCLES) begin
      @(posedge clk);
    end
    if (close_cycle < 0 || close_cycle - start_cycle > CLOSE_CYCLES) begin
      fail($sformatf("mesh ports not closed within %0d cycles of the request", CLOSE_CYCLES));
    end

    // Test
    while (mbist_done !== 1'b1 && cycle - start_cycle < BIST_TIMEOUT) begin
      @(posedge clk);
    end
    done_cycle = cycle;
    bist_cycles = done_cycle - close_cycle;
    if (mbist_done !== 1'b1) begin
      fail($sformatf("mbist_done did not rise within %0d cycles", BIST_TIMEOUT));
    end
    $display("mbist_done %b at cycle %0d, ports closed at cycle %0d, request at cycle %0d, mbist_fail %b, %0d DFI commands",
             mbist_done, done_cycle, close_cycle, start_cycle, mbist_fail, commands_in_test);
    $display("FIGURE bist_cycles %0d", bist_cycles);
    if (mbist_done === 1'b1 && (bist_cycles < MARCH_CYCLES || bist_cycles > BIST_CYCLES_MAX)) begin
      fail($sformatf("memory BIST took %0d cycles, expected %0d to %0d", bist_cycles, MARCH_CYCLES,
                     BIST_CYCLES_MAX));
    end
    if (commands_in_test == 0) begin
      fail("no refresh command on the DFI during memory BIST");
    end

    // Result
    if (mbist_fail !== (expect_fail != 0)) begin
      fail($sformatf("mbist_fail %b, expected %b", mbist_fail, expect_fail != 0));
    end
    apb_read(REG_STATUS, value);
    if (value[3:0] !== {1'b1, expect_fail != 0, 2'b11}) begin
      fail($sformatf("STATUS %h at the end of memory BIST", value));
    end
    apb_read(REG_MBIST_FAIL, value);
    $display("MBIST_FAIL %05h", value);
    if (value !== {14'd0, expect_fail}) begin
      fail($sformatf("MBIST_FAIL %h, expected %h", value, expect_fail));
    end
    apb_read(REG_CONTROL, value);
    if (value[0] !== (start_from == "apb")) begin
      fail($sformatf("CONTROL %h during memory BIST from %s", value, start_from));
    end

    // Release
    sram_fault_pkg::fault_scope = "";
    released = 1'b1;
    if (start_from == "pin") begin
      @(posedge clk);
      #300 mbist_start = 1'b0;
    end else begin
      apb_write(REG_CONTROL, 32'h2);
    end
    start_cycle = cycle;
    while ((mbist_done !== 1'b0 || req_ready !== 2'b11) && cycle - start_cycle < RELEASE_TIMEOUT) begin
      @(posedge clk);
    end
    if (mbist_done !== 1'b0 || req_ready !== 2'b11) begin
      fail($sformatf("mbist_done %b and req_ready %b %0d cycles after the release", mbist_done, req_ready,
                     RELEASE_TIMEOUT));
    end
    apb_read(REG_STATUS, value);
    if (value[3:0] !== 4'b0001) begin
      fail($sformatf("STATUS %h after the release", value));
    end
    apb_read(REG_MBIST_FAIL, value);
    if (value !== 32'd0) begin
      fail($sformatf("MBIST_FAIL %h after the release", value));
    end

    if (errors > 0) begin
      $error("%0d errors", errors);
      $display("MEMORY BIST: FAIL %0d errors, start %s, MBIST_FAIL expected %05h", errors, start_from,
               expect_fail);
    end else begin
      $display("MEMORY BIST: PASS start %s, MBIST_FAIL %05h as expected, done %0d cycles after the ports closed",
               start_from, expect_fail, bist_cycles);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #20ms;
    $error("watchdog: the run did not finish");
    $display("MEMORY BIST: FAIL watchdog");
    $finish;
  end

  // The PHY initializes the DRAM during the power-up reset
  initial begin
    init_complete = 1'b0;
    wait (rst_n === 1'b1);
    init_complete = 1'b1;
  end

endmodule
