// Two-stage bus from the top logic to the four lanes
module spe_top_broadcast #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  output logic             advance,
  input  logic             in_valid,
  input  logic [1:0]       in_lane,
  input  logic [WIDTH-1:0] in_data,
  output logic [3:0]       lane_valid,
  output logic [WIDTH-1:0] lane_data,
  input  logic [3:0]       lane_ready,
  output logic             taken,
  output logic             busy
);

  logic             stage_valid;
  logic [1:0]       stage_lane;
  logic [WIDTH-1:0] stage_data;
  logic             head_valid;
  logic [1:0]       head_lane;
  logic             head_ready;
  logic             stage_clk;

  // stage A
  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 1'b0;
    end else if (advance) begin
      stage_valid <= in_valid;
    end
  end

  spe_clock_gate u_stage_gate (
    .clk        (clk),
    .enable     (advance && in_valid),
    .test_enable(scan_en),
    .gated_clk  (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_lane <= in_lane;
    stage_data <= in_data;
  end

  // end buffer below the lanes
  spe_top_buffer #(
    .WIDTH(WIDTH + 2)
  ) u_end (
    .clk      (clk),
    .reset    (reset),
    .push     (advance && stage_valid),
    .push_data({stage_lane, stage_data}),
    .out_valid(head_valid),
    .out_data ({head_lane, lane_data}),
    .out_ready(head_ready),
    .space    (advance)
  );

  assign head_ready = lane_ready[head_lane];
  assign taken = head_valid && head_ready;
  assign busy = stage_valid || head_valid;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_valid[lane] = head_valid && (head_lane == lane[1:0]);
    end
  end

endmodule
