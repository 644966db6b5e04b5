// Unit test of dfi_command: command encoding, write data and read enable timing
module dfi_command_tb;
  import subchannel_pkg::*;

  logic           clk;
  logic           rst_n;
  timing_t        timing;
  logic           command_valid;
  command_t       command;
  logic [55:0]    dfi_address;
  logic [7:0]     dfi_cs_n;
  logic           dfi_wrdata_en;
  logic [255:0]   dfi_wrdata;
  logic [31:0]    dfi_wrdata_mask;
  logic           dfi_rddata_en;
  logic [8:0]     dfi_rddata_handle;
  logic           rd_valid;
  logic [5:0]     rd_line;
  logic           rd_beat;
  logic [255:0]   rd_data;
  logic [31:0]    rd_mask;
  logic           free_valid;
  logic [5:0]     free_line;
  logic           busy;

  dfi_command u_dfi_command (
    .clk               (clk),
    .rst_n             (rst_n),
    .timing            (timing),
    .init_done         (1'b1),
    .command_valid     (command_valid),
    .command           (command),
    .dfi_address       (dfi_address),
    .dfi_cs_n          (dfi_cs_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_mask   (dfi_wrdata_mask),
    .dfi_rddata_en     (dfi_rddata_en),
    .dfi_rddata_handle (dfi_rddata_handle),
    .rd_valid          (rd_valid),
    .rd_line           (rd_line),
    .rd_beat           (rd_beat),
    .rd_data           (rd_data),
    .rd_mask           (rd_mask),
    .free_valid        (free_valid),
    .free_line         (free_line),
    .busy              (busy)
  );

  initial clk = 1'b0;
  always #476 clk = ~clk;

  int passed = 0;
  int failed = 0;

  // Cycle count, taken after each rising edge
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input bit condition, input string what);
    if (condition) begin
      passed++;
    end else begin
      failed++;
      $display("FAIL at cycle %0d: %s", cycle, what);
    end
  endtask

  // Write buffer model with one cycle of read latency
  function automatic logic [255:0] beat_pattern(logic [5:0] line, logic beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {8'hA5, 2'(word), line, beat, 15'(word * 977)};
    end
    return value;
  endfunction

  function automatic logic [31:0] mask_pattern(logic [5:0] line, logic beat);
    return {line, beat, 25'h0F0_F0F0} ^ {26'd0, line};
  endfunction

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_data <= beat_pattern(rd_line, rd_beat);
      rd_mask <= mask_pattern(rd_line, rd_beat);
    end
  end


  // Expected bursts, by cycle
  localparam int HORIZON = 4096;

  bit         expect_write [HORIZON];
  logic [5:0] expect_write_line [HORIZON];
  bit         expect_write_beat [HORIZON];
  bit         expect_free [HORIZON];
  logic [5:0] expect_free_line [HORIZON];
  bit         expect_read [HORIZON];
  logic [8:0] expect_handle [HORIZON];
  int         frees_expected = 0;
  int         frees_seen = 0;
  int         write_beats_seen = 0;
  int         read_beats_seen = 0;

  // Reference encoding, bit by bit from the command table
  function automatic logic [27:0] encode(command_t value);
    logic [13:0] phase0;
    logic [13:0] phase1;
    phase0 = '0;
    phase1 = '0;
    case (value.kind)
      CMD_ACT: begin
        phase0[4:0] = 5'b00000;
        phase0[6:5] = value.bank;
        phase0[9:7] = value.bank_group;
        phase0[13:10] = value.row[3:0];
        phase1 = value.row[17:4];
      end
      CMD_RD, CMD_WR: begin
        phase0[4:0] = (value.kind == CMD_RD) ? 5'b11101 : 5'b01101;
        phase0[6:5] = value.bank;
        phase0[9:7] = value.bank_group;
        phase1[5:0] = value.column;
        phase1[10] = !value.auto_precharge;
      end
      CMD_PREPB: begin
        phase0[4:0] = 5'b11011;
        phase0[6:5] = value.bank;
        phase0[9:7] = value.bank_group;
      end
      CMD_PREAB: begin
        phase0[4:0] = 5'b11011;
        phase0[10] = 1'b1;
      end
      CMD_REFAB: begin
        phase0[4:0] = 5'b10011;
        phase0[10] = 1'b1;
      end
      CMD_REFSB: begin
        phase0[4:0] = 5'b10011;
        phase0[6:5] = value.bank;
      end
      CMD_RFMSB: begin
        phase0[4:0] = 5'b10111;
        phase0[6:5] = value.bank;
      end
      default: ;
    endcase
    return {phase1, phase0};
  endfunction

  function automatic command_t random_command(command_kind_t kind);
    command_t value;
    value.kind = kind;
    value.rank = 1'($urandom);
    value.bank_group = 3'($urandom);
    value.bank = 2'($urandom);
    value.row = 18'($urandom);
    value.column = 6'($urandom);
    value.auto_precharge = 1'($urandom);
    value.port = 1'($urandom);
    value.slot = 8'($urandom);
    value.line = 6'($urandom);
    return value;
  endfunction

  // Output checker, in the middle of each cycle
  command_t  shown_command;
  bit        shown_valid;

  always @(negedge clk) begin
    if (rst_n) begin
      if (shown_valid) begin
        check(dfi_address == {28'd0, encode(shown_command)}, $sformatf("address of %s", shown_command.kind.name()));
        check(dfi_cs_n == (shown_command.rank ? 8'hFD : 8'hFE), $sformatf("chip selects of %s", shown_command.kind.name()));
      end else begin
        check(dfi_address == '0 && dfi_cs_n == 8'hFF, "idle command bus");
      end
      check(dfi_wrdata_en == expect_write[cycle], "wrdata_en timing");
      if (expect_write[cycle] && dfi_wrdata_en) begin
        write_beats_seen++;
        check(dfi_wrdata == beat_pattern(expect_write_line[cycle], expect_write_beat[cycle]), "write data");
        check(dfi_wrdata_mask == mask_pattern(expect_write_line[cycle], expect_write_beat[cycle]), "write mask");
      end
      check(dfi_rddata_en == expect_read[cycle], "rddata_en timing");
      if (expect_read[cycle] && dfi_rddata_en) begin
        read_beats_seen++;
        check(dfi_rddata_handle == expect_handle[cycle], "read handle");
      end
      check(free_valid == expect_free[cycle], "line release timing");
      if (free_valid) begin
        frees_seen++;
        check(free_line == expect_free_line[cycle], "released line");
      end
    end
  end

  // Stimulus
  // Every task starts and ends just after a rising edge
  task automatic issue(command_t value);
    int shown;
    command_valid = 1'b1;
    command = value;
    shown = cycle + 1;
    if (value.kind == CMD_WR) begin
      expect_write[shown + int'(timing.wl)] = 1'b1;
      expect_write_line[shown + int'(timing.wl)] = value.line;
      expect_write_beat[shown + int'(timing.wl)] = 1'b0;
      expect_write[shown + int'(timing.wl) + 1] = 1'b1;
      expect_write_line[shown + int'(timing.wl) + 1] = value.line;
      expect_write_beat[shown + int'(timing.wl) + 1] = 1'b1;
      expect_free[shown + int'(timing.wl)] = 1'b1;
      expect_free_line[shown + int'(timing.wl)] = value.line;
      frees_expected++;
    end
    if (value.kind == CMD_RD) begin
      expect_read[shown + int'(timing.rl)] = 1'b1;
      expect_handle[shown + int'(timing.rl)] = {value.port, value.slot};
      expect_read[shown + int'(timing.rl) + 1] = 1'b1;
      expect_handle[shown + int'(timing.rl) + 1] = {value.port, value.slot};
    end
    @(posedge clk);
    #1;
    shown_valid = 1'b1;
    shown_command = value;
    command_valid = 1'b0;
    command.kind = CMD_NONE;
  endtask

  task automatic idle_cycle();
    @(posedge clk);
    #1;
    shown_valid = 1'b0;
  endtask

  task automatic wait_quiet();
    int limit;
    limit = 0;
    idle_cycle();
    while (busy && limit < 200) begin
      idle_cycle();
      limit++;
    end
    check(!busy, "busy falls after the bursts");
  endtask

  // Each kind once, then a random stream with CAS at most every two cycles
  task automatic run_sequence(int length);
    int since_cas;
    command_kind_t kind;
    since_cas = 8;
    for (int kind_index = 1; kind_index <= 8; kind_index++) begin
      issue(random_command(command_kind_t'(kind_index)));
      idle_cycle();
      idle_cycle();
    end
    for (int step = 0; step < length; step++) begin
      kind = command_kind_t'($urandom_range(0, 8));
      if ((kind == CMD_RD || kind == CMD_WR) && since_cas < 2) begin
        kind = CMD_ACT;
      end
      if (kind == CMD_NONE) begin
        idle_cycle();
      end else begin
        issue(random_command(kind));
      end
      since_cas = (kind == CMD_RD || kind == CMD_WR) ? 1 : since_cas + 1;
    end
    wait_quiet();
  endtask

  // Literal encodings from the command table
  task automatic check_literals();
    command_t value;
    value = random_command(CMD_REFAB);
    value.rank = 1'b0;
    issue(value);
    check(dfi_address[27:0] == 28'h000_0413 && dfi_cs_n == 8'hFE, "REFab rank 0 literal");
    value = random_command(CMD_PREAB);
    value.rank = 1'b1;
    issue(value);
    check(dfi_address[27:0] == 28'h000_041B && dfi_cs_n == 8'hFD, "PREab rank 1 literal");
    value = random_command(CMD_RD);
    value.rank = 1'b0;
    value.bank_group = 3'd3;
    value.bank = 2'd1;
    value.column = 6'd5;
    value.auto_precharge = 1'b1;
    issue(value);
    check(dfi_address[27:0] == {14'h0005, 14'h01BD}, "RDA literal");
    idle_cycle();
    value.kind = CMD_WR;
    value.auto_precharge = 1'b0;
    issue(value);
    check(dfi_address[27:0] == {14'h0405, 14'h01AD}, "WR literal");
    value = random_command(CMD_ACT);
    value.bank_group = 3'd7;
    value.bank = 2'd2;
    value.row = 18'h2_ABCD;
    issue(value);
    check(dfi_address[27:0] == {14'h2ABC, 14'h37C0}, "ACT literal");
    wait_quiet();
  endtask

  task automatic set_latency(int write_latency, int read_latency);
    timing.wl = 5'(write_latency);
    timing.rl = 5'(read_latency);
  endtask

  initial begin
    timing = '0;
    set_latency(14, 15);
    command_valid = 1'b0;
    command = '0;
    shown_valid = 1'b0;
    rst_n = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    idle_cycle();

    check_literals();
    run_sequence(300);
    set_latency(4, 4);
    run_sequence(300);
    set_latency(31, 31);
    run_sequence(300);
    set_latency(9, 22);
    run_sequence(300);

    check(write_beats_seen > 100 && read_beats_seen > 100, "enough bursts were checked");
    check(frees_seen == frees_expected, "one line release per WR");

    // Reset in the middle of a burst
    issue(random_command(CMD_WR));
    idle_cycle();
    issue(random_command(CMD_RD));
    repeat (6) idle_cycle();
    rst_n = 1'b0;
    idle_cycle();
    check(dfi_cs_n == 8'hFF && !dfi_wrdata_en && !dfi_rddata_en, "reset clears the outputs");
    for (int index = 0; index < HORIZON; index++) begin
      expect_write[index] = 1'b0;
      expect_read[index] = 1'b0;
      expect_free[index] = 1'b0;
    end
    repeat (2) idle_cycle();
    rst_n = 1'b1;
    repeat (40) idle_cycle();
    check(!busy, "no burst survives the reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
