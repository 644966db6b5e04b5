// Unit test of partition_registers: reset values, field widths, counters and STATUS
module partition_registers_tb;
  import subchannel_pkg::*;

  logic        clk;
  logic        rst_n;
  logic        access_valid;
  logic        access_write;
  logic [5:0]  access_addr;
  logic [31:0] access_wdata;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  timing_t     timing;
  logic        read_issued;
  logic        write_issued;
  logic        activate_issued;
  logic        refresh_issued;
  logic [5:0]  read_entries;
  logic [5:0]  write_entries;
  logic        ready;
  logic        idle;

  partition_registers u_partition_registers (
    .clk             (clk),
    .rst_n           (rst_n),
    .access_valid    (access_valid),
    .access_write    (access_write),
    .access_addr     (access_addr),
    .access_wdata    (access_wdata),
    .reg_ready       (reg_ready),
    .reg_rdata       (reg_rdata),
    .timing          (timing),
    .read_issued     (read_issued),
    .write_issued    (write_issued),
    .activate_issued (activate_issued),
    .refresh_issued  (refresh_issued),
    .read_entries    (read_entries),
    .write_entries   (write_entries),
    .ready           (ready),
    .idle            (idle)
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

  // Register map: byte offset, width and reset value
  typedef struct {
    int unsigned offset;
    int          width;
    int unsigned reset;
  } field_t;

  field_t fields [24] = '{
    '{'h00, 6, 17}, '{'h04, 6, 17}, '{'h08, 7, 34}, '{'h0C, 5, 8},
    '{'h10, 7, 51}, '{'h14, 4, 2}, '{'h18, 4, 6}, '{'h1C, 4, 2},
    '{'h20, 4, 6}, '{'h24, 6, 12}, '{'h28, 6, 22}, '{'h2C, 6, 29},
    '{'h30, 5, 4}, '{'h34, 4, 3}, '{'h38, 10, 310}, '{'h3C, 9, 137},
    '{'h40, 5, 15}, '{'h44, 5, 14}, '{'h48, 8, 32}, '{'h4C, 8, 96},
    '{'h50, 6, 12}, '{'h54, 6, 4}, '{'h58, 4, 12}, '{'h5C, 12, 1024}
  };

  // Every task starts and ends just after a rising edge
  task automatic access(logic write, int unsigned offset, logic [31:0] data, output logic [31:0] result);
    access_valid = 1'b1;
    access_write = write;
    access_addr = 6'(offset / 4);
    access_wdata = data;
    check(!reg_ready, "no answer in the access cycle");
    @(posedge clk);
    #1;
    access_valid = 1'b0;
    check(reg_ready, "reg_ready in the cycle after the access");
    result = reg_rdata;
    @(posedge clk);
    #1;
    check(!reg_ready, "reg_ready is a one-cycle pulse");
  endtask

  task automatic pulse(ref logic event_signal, input int count);
    for (int index = 0; index < count; index++) begin
      event_signal = 1'b1;
      @(posedge clk);
      #1;
    end
    event_signal = 1'b0;
  endtask

  logic [31:0] value;

  initial begin
    rst_n = 1'b0;
    access_valid = 1'b0;
    access_write = 1'b0;
    access_addr = '0;
    access_wdata = '0;
    read_issued = 1'b0;
    write_issued = 1'b0;
    activate_issued = 1'b0;
    refresh_issued = 1'b0;
    read_entries = 6'd5;
    write_entries = 6'd33;
    ready = 1'b1;
    idle = 1'b0;
    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    @(posedge clk);
    #1;

    // Reset values and timing outputs
    for (int index = 0; index < 24; index++) begin
      access(1'b0, fields[index].offset, '0, value);
      check(value == fields[index].reset, $sformatf("reset value at 0x%02h reads %0d", fields[index].offset, value));
    end
    check(timing.t_rfc == 10'd310 && timing.wl == 5'd14 && timing.age_limit == 12'd1024, "timing outputs after reset");

    // Field widths: all ones keep only the field
    for (int index = 0; index < 24; index++) begin
      access(1'b1, fields[index].offset, '1, value);
      access(1'b0, fields[index].offset, '0, value);
      check(value == (32'd1 << fields[index].width) - 1, $sformatf("width at 0x%02h reads 0x%0h", fields[index].offset, value));
    end
    access(1'b1, 'h40, 32'd9, value);
    check(timing.rl == 5'd9, "RL write reaches the timing output");
    access(1'b1, 'h5C, 32'hFFFF_F123, value);
    check(timing.age_limit == 12'h123, "AGE_LIMIT keeps its 12 bits");

    // Counters, which writes do not change
    pulse(read_issued, 3);
    pulse(write_issued, 5);
    pulse(activate_issued, 7);
    pulse(refresh_issued, 2);
    access(1'b1, 'h60, 32'd1000, value);
    access(1'b0, 'h60, '0, value);
    check(value == 3, "READS counts RD");
    access(1'b0, 'h64, '0, value);
    check(value == 5, "WRITES counts WR");
    access(1'b0, 'h68, '0, value);
    check(value == 7, "ACTIVATES counts ACT");
    access(1'b0, 'h6C, '0, value);
    check(value == 2, "REFRESHES counts refreshes");

    // STATUS
    access(1'b0, 'h70, '0, value);
    check(value == 32'h0001_2105, $sformatf("STATUS reads 0x%08h", value));
    idle = 1'b1;
    ready = 1'b0;
    access(1'b0, 'h70, '0, value);
    check(value == 32'h0002_2105, $sformatf("STATUS reads 0x%08h", value));

    // Offsets past the map read 0
    for (int offset = 'h74; offset <= 'hFC; offset += 4) begin
      access(1'b1, offset, '1, value);
      access(1'b0, offset, '0, value);
      check(value == 0, $sformatf("offset 0x%02h reads 0", offset));
    end

    // Reset returns every register to its reset value
    rst_n = 1'b0;
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    access(1'b0, 'h40, '0, value);
    check(value == 15, "RL back to 15 after reset");
    access(1'b0, 'h60, '0, value);
    check(value == 0, "READS back to 0 after reset");

    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1);
    end
    $finish;
  end

endmodule
