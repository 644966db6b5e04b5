// Write data buffer: 64 lines of two 32-byte beats in four two-port macros.
// Macro m holds bytes 8m to 8m+7 of every beat at word 2*line+beat, and the
// strobes become its bit mask, so a later write to a queued line merges into it.
// A byte-valid vector per line, kept in flops, gives the DFI write mask, and a
// free-line bitmap hands out lines to new write entries.
module write_buffer (
  input  logic           clk,
  input  logic           rst_n,

  output logic [5:0]     alloc_line,
  output logic           alloc_available,
  input  logic           alloc_take,

  input  logic           wr_valid,
  input  logic [5:0]     wr_line,
  input  logic           wr_beat,
  input  logic           wr_clear,
  input  logic [255:0]   wr_data,
  input  logic [31:0]    wr_strobe,

  input  logic           rd_valid,
  input  logic [5:0]     rd_line,
  input  logic           rd_beat,
  output logic [255:0]   rd_data,
  output logic [31:0]    rd_mask,
  input  logic           free_valid,
  input  logic [5:0]     free_line,

  input  logic           bist_active,
  input  logic           bist_wr_en,
  input  logic [6:0]     bist_wr_addr,
  input  logic [63:0]    bist_wr_data,
  input  logic [63:0]    bist_wr_mask,
  input  logic           bist_rd_en,
  input  logic [6:0]     bist_rd_addr,
  output logic [255:0]   bist_rd_data
);

  localparam int LINES = 64;
  localparam int MACROS = 4;

  // Write stage
  // The write is registered once before the macros and the byte-valid flops,
  // so the macro pins see flop outputs. Data written in cycle t can be read
  // from cycle t+2 on.
  logic         write_valid;
  logic [5:0]   write_line;
  logic         write_beat;
  logic         write_clear;
  logic [255:0] write_data;
  logic [31:0]  write_strobe;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_valid <= 1'b0;
    end else begin
      write_valid <= wr_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (wr_valid) begin
      write_line <= wr_line;
      write_beat <= wr_beat;
      write_clear <= wr_clear;
      write_data <= wr_data;
      write_strobe <= wr_strobe;
    end
  end

  // Data macros
  logic [MACROS-1:0] macro_wr_en;
  logic [63:0]       macro_wr_mask [MACROS];
  logic [255:0]      macro_rd_data;

  for (genvar m = 0; m < MACROS; m++) begin : g_macro_write
    assign macro_wr_en[m] = write_valid & (|write_strobe[8*m +: 8]);
    for (genvar b = 0; b < 8; b++) begin : g_mask
      assign macro_wr_mask[m][8*b +: 8] = {8{write_strobe[8*m + b]}};
    end
  end

  write_buffer_ram u_ram0 (
    .clk          (clk),
    .wr_en        (macro_wr_en[0]),
    .wr_addr      ({write_line, write_beat}),
    .wr_data      (write_data[63:0]),
    .wr_mask      (macro_wr_mask[0]),
    .rd_en        (rd_valid),
    .rd_addr      ({rd_line, rd_beat}),
    .rd_data      (macro_rd_data[63:0]),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  write_buffer_ram u_ram1 (
    .clk          (clk),
    .wr_en        (macro_wr_en[1]),
    .wr_addr      ({write_line, write_beat}),
    .wr_data      (write_data[127:64]),
    .wr_mask      (macro_wr_mask[1]),
    .rd_en        (rd_valid),
    .rd_addr      ({rd_line, rd_beat}),
    .rd_data      (macro_rd_data[127:64]),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  write_buffer_ram u_ram2 (
    .clk          (clk),
    .wr_en        (macro_wr_en[2]),
    .wr_addr      ({write_line, write_beat}),
    .wr_data      (write_data[191:128]),
    .wr_mask      (macro_wr_mask[2]),
    .rd_en        (rd_valid),
    .rd_addr      ({rd_line, rd_beat}),
    .rd_data      (macro_rd_data[191:128]),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  write_buffer_ram u_ram3 (
    .clk          (clk),
    .wr_en        (macro_wr_en[3]),
    .wr_addr      ({write_line, write_beat}),
    .wr_data      (write_data[255:192]),
    .wr_mask      (macro_wr_mask[3]),
    .rd_en        (rd_valid),
    .rd_addr      ({rd_line, rd_beat}),
    .rd_data      (macro_rd_data[255:192]),
    .bist_active  (bist_active),
    .bist_wr_en   (bist_wr_en),
    .bist_wr_addr (bist_wr_addr),
    .bist_wr_data (bist_wr_data),
    .bist_wr_mask (bist_wr_mask),
    .bist_rd_en   (bist_rd_en),
    .bist_rd_addr (bist_rd_addr)
  );

  assign rd_data = macro_rd_data;
  assign bist_rd_data = macro_rd_data;

  // Byte-valid vectors
  // A new line clears both halves on its first beat, and then every beat sets
  // the bits of its own strobes.
  logic [63:0] byte_valid [LINES];
  logic [63:0] strobe_set;

  assign strobe_set = write_beat ? {write_strobe, 32'd0} : {32'd0, write_strobe};

  always_ff @(posedge clk) begin
    for (int line = 0; line < LINES; line++) begin
      if (write_valid && write_line == 6'(line)) begin
        byte_valid[line] <= (write_clear ? 64'd0 : byte_valid[line]) | strobe_set;
      end
    end
  end

  logic [63:0] read_valid_bytes;

  assign read_valid_bytes = byte_valid[rd_line];

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      rd_mask <= rd_beat ? ~read_valid_bytes[63:32] : ~read_valid_bytes[31:0];
    end
  end

  // Free-line allocation
  // The next line is chosen without waiting for alloc_take, which then only
  // selects between keeping the offered line and the next candidate.
  logic [LINES-1:0] free_lines;
  logic [LINES-1:0] release_onehot;
  logic [LINES-1:0] take_onehot;
  logic [LINES-1:0] offered_onehot;
  logic [LINES-1:0] candidates;
  logic [5:0]       first_candidate;
  logic             line_taken;

  assign line_taken = alloc_take & alloc_available;
  assign release_onehot = free_valid ? (LINES'(1) << free_line) : '0;
  assign offered_onehot = alloc_available ? (LINES'(1) << alloc_line) : '0;
  assign take_onehot = line_taken ? offered_onehot : '0;
  assign candidates = (free_lines | release_onehot) & ~offered_onehot;

  always_comb begin
    first_candidate = '0;
    for (int line = LINES - 1; line >= 0; line--) begin
      if (candidates[line]) begin
        first_candidate = 6'(line);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      free_lines <= '1;
      alloc_line <= '0;
      alloc_available <= 1'b1;
    end else begin
      free_lines <= (free_lines | release_onehot) & ~take_onehot;
      if (line_taken || !alloc_available) begin
        alloc_line <= first_candidate;
        alloc_available <= |candidates;
      end
    end
  end

endmodule
