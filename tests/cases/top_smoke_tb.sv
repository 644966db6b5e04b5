// Smoke test of the top level: start-up, APB identification and a few lines on both ports
// The bench drives its stimulus with nonblocking assignments in initial blocks, on purpose.
/* verilator lint_off INITIALDLY */
module top_smoke_tb;

  logic         clk;
  logic         rst_n;
  logic         init_complete;
  logic         pclk;
  logic         presetn;

  logic [1:0]         req_valid;
  logic [1:0]         req_ready;
  logic [1:0]         req_write;
  logic [1:0][39:0]   req_addr;
  logic [1:0][7:0]    req_source;
  logic [1:0][11:0]   req_tag;
  logic [1:0][3:0]    req_qos;
  logic [1:0][511:0]  req_wdata;
  logic [1:0][63:0]   req_wstrb;
  logic [1:0]         rsp_valid;
  logic [1:0]         rsp_ready;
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

  logic [11:0]  apb_paddr;
  logic         apb_psel;
  logic         apb_penable;
  logic         apb_pwrite;
  logic [31:0]  apb_pwdata;
  logic [31:0]  apb_prdata;
  logic         apb_pready;
  logic         apb_pslverr;

  logic [16:0]  scan_out;
  logic         mbist_done;
  logic         mbist_fail;

  bannerstone_sch dut (
    .clk                 (clk),
    .rst_n               (rst_n),
    .pclk                (pclk),
    .presetn             (presetn),
    .mesh0_req_valid     (req_valid[0]),
    .mesh0_req_ready     (req_ready[0]),
    .mesh0_req_write     (req_write[0]),
    .mesh0_req_addr      (req_addr[0]),
    .mesh0_req_source    (req_source[0]),
    .mesh0_req_tag       (req_tag[0]),
    .mesh0_req_qos       (req_qos[0]),
    .mesh0_req_wdata     (req_wdata[0]),
    .mesh0_req_wstrb     (req_wstrb[0]),
    .mesh0_rsp_valid     (rsp_valid[0]),
    .mesh0_rsp_ready     (rsp_ready[0]),
    .mesh0_rsp_write     (rsp_write[0]),
    .mesh0_rsp_source    (rsp_source[0]),
    .mesh0_rsp_tag       (rsp_tag[0]),
    .mesh0_rsp_slot      (rsp_slot[0]),
    .mesh1_req_valid     (req_valid[1]),
    .mesh1_req_ready     (req_ready[1]),
    .mesh1_req_write     (req_write[1]),
    .mesh1_req_addr      (req_addr[1]),
    .mesh1_req_source    (req_source[1]),
    .mesh1_req_tag       (req_tag[1]),
    .mesh1_req_qos       (req_qos[1]),
    .mesh1_req_wdata     (req_wdata[1]),
    .mesh1_req_wstrb     (req_wstrb[1]),
    .mesh1_rsp_valid     (rsp_valid[1]),
    .mesh1_rsp_ready     (rsp_ready[1]),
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
    .mbist_start         (1'b0),
    .mbist_done          (mbist_done),
    .mbist_fail          (mbist_fail)
  );

  // Clocks
  initial clk = 1'b0;
  always #476 clk = ~clk;

  initial pclk = 1'b0;
  always #5000 pclk = ~pclk;

  int cycle = 0;
  int failures = 0;
  int passes = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (!condition) begin
      failures++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end else begin
      passes++;
    end
  endtask

  // Reset gating
  // Each handshake output is ANDed with its reset synchronizer's output, and
  // the constraints take that synchronizer's release off the pin's timing,
  // which holds only while the gate's other input is 0 in the cycle where the
  // synchronizer releases.
  int   handshake_releases = 0;
  int   apb_releases = 0;
  logic handshake_released_before = 1'b0;
  logic apb_released_before = 1'b0;

  always @(posedge clk) begin
    handshake_released_before <= dut.handshake_rst_n;
    if (dut.handshake_rst_n === 1'b1 && handshake_released_before === 1'b0) begin
      handshake_releases++;
      check(dut.ready_reg == 2'b00 && dut.rsp_valid_reg == 2'b00, $sformatf("mesh gates released with ready %b and rsp_valid %b behind them", dut.ready_reg, dut.rsp_valid_reg));
    end
  end

  always @(posedge pclk) begin
    apb_released_before <= dut.u_apb_bridge.apb_rst_n;
    if (dut.u_apb_bridge.apb_rst_n === 1'b1 && apb_released_before === 1'b0) begin
      apb_releases++;
      check(dut.u_apb_bridge.pready_reg == 1'b0, "pready gate released with pready 1 behind it");
    end
  end

  // Watchdog
  initial begin
    #20ms;
    $display("FAIL: watchdog");
    $display("BENCH FAIL");
    $finish;
  end

  // Mesh requests
  typedef struct {
    bit          write;
    logic [31:0] line;
    logic [7:0]  source;
    logic [11:0] tag;
    logic [3:0]  qos;
  } request_t;

  request_t pending [2][$];
  int       expected [2][bit [20:0]];
  int       accepted [2];
  int       answered [2];
  int       accept_cycle [2][bit [20:0]];

  function automatic logic [511:0] line_pattern(logic [31:0] line, logic [11:0] tag);
    logic [511:0] value;
    for (int word = 0; word < 16; word++) begin
      value[32*word +: 32] = {line[15:0], tag, 4'(word)};
    end
    return value;
  endfunction

  function automatic bit [20:0] response_key(bit write, logic [7:0] source, logic [11:0] tag);
    return {write, source, tag};
  endfunction

  for (genvar port = 0; port < 2; port++) begin : g_driver
    always @(posedge clk) begin
      if (!rst_n) begin
        req_valid[port] <= 1'b0;
      end else begin
        if (req_valid[port] && req_ready[port]) begin
          expected[port][response_key(req_write[port], req_source[port], req_tag[port])] = 1;
          accept_cycle[port][response_key(req_write[port], req_source[port], req_tag[port])] = cycle;
          accepted[port]++;
        end
        if (!req_valid[port] || req_ready[port]) begin
          if (pending[port].size() > 0) begin
            request_t next;
            next = pending[port].pop_front();
            req_valid[port] <= 1'b1;
            req_write[port] <= next.write;
            req_addr[port] <= {2'b00, next.line, 6'h00};
            req_source[port] <= next.source;
            req_tag[port] <= next.tag;
            req_qos[port] <= next.qos;
            req_wdata[port] <= line_pattern(next.line, next.tag);
            req_wstrb[port] <= '1;
          end else begin
            req_valid[port] <= 1'b0;
          end
        end
      end
    end

    // Responses, with rsp_ready low in some cycles
    logic        held_valid;
    logic [28:0] held_fields;

    always @(posedge clk) begin
      if (!rst_n) begin
        rsp_ready[port] <= 1'b1;
        held_valid <= 1'b0;
      end else begin
        if (held_valid) begin
          check(rsp_valid[port] && {rsp_write[port], rsp_source[port], rsp_tag[port], rsp_slot[port]} == held_fields, $sformatf("port %0d response changed while not taken", port));
        end
        held_valid <= rsp_valid[port] && !rsp_ready[port];
        held_fields <= {rsp_write[port], rsp_source[port], rsp_tag[port], rsp_slot[port]};
        if (rsp_valid[port] && rsp_ready[port]) begin
          bit [20:0] key;
          key = response_key(rsp_write[port], rsp_source[port], rsp_tag[port]);
          check(expected[port].exists(key), $sformatf("port %0d unexpected response write %0d source %0h tag %0h", port, rsp_write[port], rsp_source[port], rsp_tag[port]));
          if (rsp_write[port]) begin
            check(rsp_slot[port] == 8'd0, $sformatf("port %0d write acknowledgement with slot %0d", port, rsp_slot[port]));
          end
          expected[port].delete(key);
          answered[port]++;
        end
        rsp_ready[port] <= ($urandom_range(0, 3) != 0);
      end
    end
  end

  task automatic queue_request(int port, bit write, logic [31:0] line, logic [7:0] source, logic [11:0] tag);
    request_t item;
    item.write = write;
    item.line = line;
    item.source = source;
    item.tag = tag;
    item.qos = 4'd0;
    pending[port].push_back(item);
  endtask

  // APB master
  task automatic apb_access(input bit write, input logic [11:0] address, input logic [31:0] wdata, output logic [31:0] rdata, output logic error);
    @(posedge pclk);
    apb_psel <= 1'b1;
    apb_penable <= 1'b0;
    apb_pwrite <= write;
    apb_paddr <= address;
    apb_pwdata <= wdata;
    @(posedge pclk);
    apb_penable <= 1'b1;
    do begin
      @(posedge pclk);
    end while (!apb_pready);
    rdata = apb_prdata;
    error = apb_pslverr;
    apb_psel <= 1'b0;
    apb_penable <= 1'b0;
  endtask

  task automatic apb_expect(input logic [11:0] address, input logic [31:0] value, input logic error_expected);
    logic [31:0] rdata;
    logic        error;
    apb_access(1'b0, address, 32'd0, rdata, error);
    check(error == error_expected, $sformatf("APB read of %03h: pslverr %0d", address, error));
    if (!error_expected) begin
      check(rdata == value, $sformatf("APB read of %03h: %08h, expected %08h", address, rdata, value));
    end
  endtask

  // Write data on the DFI ports
  // The line of each WR is rebuilt from the command and the row opened by the
  // last ACT to its bank, and every 32-bit word of its burst must carry that
  // line's low half and the word's index, as line_pattern writes them.
  localparam int WRITE_LATENCY = 14;

  int write_beats = 0;

  for (genvar subchannel = 0; subchannel < 4; subchannel++) begin : g_dfi_monitor
    logic [17:0] open_row [2][8][4];
    logic [31:0] burst_line [int];

    always @(posedge clk) begin
      logic        rank;
      logic [2:0]  bank_group;
      logic [1:0]  bank;
      logic [13:0] phase0;
      logic [13:0] phase1;
      logic [31:0] line;
      phase0 = dfi_address[subchannel][13:0];
      phase1 = dfi_address[subchannel][27:14];
      rank = dfi_cs_n[subchannel][0];
      bank = phase0[6:5];
      bank_group = phase0[9:7];
      if (rst_n && dfi_cs_n[subchannel][1:0] != 2'b11) begin
        if (phase0[4:0] == 5'b00000) begin
          open_row[rank][bank_group][bank] = {phase1, phase0[13:10]};
        end
        if (phase0[4:0] == 5'b01101) begin
          line[31:14] = open_row[rank][bank_group][bank];
          line[13] = rank;
          line[12:7] = phase1[5:0];
          line[6:5] = bank;
          line[4:2] = bank_group ^ line[18:16];
          line[1:0] = 2'(subchannel) ^ line[15:14];
          burst_line[cycle + WRITE_LATENCY] = line;
        end
      end
      if (rst_n && dfi_wrdata_en[subchannel]) begin
        int beat;
        beat = burst_line.exists(cycle) ? 0 : 1;
        if (burst_line.exists(cycle - beat)) begin
          line = burst_line[cycle - beat];
          for (int word = 0; word < 8; word++) begin
            check(dfi_wrdata[subchannel][32*word +: 32] >> 16 == 32'(line[15:0]) && dfi_wrdata[subchannel][32*word +: 4] == 4'(8 * beat + word), $sformatf("subchannel %0d line %08h beat %0d word %0d: %08h", subchannel, line, beat, word, dfi_wrdata[subchannel][32*word +: 32]));
          end
          check(dfi_wrdata_mask[subchannel] == '0, $sformatf("subchannel %0d line %08h beat %0d: mask %08h", subchannel, line, beat, dfi_wrdata_mask[subchannel]));
          write_beats++;
          if (beat == 1) begin
            burst_line.delete(cycle - 1);
          end
        end else begin
          check(1'b0, $sformatf("subchannel %0d: write data without a WR", subchannel));
        end
      end
    end
  end

  // Cycles without a command on subchannel 1
  int quiet_cycles = 0;

  always @(posedge clk) begin
    if (dfi_cs_n[1] != 8'hff) begin
      quiet_cycles <= 0;
    end else begin
      quiet_cycles <= quiet_cycles + 1;
    end
  end

  // Activate on a subchannel's DFI port
  function automatic bit activate_seen(int subchannel);
    return (dfi_cs_n[subchannel][1:0] != 2'b11) && (dfi_address[subchannel][4:0] == 5'b00000);
  endfunction

  // Sequence
  initial begin
    logic [31:0] rdata;
    logic        error;
    int          start;
    int          act_cycle;

    rst_n = 1'b0;
    presetn = 1'b0;
    apb_psel = 1'b0;
    apb_penable = 1'b0;
    apb_pwrite = 1'b0;
    apb_paddr = '0;
    apb_pwdata = '0;
    accepted = '{0, 0};
    answered = '{0, 0};
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    presetn <= 1'b1;

    // Start-up
    start = cycle;
    while (req_ready != 2'b11 && cycle < start + 3000) begin
      @(posedge clk);
    end
    check(req_ready == 2'b11, "ports did not open after reset");
    $display("ports open %0d cycles after reset", cycle - start);

    // Identification and top registers
    apb_expect(12'h000, 32'h5343_4801, 1'b0);
    apb_expect(12'h004, 32'h0000_0002, 1'b0);
    apb_expect(12'h008, 32'h0000_0001, 1'b0);
    apb_expect(12'h01C, 32'h0, 1'b1);
    apb_expect(12'h3FC, 32'h0, 1'b1);
    apb_expect(12'h474, 32'h0, 1'b0);
    apb_expect(12'h800, 32'h0, 1'b1);
    apb_expect(12'h410, 32'd51, 1'b0);
    apb_access(1'b1, 12'h010, 32'd2048, rdata, error);
    check(!error, "APB write of REFRESH_INTERVAL");
    apb_expect(12'h010, 32'd2048, 1'b0);
    apb_access(1'b1, 12'h400, 32'd18, rdata, error);
    apb_expect(12'h400, 32'd18, 1'b0);
    apb_access(1'b1, 12'h400, 32'd17, rdata, error);

    // One read on an idle subchannel: line 1 is subchannel 1
    // A subchannel refreshes ahead of time while it is idle, so refresh is
    // switched off and the read waits until subchannel 1 has been quiet for
    // longer than a refresh.
    apb_access(1'b1, 12'h004, 32'h0, rdata, error);
    start = cycle;
    while (quiet_cycles < 400 && cycle < start + 5000) begin
      @(posedge clk);
    end
    check(quiet_cycles >= 400, "subchannel 1 did not go quiet");
    queue_request(0, 1'b0, 32'd1, 8'h11, 12'h001);
    act_cycle = 0;
    start = cycle;
    while (cycle < start + 40) begin
      @(posedge clk);
      if (act_cycle == 0 && activate_seen(1)) begin
        act_cycle = cycle;
      end
    end
    check(accept_cycle[0].exists(response_key(1'b0, 8'h11, 12'h001)), "idle read not accepted");
    if (accept_cycle[0].exists(response_key(1'b0, 8'h11, 12'h001))) begin
      $display("read accepted in cycle %0d, ACT at the pins in %0d", accept_cycle[0][response_key(1'b0, 8'h11, 12'h001)], act_cycle);
      check(act_cycle - accept_cycle[0][response_key(1'b0, 8'h11, 12'h001)] <= 8, "ACT not at the pins within eight cycles of acceptance");
    end

    apb_access(1'b1, 12'h004, 32'h2, rdata, error);

    // A few lines on both ports, with same-line writes and reads
    for (int index = 0; index < 12; index++) begin
      queue_request(0, 1'b1, 32'(32'h100 + index), 8'h21, 12'(12'h100 + index));
      queue_request(1, 1'b1, 32'(32'h200 + index), 8'h31, 12'(12'h200 + index));
    end
    for (int index = 0; index < 12; index++) begin
      queue_request(0, 1'b0, 32'(32'h100 + index), 8'h22, 12'(12'h300 + index));
      queue_request(1, 1'b0, 32'(32'h100 + index), 8'h32, 12'(12'h400 + index));
      queue_request(0, 1'b1, 32'(32'h200 + index), 8'h23, 12'(12'h500 + index));
      queue_request(1, 1'b0, 32'(32'h200 + index), 8'h33, 12'(12'h600 + index));
    end

    start = cycle;
    while ((pending[0].size() + pending[1].size() > 0 || expected[0].size() + expected[1].size() > 0 || req_valid != 2'b00) && cycle < start + 20000) begin
      @(posedge clk);
    end
    check(expected[0].size() == 0 && expected[1].size() == 0, $sformatf("responses missing: %0d on port 0, %0d on port 1", expected[0].size(), expected[1].size()));
    $display("port 0: %0d accepted, %0d answered; port 1: %0d accepted, %0d answered", accepted[0], answered[0], accepted[1], answered[1]);

    check(write_beats >= 2 * 24, $sformatf("only %0d write beats seen on the DFI ports", write_beats));
    $display("%0d write beats checked on the DFI ports", write_beats);

    // Counters
    apb_expect(12'h014, 32'd37, 1'b0);
    apb_expect(12'h018, 32'd36, 1'b0);

    // Memory BIST from CONTROL[0], with a line in flight when it starts
    queue_request(1, 1'b1, 32'h300, 8'h41, 12'h700);
    queue_request(1, 1'b0, 32'h300, 8'h41, 12'h701);
    apb_access(1'b1, 12'h004, 32'h3, rdata, error);
    start = cycle;
    rdata = '0;
    while (!rdata[1] && cycle < start + 20000) begin
      apb_access(1'b0, 12'h008, 32'd0, rdata, error);
    end
    $display("BIST done %0d cycles after its request, STATUS %08h", cycle - start, rdata);
    check(rdata[3:1] == 3'b101, $sformatf("STATUS after BIST %08h", rdata));
    check(mbist_done && !mbist_fail, "mbist_done or mbist_fail pin after BIST");
    check(expected[1].size() == 0, "request in flight at the BIST start was not answered");
    apb_expect(12'h00C, 32'h0, 1'b0);
    apb_access(1'b1, 12'h004, 32'h2, rdata, error);
    apb_expect(12'h008, 32'h1, 1'b0);
    check(!mbist_done, "mbist_done pin after release");
    queue_request(0, 1'b1, 32'h301, 8'h42, 12'h702);
    queue_request(0, 1'b0, 32'h301, 8'h42, 12'h703);
    start = cycle;
    while ((pending[0].size() > 0 || expected[0].size() > 0) && cycle < start + 3000) begin
      @(posedge clk);
    end
    check(expected[0].size() == 0, "traffic did not resume after BIST");

    // Reset of clk alone: an APB access during it ends with pslverr
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (4) @(posedge clk);
    apb_expect(12'h000, 32'h0, 1'b1);
    repeat (40) @(posedge clk);
    rst_n <= 1'b1;
    apb_expect(12'h004, 32'h0000_0002, 1'b0);
    start = cycle;
    while (req_ready != 2'b11 && cycle < start + 3000) begin
      @(posedge clk);
    end
    check(req_ready == 2'b11, "ports did not open after the second reset");
    check(handshake_releases == 2 && apb_releases == 1, $sformatf("%0d mesh and %0d APB gate releases seen, 2 and 1 expected", handshake_releases, apb_releases));

    $display("%0d passed, %0d failed", passes, failures);
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $fatal(1);
    end
    $finish;
  end

  // The PHY initializes the DRAM during the power-up reset
  initial begin
    init_complete = 1'b0;
    wait (rst_n === 1'b1);
    init_complete = 1'b1;
  end

endmodule
