// Self-checking test of the two SRAM behavioural models and their planted fault
module sram_views_tb;

  logic clk;
  int   errors = 0;

  initial clk = 1'b0;
  always #5 clk = !clk;

  initial begin
    #100us;
    $fatal(1, "SRAM VIEWS FAIL: watchdog");
  end

  // Two-port models
  logic        wr_en;
  logic [6:0]  wr_addr;
  logic [63:0] wr_data;
  logic [63:0] wr_mask;
  logic        rd_en;
  logic [6:0]  rd_addr;
  logic [63:0] first_rd_data;
  logic [63:0] second_rd_data;

  sram_2p_128x64 u_first (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (first_rd_data)
  );

  sram_2p_128x64 u_second (
    .clk     (clk),
    .wr_en   (wr_en),
    .wr_addr (wr_addr),
    .wr_data (wr_data),
    .wr_mask (wr_mask),
    .rd_en   (rd_en),
    .rd_addr (rd_addr),
    .rd_data (second_rd_data)
  );

  // Single-port model
  logic        ce;
  logic        we;
  logic [7:0]  addr;
  logic [63:0] tracker_wr_data;
  logic [63:0] tracker_rd_data;

  sram_1p_256x64 u_tracker (
    .clk     (clk),
    .ce      (ce),
    .we      (we),
    .addr    (addr),
    .wr_data (tracker_wr_data),
    .rd_data (tracker_rd_data)
  );

  task automatic check(string label, logic [63:0] actual, logic [63:0] expected);
    if (actual !== expected) begin
      $display("MISMATCH %s: read %h, expected %h", label, actual, expected);
      errors++;
    end
  endtask

  task automatic idle_two_port();
    wr_en = 1'b0;
    rd_en = 1'b0;
  endtask

  // Inputs change after the falling edge and are sampled at the next rising edge
  task automatic two_port_cycle(logic write, logic [6:0] write_address, logic [63:0] data,
                                logic [63:0] mask, logic read, logic [6:0] read_address);
    @(negedge clk);
    wr_en   = write;
    wr_addr = write_address;
    wr_data = data;
    wr_mask = mask;
    rd_en   = read;
    rd_addr = read_address;
    @(posedge clk);
    #1;
    idle_two_port();
  endtask

  task automatic two_port_write(logic [6:0] address, logic [63:0] data, logic [63:0] mask);
    two_port_cycle(1'b1, address, data, mask, 1'b0, '0);
  endtask

  task automatic two_port_read(logic [6:0] address);
    two_port_cycle(1'b0, '0, '0, '0, 1'b1, address);
  endtask

  task automatic tracker_cycle(logic enable, logic write, logic [7:0] address, logic [63:0] data);
    @(negedge clk);
    ce              = enable;
    we              = write;
    addr            = address;
    tracker_wr_data = data;
    @(posedge clk);
    #1;
    ce = 1'b0;
    we = 1'b0;
  endtask

  localparam logic [63:0] FIRST_WORD  = 64'h0123_4567_89ab_cdef;
  localparam logic [63:0] SECOND_WORD = 64'hfedc_ba98_7654_3210;
  localparam logic [63:0] NEW_WORD    = 64'h5a5a_a5a5_3c3c_c3c3;
  localparam logic [63:0] MASK        = 64'hff00_0f0f_0000_ffff;
  localparam logic [63:0] ALL_ONES    = '1;

  logic [63:0] before_edge;

  initial begin
    idle_two_port();
    ce = 1'b0;
    we = 1'b0;
    repeat (2) @(posedge clk);

    // Write and read back
    two_port_write(7'd5, FIRST_WORD, ALL_ONES);
    two_port_write(7'd6, SECOND_WORD, ALL_ONES);
    two_port_read(7'd5);
    check("2p word 5", first_rd_data, FIRST_WORD);
    check("2p second instance word 5", second_rd_data, FIRST_WORD);
    two_port_read(7'd6);
    check("2p word 6", first_rd_data, SECOND_WORD);

    // One-cycle latency: nothing changes before the sampling edge
    @(negedge clk);
    rd_en   = 1'b1;
    rd_addr = 7'd5;
    before_edge = first_rd_data;
    @(posedge clk);
    check("2p data before the edge", before_edge, SECOND_WORD);
    #1;
    check("2p data after the edge", first_rd_data, FIRST_WORD);
    idle_two_port();

    // Bit mask
    two_port_write(7'd5, NEW_WORD, MASK);
    two_port_read(7'd5);
    check("2p masked write", first_rd_data, (FIRST_WORD & ~MASK) | (NEW_WORD & MASK));

    // Read and write of one address in one cycle return the old data
    two_port_cycle(1'b1, 7'd6, NEW_WORD, ALL_ONES, 1'b1, 7'd6);
    check("2p read during write", first_rd_data, SECOND_WORD);
    two_port_read(7'd6);
    check("2p word 6 after write", first_rd_data, NEW_WORD);

    // Read data holds without a read, also across writes
    two_port_write(7'd6, FIRST_WORD, ALL_ONES);
    repeat (3) @(posedge clk);
    #1;
    check("2p hold", first_rd_data, NEW_WORD);

    // Single port: write, read, hold
    tracker_cycle(1'b1, 1'b1, 8'd200, FIRST_WORD);
    tracker_cycle(1'b1, 1'b1, 8'd17, SECOND_WORD);
    tracker_cycle(1'b1, 1'b0, 8'd200, '0);
    check("1p word 200", tracker_rd_data, FIRST_WORD);
    tracker_cycle(1'b1, 1'b1, 8'd17, NEW_WORD);
    check("1p hold across a write", tracker_rd_data, FIRST_WORD);
    tracker_cycle(1'b0, 1'b0, 8'd17, '0);
    check("1p hold without enable", tracker_rd_data, FIRST_WORD);
    tracker_cycle(1'b1, 1'b0, 8'd17, '0);
    check("1p word 17 rewritten", tracker_rd_data, NEW_WORD);
    tracker_cycle(1'b1, 1'b0, 8'd200, '0);
    check("1p word 200 kept", tracker_rd_data, FIRST_WORD);

    // Fault in the second two-port instance only
    sram_fault_pkg::fault_scope = "u_second";
    sram_fault_pkg::fault_word  = 5;
    sram_fault_pkg::fault_bit   = 0;
    sram_fault_pkg::fault_value = 1'b0;
    two_port_write(7'd5, ALL_ONES, ALL_ONES);
    two_port_read(7'd5);
    check("2p fault planted", second_rd_data, ALL_ONES - 64'd1);
    check("2p fault elsewhere", first_rd_data, ALL_ONES);
    two_port_read(7'd6);
    check("2p fault other word", second_rd_data, FIRST_WORD);

    // A scope matches at a hierarchy boundary only
    sram_fault_pkg::fault_scope = "econd";
    two_port_read(7'd5);
    check("2p partial name", second_rd_data, ALL_ONES);
    sram_fault_pkg::fault_scope = "sram_views_tb.u_second";
    two_port_read(7'd5);
    check("2p full path", second_rd_data, ALL_ONES - 64'd1);

    // A flattened netlist's escaped and prefixed names
    if (sram_fault_pkg::plain_path("tb.dut.\\u_u_write_buffer.u_ram1.u_macro ")
        != sram_fault_pkg::plain_path("tb.dut.u_write_buffer.u_ram1.u_macro")) begin
      $display("MISMATCH flattened name");
      errors++;
    end

    // Fault in the single-port model, stuck at one
    sram_fault_pkg::fault_scope = "u_tracker";
    sram_fault_pkg::fault_word  = 17;
    sram_fault_pkg::fault_bit   = 63;
    sram_fault_pkg::fault_value = 1'b1;
    tracker_cycle(1'b1, 1'b1, 8'd17, '0);
    tracker_cycle(1'b1, 1'b0, 8'd17, '0);
    check("1p fault planted", tracker_rd_data, 64'h8000_0000_0000_0000);

    // No scope, no fault
    sram_fault_pkg::fault_scope = "";
    tracker_cycle(1'b1, 1'b0, 8'd17, '0);
    check("1p fault removed", tracker_rd_data, '0);
    two_port_read(7'd5);
    check("2p fault removed", second_rd_data, ALL_ONES);

    if (errors != 0) begin
      $fatal(1, "SRAM VIEWS FAIL: %0d mismatches", errors);
    end
    $display("SRAM VIEWS PASS");
    $finish;
  end

endmodule
