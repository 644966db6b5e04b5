// Shifts a walking one and a random stream through every scan chain and compares scan_out
`timescale 1ps/1ps

module scan_shift_checker
  import scan_plan::*;
#(
  parameter int PERIOD = 10000
) (
  input  logic                   clk,
  input  logic                   start,
  output logic [SCAN_CHAINS-1:0] scan_in,
  input  logic [SCAN_CHAINS-1:0] scan_out
);

  // The walking one leads the stream and 64 zeros follow it, so it comes out alone. The random
  // bits behind it catch a chain that is one flip-flop too long or too short.
  localparam int ZEROS          = 64;
  localparam int RANDOM_BITS    = 256;
  localparam int STREAM_LENGTH  = 1 + ZEROS + RANDOM_BITS;
  localparam int CYCLES         = STREAM_LENGTH + SCAN_LONGEST;

  bit stream [SCAN_CHAINS][STREAM_LENGTH];
  int first_out [SCAN_CHAINS];
  int compared [SCAN_CHAINS];
  int mismatches [SCAN_CHAINS];
  logic [SCAN_CHAINS-1:0] sampled;

  initial begin
    scan_in = '0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      stream[chain][0] = 1'b1;
      for (int bit_index = 1; bit_index < STREAM_LENGTH; bit_index++) begin
        stream[chain][bit_index] = (bit_index > ZEROS) ? 1'($urandom) : 1'b0;
      end
      first_out[chain] = -1;
      compared[chain] = 0;
      mismatches[chain] = 0;
    end
  end

  // Shift
  // scan_in changes at the falling edge and scan_out is sampled 1 ns before the rising edge, after
  // the lockup latch has opened. Before rising edge p the chain output holds the bit that went in
  // ahead of rising edge p - length.
  initial begin
    int failed;
    wait (start === 1'b1);
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        scan_in[chain] <= (cycle < STREAM_LENGTH) ? stream[chain][cycle] : 1'b0;
      end
      #(PERIOD / 2 - 1000);
      sampled = scan_out;
      for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
        logic value;
        int source;
        value = sampled[chain] ^ SCAN_INVERTS[chain];
        if (first_out[chain] < 0 && value === 1'b1) begin
          first_out[chain] = cycle;
        end
        source = cycle - SCAN_LENGTH[chain];
        if (source >= 0 && source < STREAM_LENGTH) begin
          compared[chain]++;
          if (value !== stream[chain][source]) begin
            mismatches[chain]++;
            if (mismatches[chain] <= 3) begin
              $display("MISMATCH chain %0d cycle %0d: scan_out %b, expected %b", chain, cycle,
                       sampled[chain], stream[chain][source] ^ SCAN_INVERTS[chain]);
            end
          end
        end
      end
    end

    // Report
    failed = 0;
    for (int chain = 0; chain < SCAN_CHAINS; chain++) begin
      if (mismatches[chain] == 0 && first_out[chain] == SCAN_LENGTH[chain] && compared[chain] == STREAM_LENGTH) begin
        $display("chain %0d: pass, length %0d, walking one out after %0d cycles, %0d bits compared",
                 chain, SCAN_LENGTH[chain], first_out[chain], compared[chain]);
      end else begin
        failed++;
        $display("chain %0d: FAIL, length %0d traced, walking one out after %0d cycles, %0d of %0d bits wrong",
                 chain, SCAN_LENGTH[chain], first_out[chain], mismatches[chain], compared[chain]);
      end
    end
    if (failed > 0) begin
      $error("%0d of %0d scan chains failed", failed, SCAN_CHAINS);
      $display("SCAN SHIFT: FAIL %0d of %0d chains", failed, SCAN_CHAINS);
    end else begin
      $display("SCAN SHIFT: PASS %0d chains of %0d cycles at most", SCAN_CHAINS, SCAN_LONGEST);
    end
    $finish;
  end

endmodule
