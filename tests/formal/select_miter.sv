// Top-four selection against a copy with a changed order update
module select_miter (
  input  logic           clk,
  input  logic           reset,
  input  logic           start,
  input  logic [255:0]   diagonal
);

  logic        done [2];
  logic [15:0] order [2];

  spe_eigen_select u_original (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .diagonal(diagonal),
    .done    (done[0]),
    .order   (order[0])
  );

  spe_eigen_select_changed u_changed (
    .clk     (clk),
    .reset   (reset),
    .start   (start),
    .diagonal(diagonal),
    .done    (done[1]),
    .order   (order[1])
  );

  // The partition reads the order only in its unload, which starts after done
  // and ends before the next start, so order must agree whenever done is high.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (reset);
    end else begin
      assert (done[0] == done[1]);
      if (done[0]) begin
        assert (order[0] == order[1]);
      end
    end
  end

endmodule
