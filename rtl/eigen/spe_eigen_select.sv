// Top-four selection: four scans over the 16 diagonal values, largest first.
// A later index replaces the running best only when strictly larger, so ties
// go to the lower index.
module spe_eigen_select (
  input  logic               clk,
  input  logic               reset,
  input  logic               start,
  input  logic [16*16-1:0]   diagonal,
  output logic               done,
  output logic [15:0]        order
);

  logic              running;
  logic [1:0]        rank;
  logic [3:0]        index;
  logic [15:0]       chosen;
  logic              have_best;
  logic [3:0]        best_index;
  logic signed [15:0] best_value;
  logic signed [15:0] value;
  logic              better;
  logic [3:0]        winner;

  assign value = diagonal[16*index +: 16];
  assign better = !chosen[index] && (!have_best || value > best_value);
  assign winner = better ? index : best_index;

  always_ff @(posedge clk) begin
    if (reset) begin
      running <= 1'b0;
      done <= 1'b0;
      rank <= 2'd0;
      index <= 4'd0;
      chosen <= '0;
      have_best <= 1'b0;
    end else if (start) begin
      running <= 1'b1;
      done <= 1'b0;
      rank <= 2'd0;
      index <= 4'd0;
      chosen <= '0;
      have_best <= 1'b0;
    end else if (running) begin
      index <= index + 4'd1;
      if (better) begin
        have_best <= 1'b1;
      end
      if (index == 4'd15) begin
        have_best <= 1'b0;
        chosen <= chosen | (16'd1 << winner);
        rank <= rank + 2'd1;
        if (rank == 2'd3) begin
          running <= 1'b0;
          done <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (running) begin
      if (better) begin
        best_index <= index;
        best_value <= value;
      end
      if (index == 4'd15) begin
        case (rank)
          2'd0: order[3:0] <= winner;
          2'd1: order[7:4] <= winner;
          2'd2: order[11:8] <= winner;
          default: order[15:12] <= winner;
        endcase
      end
    end
  end

endmodule
