// Signed multiplier as two registered partial products over a split of the second operand
module spe_lane_partial_product #(
  parameter int A_WIDTH = 16,
  parameter int B_WIDTH = 18,
  parameter int LOW_WIDTH = 9
) (
  input  logic                                   clk,
  input  logic signed [A_WIDTH-1:0]              a,
  input  logic signed [B_WIDTH-1:0]              b,
  output logic signed [A_WIDTH+LOW_WIDTH:0]      low,
  output logic signed [A_WIDTH+B_WIDTH-LOW_WIDTH-1:0] high
);

  // a * b = (high << LOW_WIDTH) + low
  always_ff @(posedge clk) begin
    low <= a * $signed({1'b0, b[LOW_WIDTH-1:0]});
    high <= a * $signed(b[B_WIDTH-1:LOW_WIDTH]);
  end

endmodule
