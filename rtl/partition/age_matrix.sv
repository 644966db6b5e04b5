// Pick order of all queue entries and the pick of the oldest eligible one.
// One bit per pair of entries tells which of the two is ahead, and a second one
// which of the two arrived first. Urgent entries come ahead of the others, and
// each group keeps the order of arrival: a new entry goes behind every other one,
// or behind the urgent entries only when it is urgent itself, and an entry that
// becomes urgent moves ahead of every entry that is not and of every urgent one
// that arrived after it.
module age_matrix #(
  parameter int ENTRIES = 64,
  parameter int PAIRS   = ENTRIES * (ENTRIES - 1) / 2
) (
  input  logic               clk,
  input  logic [ENTRIES-1:0] allocate,
  input  logic               new_urgent,
  input  logic [ENTRIES-1:0] urgent,
  input  logic [ENTRIES-1:0] promote,
  input  logic [ENTRIES-1:0] eligible,
  output logic [ENTRIES-1:0] oldest,
  output logic [PAIRS-1:0]   order
);

  function automatic int pair(int first, int second);
    return first * ENTRIES - first * (first + 1) / 2 + second - first - 1;
  endfunction

  logic [ENTRIES-1:0] urgent_after;

  assign urgent_after = urgent | promote;

  // Order and arrival bits: set when the lower-numbered entry of the pair is ahead,
  // or arrived first. Bits of a pair with a free entry are left as they are and
  // rewritten when it is allocated, so they need no reset.
  logic [PAIRS-1:0] arrival;

  for (genvar first = 0; first < ENTRIES - 1; first++) begin : g_first
    for (genvar second = first + 1; second < ENTRIES; second++) begin : g_second
      localparam int P = pair(first, second);

      always_ff @(posedge clk) begin
        if (allocate[first]) begin
          arrival[P] <= 1'b0;
        end else if (allocate[second]) begin
          arrival[P] <= 1'b1;
        end
      end

      always_ff @(posedge clk) begin
        if (allocate[first]) begin
          order[P] <= new_urgent & ~urgent_after[second];
        end else if (allocate[second]) begin
          order[P] <= ~(new_urgent & ~urgent_after[first]);
        end else if (promote[first] && !promote[second]) begin
          order[P] <= ~urgent[second] | arrival[P];
        end else if (promote[second] && !promote[first]) begin
          order[P] <= urgent[first] & arrival[P];
        end
      end
    end
  end

  // Oldest eligible entry
  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_pick
    logic [ENTRIES-1:0] ahead;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      if (other < entry) begin : g_lower
        assign ahead[other] = order[pair(other, entry)];
      end else if (other > entry) begin : g_higher
        assign ahead[other] = ~order[pair(entry, other)];
      end else begin : g_self
        assign ahead[other] = 1'b0;
      end
    end

    assign oldest[entry] = eligible[entry] & ~|(eligible & ahead);
  end

endmodule
