// Refresh-due pulses for the eight (subchannel, rank) pairs, T_REFI/8 apart
module refresh_stagger (
  input  logic            clk,
  input  logic            restart_n,
  input  logic            enable,
  input  logic [15:0]     interval,
  output logic [3:0][1:0] refresh_due
);

  // Pair k is subchannel k mod 4 and rank k / 4, so the two ranks of one
  // subchannel are half an interval apart. Pair k is due at cycle
  // (k + 1) * interval / 8 - 1 of each interval, which gives every pair
  // exactly one pulse per interval even when it is not a multiple of eight.
  logic [15:0] interval_count;
  logic [15:0] next_due;
  logic [3:0]  pair;
  logic        restart;
  logic [15:0] step;
  logic        interval_end;
  logic        pair_due;

  assign step = {3'd0, interval[15:3]};
  assign interval_end = (interval_count + 16'd1) >= interval;
  assign pair_due = ~restart & ~pair[3] & (interval_count == next_due);

  // The first interval starts one cycle after the restart, from the register's value
  always_ff @(posedge clk) begin
    if (!restart_n) begin
      restart <= 1'b1;
      interval_count <= '0;
      next_due <= '0;
      pair <= '0;
    end else if (restart || interval_end) begin
      restart <= 1'b0;
      interval_count <= '0;
      next_due <= step - 16'd1;
      pair <= '0;
    end else begin
      interval_count <= interval_count + 16'd1;
      if (pair_due) begin
        next_due <= next_due + step;
        pair <= pair + 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!restart_n) begin
      refresh_due <= '0;
    end else begin
      for (int subchannel = 0; subchannel < 4; subchannel++) begin
        for (int rank = 0; rank < 2; rank++) begin
          refresh_due[subchannel][rank] <= enable & pair_due & (pair[2:0] == 3'(4 * rank + subchannel));
        end
      end
    end
  end

endmodule
