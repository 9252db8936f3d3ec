// Reset synchronizer with synchronous assertion at its output
//
// The first two stages assert asynchronously and release on the clock. Two
// plain flops follow, so that the output both asserts and releases on a clock
// edge: an asynchronous edge never reaches the synchronous-reset logic.
module spe_reset_sync (
  input  logic clk,
  input  logic reset_n_in,
  output logic reset_out
);

  logic stage1_n;
  logic stage2_n;
  logic stage3_n;
  logic stage4_n;

  always_ff @(posedge clk or negedge reset_n_in) begin
    if (!reset_n_in) begin
      stage1_n <= 1'b0;
      stage2_n <= 1'b0;
    end else begin
      stage1_n <= 1'b1;
      stage2_n <= stage1_n;
    end
  end

  always_ff @(posedge clk) begin
    stage3_n <= stage2_n;
    stage4_n <= stage3_n;
  end

  assign reset_out = ~stage4_n;

endmodule
