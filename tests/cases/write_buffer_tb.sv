// Unit test of write_buffer: byte-enable merge, write mask, line allocation and release
module write_buffer_tb;

  logic           clk;
  logic           rst_n;
  logic [5:0]     alloc_line;
  logic           alloc_available;
  logic           alloc_take;
  logic           wr_valid;
  logic [5:0]     wr_line;
  logic           wr_beat;
  logic           wr_clear;
  logic [255:0]   wr_data;
  logic [31:0]    wr_strobe;
  logic           rd_valid;
  logic [5:0]     rd_line;
  logic           rd_beat;
  logic [255:0]   rd_data;
  logic [31:0]    rd_mask;
  logic           free_valid;
  logic [5:0]     free_line;
  logic           bist_active;
  logic           bist_wr_en;
  logic [6:0]     bist_wr_addr;
  logic [63:0]    bist_wr_data;
  logic [63:0]    bist_wr_mask;
  logic           bist_rd_en;
  logic [6:0]     bist_rd_addr;
  logic [255:0]   bist_rd_data;

  write_buffer u_write_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .alloc_line      (alloc_line),
    .alloc_available (alloc_available),
    .alloc_take      (alloc_take),
    .wr_valid        (wr_valid),
    .wr_line         (wr_line),
    .wr_beat         (wr_beat),
    .wr_clear        (wr_clear),
    .wr_data         (wr_data),
    .wr_strobe       (wr_strobe),
    .rd_valid        (rd_valid),
    .rd_line         (rd_line),
    .rd_beat         (rd_beat),
    .rd_data         (rd_data),
    .rd_mask         (rd_mask),
    .free_valid      (free_valid),
    .free_line       (free_line),
    .bist_active     (bist_active),
    .bist_wr_en      (bist_wr_en),
    .bist_wr_addr    (bist_wr_addr),
    .bist_wr_data    (bist_wr_data),
    .bist_wr_mask    (bist_wr_mask),
    .bist_rd_en      (bist_rd_en),
    .bist_rd_addr    (bist_rd_addr),
    .bist_rd_data    (bist_rd_data)
  );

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

  // Reference model of the lines
  logic [7:0] model_byte [64][64];
  bit         model_valid [64][64];
  bit         model_busy [64];

  // Every task starts and ends just after a rising edge
  task automatic next_cycle();
    @(posedge clk);
    #1;
    alloc_take = 1'b0;
    wr_valid = 1'b0;
    rd_valid = 1'b0;
    free_valid = 1'b0;
  endtask

  task automatic write_beat(logic [5:0] line, logic beat, logic clear, logic [255:0] data, logic [31:0] strobe);
    wr_valid = 1'b1;
    wr_line = line;
    wr_beat = beat;
    wr_clear = clear;
    wr_data = data;
    wr_strobe = strobe;
    if (clear) begin
      for (int index = 0; index < 64; index++) begin
        model_valid[line][index] = 1'b0;
      end
    end
    for (int index = 0; index < 32; index++) begin
      if (strobe[index]) begin
        model_byte[line][32 * beat + index] = data[8 * index +: 8];
        model_valid[line][32 * beat + index] = 1'b1;
      end
    end
  endtask

  // Write a line in two beats, beat 0 in this cycle
  task automatic write_line(logic [5:0] line, logic clear, logic [31:0] strobe0, logic [31:0] strobe1);
    write_beat(line, 1'b0, clear, {8{$urandom}}, strobe0);
    next_cycle();
    write_beat(line, 1'b1, 1'b0, {8{$urandom}}, strobe1);
    next_cycle();
  endtask

  // Read both beats and compare the enabled bytes and the mask
  task automatic check_line(logic [5:0] line, string what);
    logic [255:0] expected_data;
    logic [255:0] care;
    logic [31:0]  expected_mask;
    for (int beat = 0; beat < 2; beat++) begin
      rd_valid = 1'b1;
      rd_line = line;
      rd_beat = 1'(beat);
      next_cycle();
      expected_data = '0;
      care = '0;
      for (int index = 0; index < 32; index++) begin
        expected_mask[index] = !model_valid[line][32 * beat + index];
        if (model_valid[line][32 * beat + index]) begin
          expected_data[8 * index +: 8] = model_byte[line][32 * beat + index];
          care[8 * index +: 8] = 8'hFF;
        end
      end
      check(rd_mask == expected_mask, $sformatf("%s: mask of line %0d beat %0d", what, line, beat));
      check((rd_data & care) == expected_data, $sformatf("%s: data of line %0d beat %0d", what, line, beat));
    end
  endtask

  // Take the offered line
  task automatic take_line(output logic [5:0] line);
    check(alloc_available, "a free line is offered");
    check(!model_busy[alloc_line], "the offered line is free");
    line = alloc_line;
    model_busy[line] = 1'b1;
    alloc_take = 1'b1;
  endtask

  task automatic release_line(logic [5:0] line);
    free_valid = 1'b1;
    free_line = line;
    model_busy[line] = 1'b0;
  endtask

  logic [5:0] taken [64];
  logic [5:0] line_a;
  logic [5:0] line_b;
  int         busy_count;

  initial begin
    rst_n = 1'b0;
    alloc_take = 1'b0;
    wr_valid = 1'b0;
    wr_line = '0;
    wr_beat = 1'b0;
    wr_clear = 1'b0;
    wr_data = '0;
    wr_strobe = '0;
    rd_valid = 1'b0;
    rd_line = '0;
    rd_beat = 1'b0;
    free_valid = 1'b0;
    free_line = '0;
    bist_active = 1'b0;
    bist_wr_en = 1'b0;
    bist_wr_addr = '0;
    bist_wr_data = '0;
    bist_wr_mask = '0;
    bist_rd_en = 1'b0;
    bist_rd_addr = '0;
    for (int line = 0; line < 64; line++) begin
      model_busy[line] = 1'b0;
    end
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    next_cycle();

    // Merge of two writes with byte enables
    take_line(line_a);
    write_line(line_a, 1'b1, 32'h0000_FFFF, 32'h0F0F_0F0F);
    write_line(line_a, 1'b0, 32'h00FF_FF00, 32'h8000_0001);
    next_cycle();
    check_line(line_a, "merge");

    // A write with no byte enabled leaves every byte masked
    take_line(line_b);
    write_line(line_b, 1'b1, 32'h0, 32'h0);
    next_cycle();
    check_line(line_b, "empty write");
    check(rd_mask == '1, "empty write masks every byte");

    // Read two cycles after the last beat
    write_line(line_a, 1'b0, 32'hFFFF_FFFF, 32'hFFFF_FFFF);
    check_line(line_a, "full merge");

    // Release, then a new write to the reused line starts clean
    release_line(line_a);
    release_line(line_b);
    next_cycle();
    release_line(line_a);
    next_cycle();
    busy_count = 0;
    for (int index = 0; index < 64; index++) begin
      check(alloc_available, "lines left to allocate");
      take_line(taken[index]);
      next_cycle();
    end
    check(!alloc_available, "no line offered once all 64 are taken");
    for (int first = 0; first < 64; first++) begin
      for (int second = first + 1; second < 64; second++) begin
        if (taken[first] == taken[second]) begin
          busy_count++;
        end
      end
    end
    check(busy_count == 0, "64 distinct lines allocated");
    alloc_take = 1'b1;
    next_cycle();
    check(!alloc_available, "a take with no free line is ignored");
    write_line(line_a, 1'b1, 32'h0000_0003, 32'h0);
    check_line(line_a, "clear on reuse");

    // Release two lines in one full buffer
    release_line(taken[17]);
    next_cycle();
    check(alloc_available && alloc_line == taken[17], "a released line is offered");
    release_line(taken[40]);
    take_line(line_a);
    next_cycle();
    check(alloc_available && alloc_line == taken[40], "release and take in one cycle");
    take_line(line_b);
    next_cycle();
    check(!alloc_available, "full again");

    // Random traffic against the model
    for (int line = 0; line < 64; line++) begin
      release_line(6'(line));
      next_cycle();
    end
    for (int step = 0; step < 3000; step++) begin
      int choice;
      logic [5:0] line;
      choice = $urandom_range(0, 9);
      line = 6'($urandom);
      if (choice < 3 && alloc_available) begin
        take_line(line);
        write_line(line, 1'b1, $urandom, $urandom);
      end else if (choice < 5 && model_busy[line]) begin
        write_line(line, 1'b0, $urandom & $urandom, $urandom & $urandom);
      end else if (choice < 8 && model_busy[line]) begin
        check_line(line, "random");
      end else if (model_busy[line]) begin
        release_line(line);
        next_cycle();
      end else begin
        next_cycle();
      end
      check(!alloc_available || !model_busy[alloc_line], "offered line is free in the model");
    end
    busy_count = 0;
    for (int line = 0; line < 64; line++) begin
      busy_count += model_busy[line] ? 1 : 0;
    end
    check(alloc_available == (busy_count < 64), "availability matches the model");

    // Access through the BIST ports
    bist_active = 1'b1;
    bist_wr_en = 1'b1;
    bist_wr_addr = 7'd9;
    bist_wr_data = 64'h0123_4567_89AB_CDEF;
    bist_wr_mask = 64'hFFFF_FFFF_0000_FFFF;
    next_cycle();
    bist_wr_en = 1'b0;
    bist_rd_en = 1'b1;
    bist_rd_addr = 7'd9;
    next_cycle();
    bist_rd_en = 1'b0;
    for (int m = 0; m < 4; m++) begin
      check(bist_rd_data[64 * m + 32 +: 32] == 32'h0123_4567 && bist_rd_data[64 * m +: 16] == 16'hCDEF, $sformatf("BIST access to macro %0d", m));
    end
    bist_active = 1'b0;
    next_cycle();

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
