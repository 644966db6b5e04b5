// Unit test of memory_bist on the write buffer's four macros and on one tracker macro
module memory_bist_tb;

  logic clk;
  logic rst_n;

  initial clk = 1'b0;
  always #476 clk = ~clk;

  int passed = 0;
  int failed = 0;

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at %0t: %s", $time, what);
    end
  endtask

  // Four-macro engine on the write buffer
  logic           run;
  logic           done;
  logic [3:0]     fail;
  logic           bist_active;
  logic           bist_wr_en;
  logic [6:0]     bist_wr_addr;
  logic [63:0]    bist_wr_data;
  logic [63:0]    bist_wr_mask;
  logic           bist_rd_en;
  logic [6:0]     bist_rd_addr;
  logic [255:0]   bist_rd_data;
  logic           rd_valid;
  logic [5:0]     rd_line;
  logic           rd_beat;
  logic [255:0]   rd_data;

  memory_bist #(
    .MACROS      (4),
    .ADDR_BITS   (7),
    .MASKED_PASS (1)
  ) u_bist (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (run),
    .done         (done),
    .fail         (fail),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr),
    .rd_data      (bist_rd_data)
  );

  /* verilator lint_off PINCONNECTEMPTY */
  write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .alloc_line      (),
    .alloc_available (),
    .alloc_take      (1'b0),
    .wr_valid        (1'b0),
    .wr_line         (6'd0),
    .wr_beat         (1'b0),
    .wr_clear        (1'b0),
    .wr_data         (256'd0),
    .wr_strobe       (32'd0),
    .rd_valid        (rd_valid),
    .rd_line         (rd_line),
    .rd_beat         (rd_beat),
    .rd_data         (rd_data),
    .rd_mask         (),
    .free_valid      (1'b0),
    .free_line       (6'd0),
    .bist_active     (bist_active),
    .bist_wr_en      (bist_wr_en),
    .bist_wr_addr    (bist_wr_addr),
    .bist_wr_data    (bist_wr_data),
    .bist_wr_mask    (bist_wr_mask),
    .bist_rd_en      (bist_rd_en),
    .bist_rd_addr    (bist_rd_addr),
    .bist_rd_data    (bist_rd_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Single-port engine on one tracker macro, mapped as the top maps it
  logic        single_run;
  logic        single_done;
  logic [0:0]  single_fail;
  logic        single_active;
  logic        single_wr_en;
  logic [7:0]  single_wr_addr;
  logic [63:0] single_wr_data;
  logic [63:0] single_wr_mask;
  logic        single_rd_en;
  logic [7:0]  single_rd_addr;
  logic [63:0] single_rd_data;

  memory_bist #(
    .MACROS      (1),
    .ADDR_BITS   (8),
    .MASKED_PASS (0)
  ) u_bist_single (
    .clk          (clk),
    .rst_n        (rst_n),
    .run          (single_run),
    .done         (single_done),
    .fail         (single_fail),
    .bist_active  (single_active),
    .bist_wr_en   (single_wr_en),
    .bist_wr_addr (single_wr_addr),
    .bist_wr_data (single_wr_data),
    .bist_wr_mask (single_wr_mask),
    .bist_rd_en   (single_rd_en),
    .bist_rd_addr (single_rd_addr),
    .rd_data      (single_rd_data)
  );

  sram_1p_256x64 u_tracker_macro (
    .clk     (clk),
    .ce      (single_wr_en | single_rd_en),
    .we      (single_wr_en),
    .addr    (single_wr_en ? single_wr_addr : single_rd_addr),
    .wr_data (single_wr_data),
    .rd_data (single_rd_data)
  );

  // A single-port macro never gets a read and a write in one cycle
  int single_collisions = 0;

  always @(negedge clk) begin
    if (single_wr_en && single_rd_en) begin
      single_collisions++;
    end
  end

  task automatic plant_fault(string scope, int words);
    sram_fault_pkg::fault_scope = scope;
    sram_fault_pkg::fault_word = $urandom_range(0, words - 1);
    sram_fault_pkg::fault_bit = $urandom_range(0, 63);
    sram_fault_pkg::fault_value = 1'($urandom);
  endtask

  task automatic clear_fault();
    sram_fault_pkg::fault_scope = "";
  endtask

  // Run both engines until both are done, and return the cycles taken
  task automatic run_both(output int cycles, output int single_cycles);
    cycles = 0;
    single_cycles = 0;
    run = 1'b1;
    single_run = 1'b1;
    while ((!done || !single_done) && single_cycles < 4000) begin
      @(posedge clk);
      #1;
      if (!done) begin
        cycles++;
      end
      if (!single_done) begin
        single_cycles++;
      end
    end
  endtask

  task automatic stop_both();
    run = 1'b0;
    single_run = 1'b0;
    repeat (2) @(posedge clk);
    #1;
    check(!done && fail == '0 && !bist_active, "falling run clears the four-macro result");
    check(!single_done && single_fail == '0 && !single_active, "falling run clears the single-port result");
  endtask

  int cycles;
  int single_cycles;

  initial begin
    rst_n = 1'b0;
    run = 1'b0;
    single_run = 1'b0;
    rd_valid = 1'b0;
    rd_line = '0;
    rd_beat = 1'b0;
    clear_fault();
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Clean run
    run_both(cycles, single_cycles);
    $display("four macros done after %0d cycles, single-port macro after %0d", cycles, single_cycles);
    check(done && fail == 4'b0000, "clean run of the write-buffer macros passes");
    check(single_done && single_fail == 1'b0, "clean run of the tracker macro passes");
    check(cycles > 1536 && cycles < 1550, "four-macro run length");
    check(single_cycles > 2560 && single_cycles < 2575, "single-port run length");
    check(!bist_active && !single_active, "macros handed back once done");
    repeat (50) @(posedge clk);
    #1;
    check(done && fail == 4'b0000 && single_done, "done holds while run is high");

    // The masked pass leaves 0xAAAA_AAAA_AAAA_AAAA in every word
    for (int word = 0; word < 128; word++) begin
      rd_valid = 1'b1;
      rd_line = 6'(word / 2);
      rd_beat = 1'(word % 2);
      @(posedge clk);
      #1;
      rd_valid = 1'b0;
      check(rd_data == {16{16'hAAAA}}, $sformatf("masked pattern in word %0d", word));
    end
    stop_both();

    // One planted fault in each macro in turn
    for (int m = 0; m < 4; m++) begin
      plant_fault($sformatf("u_write_buffer.u_ram%0d.u_macro", m), 128);
      run_both(cycles, single_cycles);
      check(done && fail == 4'(1 << m), $sformatf("fault in macro %0d reported on its bit only (fail %b)", m, fail));
      check(single_done && single_fail == 1'b0, "the tracker macro still passes");
      stop_both();
    end

    plant_fault("u_tracker_macro", 256);
    run_both(cycles, single_cycles);
    check(single_done && single_fail == 1'b1, "fault in the tracker macro reported");
    check(done && fail == 4'b0000, "the write-buffer macros still pass");
    stop_both();
    clear_fault();

    // Run dropped in the middle, then a full run
    run = 1'b1;
    single_run = 1'b1;
    repeat (700) @(posedge clk);
    #1;
    check(bist_active && !done, "test under way");
    stop_both();
    run_both(cycles, single_cycles);
    check(done && fail == 4'b0000 && single_done && single_fail == 1'b0, "restart after an abort passes");
    stop_both();

    check(single_collisions == 0, "no read and write together on the single-port macro");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
