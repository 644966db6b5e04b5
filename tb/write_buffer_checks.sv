// Write-buffer macro reads against the write data on the DFI pins
`timescale 1ns/1ps

// Each read of a write-buffer macro is judged two cycles later, when its write
// data beat is due on the subchannel's DFI pins (one cycle in the partition's
// data register and one in the top's port register). A read with no beat is
// allowed only inside a memory BIST window, as a March read, and BIST must read
// every macro exactly 768 times in one test: five read elements of March C- and
// the masked read pass, each over 128 words. The reads are counted by the macro
// models, which the bench finds by their instance names.
module write_buffer_read_monitor (
  input logic       clk,
  input logic       judge,
  input logic       rst_n,
  input logic [3:0] wrdata_en,
  input logic       bist_window,
  input longint     cycle
);
  import bench_pkg::*;

  localparam int BIST_READS = 6 * 128;

  string           macro_path [4][4];
  longint unsigned reads_before [4][4];
  bit [2:0]        read_history [4][4];
  int              bist_reads [4][4];
  bit              bist_window_before;
  bit              macros_found;

  // Number after the last occurrence of key in a name, or -1
  function automatic int number_after(string path, string key);
    int found;
    int last;
    found = -1;
    for (int index = 0; index + key.len() < path.len(); index++)
      if (path.substr(index, index + key.len() - 1) == key)
        found = index + key.len();
    if (found < 0 || path[found] < "0" || path[found] > "9")
      return -1;
    last = found;
    while (last + 1 < path.len() && path[last + 1] >= "0" && path[last + 1] <= "9")
      last++;
    return path.substr(found, last).atoi();
  endfunction

  // Write-buffer macros are named after their subchannel and their ram wrapper,
  // also in netlists; the trackers' macros match neither.
  task automatic find_macros();
    int subchannel;
    int macro;
    foreach (sram_fault_pkg::read_count[path]) begin
      subchannel = number_after(path, "subchannel");
      macro = number_after(path, "ram");
      if (subchannel >= 0 && subchannel < 4 && macro >= 0 && macro < 4) begin
        if (macro_path[subchannel][macro] != "")
          fail($sformatf("write-buffer macro %0d of subchannel %0d found twice, as %s and %s", macro, subchannel,
                         macro_path[subchannel][macro], path));
        macro_path[subchannel][macro] = path;
      end
    end
    for (subchannel = 0; subchannel < 4; subchannel++)
      for (macro = 0; macro < 4; macro++) begin
        if (macro_path[subchannel][macro] == "")
          fail($sformatf("write-buffer macro %0d of subchannel %0d not found among the macro models", macro,
                         subchannel));
        // Reads made before the first judged cycle are the baseline: in a netlist whose registers
        // start at random values the macros read during reset, and those reads are not judged.
        else
          reads_before[subchannel][macro] = sram_fault_pkg::read_count[macro_path[subchannel][macro]];
      end
    macros_found = 1;
  endtask

  initial begin
    bist_window_before = 1'b0;
    macros_found = 1'b0;
  end

  // The macros' clocks rise with clk, so their reads are counted by the falling edge
  always @(negedge clk) begin
    bit judging;
    bit read_now;
    judging = judge && rst_n === 1'b1;
    if (judging && !macros_found)
      find_macros();

    for (int subchannel = 0; subchannel < 4; subchannel++) begin
      for (int macro = 0; macro < 4; macro++) begin
        read_now = 1'b0;
        if (macro_path[subchannel][macro] != "") begin
          read_now = sram_fault_pkg::read_count[macro_path[subchannel][macro]] != reads_before[subchannel][macro];
          reads_before[subchannel][macro] = sram_fault_pkg::read_count[macro_path[subchannel][macro]];
        end
        read_history[subchannel][macro] = {read_history[subchannel][macro][1:0], read_now};

        // A reset drops the beats of reads already made, so reads before it are not judged
        if (!judging) begin
          read_history[subchannel][macro] = '0;
          bist_reads[subchannel][macro] = 0;
        end else if (read_history[subchannel][macro][2] && wrdata_en[subchannel] !== 1'b1) begin
          if (bist_window)
            bist_reads[subchannel][macro]++;
          else
            fail($sformatf("subchannel %0d write-buffer macro %0d read at cycle %0d with no write data beat on its DFI port at cycle %0d and no memory BIST",
                           subchannel, macro, cycle - 2, cycle));
        end
      end
    end

    if (bist_window_before && !bist_window) begin
      for (int subchannel = 0; subchannel < 4; subchannel++) begin
        for (int macro = 0; macro < 4; macro++) begin
          if (bist_reads[subchannel][macro] != BIST_READS)
            fail($sformatf("subchannel %0d write-buffer macro %0d read %0d times outside write bursts in memory BIST, expected %0d",
                           subchannel, macro, bist_reads[subchannel][macro], BIST_READS));
          bist_reads[subchannel][macro] = 0;
        end
      end
    end
    bist_window_before = bist_window;
  end
endmodule
