// Two-flop synchronizer for level signals
module sync_2ff #(
  parameter int WIDTH = 1
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic [WIDTH-1:0] data_in,
  output logic [WIDTH-1:0] data_out
);

  // Every bit settles on its own, so only independent levels may pass through
  // here. A bus that must arrive whole needs a handshake instead.
  logic [WIDTH-1:0] stage0;
  logic [WIDTH-1:0] stage1;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage0 <= '0;
    end else begin
      stage0 <= data_in;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1 <= '0;
    end else begin
      stage1 <= stage0;
    end
  end

  assign data_out = stage1;

endmodule
