// Which pairs of queue entries share a bank, and what that means for each entry.
// A pair's bit is written from the enqueue compare when either entry is allocated.
// An entry is blocked when an entry ahead of it on its bank is an urgent miss, or a
// row hit that the batching mode can issue and that waits for no other entry. It
// is not the only row hit of its bank when another entry hits there too.
module same_bank_matrix #(
  parameter int ENTRIES = 64,
  parameter int PAIRS   = ENTRIES * (ENTRIES - 1) / 2
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,
  input  logic [ENTRIES-1:0] new_same_bank,
  input  logic [PAIRS-1:0]   order,
  input  logic [ENTRIES-1:0] blocker,
  input  logic [ENTRIES-1:0] row_hit,
  output logic [ENTRIES-1:0] blocked,
  output logic [ENTRIES-1:0] other_hit
);

  function automatic int pair(int first, int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [PAIRS-1:0] same;

  for (genvar first = 0; first < ENTRIES - 1; first++) begin : g_first
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_second
      localparam int P = pair(first, second);

      always_ff @(posedge clk) begin
        if (allocate[first]) begin
          same[P] <= new_same_bank[second];
        end else if (allocate[second]) begin
          same[P] <= new_same_bank[first];
        end
      end
    end
  end

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic [ENTRIES-1:0] ahead;
    logic [ENTRIES-1:0] shared;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      if (other < entry) begin : g_lower
        assign ahead[other] = order[pair(other, entry)];
        assign shared[other] = same[pair(other, entry)];
      end else if (other > entry) begin : g_higher
        assign ahead[other] = ~order[pair(entry, other)];
        assign shared[other] = same[pair(entry, other)];
      end else begin : g_self
        assign ahead[other] = 1'b0;
        assign shared[other] = 1'b0;
      end
    end

    assign blocked[entry] = |(ahead & shared & blocker);
    assign other_hit[entry] = |(shared & row_hit);
  end

endmodule
