// Clock gate for the proofs: the clock passes ungated
//
// Only datapath registers sit behind the lane's clock gates, and the proofs
// assert on control outputs alone, so those registers fall out of the cone
// of every assertion. The proofs treat each register as clocked in every
// cycle anyway.
module spe_clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  assign gated_clk = clk;

endmodule
