// Egress merge: one stage beside each lane, a vector arbiter and the port buffer
//
// All merge stages advance together while the port buffer has space. Stage k
// loads lane k's beat while lane k holds the grant and the beat of stage k-1
// otherwise, and the port buffer at the east edge is the stage of lane 3. The
// arbiter moves the grant only between vectors, round-robin from the lane
// served last, and a grant that moves east waits until the previous lane's
// last beat has passed the new lane's stage. Each stage reads its own copy of
// the grant.
module spe_top_egress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         port_open,
  input  logic [3:0]   vout_valid,
  output logic [3:0]   vout_ready,
  input  logic [511:0] vout_data,
  input  logic [19:0]  vout_user,
  input  logic [3:0]   vout_last,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic [4:0]   egr_user,
  output logic         egr_last
);

  logic         advance;
  logic [2:0]   stage_valid;
  logic [133:0] stage_beat [3];
  logic         port_push;
  logic [133:0] port_beat;
  logic [133:0] lane_beat [4];

  logic [1:0]   grant;
  logic [3:0]   stage_grant;
  logic         grant_open;
  logic         in_vector;
  logic [1:0]   passed;
  logic         granted_ready;
  logic         taken;
  logic         taken_last;
  logic         found;
  logic [1:0]   candidate;
  logic [1:0]   distance;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_beat[lane] = {vout_last[lane], vout_user[5 * lane +: 5], vout_data[128 * lane +: 128]};
    end
  end

  // merge stages
  assign granted_ready = advance && (in_vector || grant_open);

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      vout_ready[lane] = granted_ready && stage_grant[lane];
    end
  end

  // Lane 3 joins at the port buffer. These are plain assignments because an
  // always_comb that wrote one element of stage_beat, while the stages drove
  // the others, was evaluated ahead of the stages in simulation.
  assign port_push = stage_grant[3] ? (vout_valid[3] && vout_ready[3]) : stage_valid[2];
  assign port_beat = stage_grant[3] ? lane_beat[3] : stage_beat[2];

  always_ff @(posedge clk) begin
    if (reset) begin
      stage_valid <= 3'b000;
    end else if (advance) begin
      for (int lane = 0; lane < 3; lane++) begin
        if (stage_grant[lane]) begin
          stage_valid[lane] <= vout_valid[lane] && vout_ready[lane];
        end else if (lane == 0) begin
          stage_valid[lane] <= 1'b0;
        end else begin
          stage_valid[lane] <= stage_valid[lane-1];
        end
      end
    end
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_stage
    logic         stage_clk;
    logic [133:0] beat;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (advance),
      .test_enable(scan_en),
      .gated_clk  (stage_clk)
    );

    if (lane == 0) begin : g_first
      always_ff @(posedge stage_clk) begin
        beat <= lane_beat[0];
      end
    end else begin : g_next
      always_ff @(posedge stage_clk) begin
        beat <= stage_grant[lane] ? lane_beat[lane] : stage_beat[lane-1];
      end
    end

    assign stage_beat[lane] = beat;
  end

  // vector arbiter
  assign taken = vout_valid[grant] && vout_ready[grant];
  assign taken_last = taken && vout_last[grant];

  always_comb begin
    found = 1'b0;
    candidate = grant;
    for (int step = 1; step <= 4; step++) begin
      if (!found && vout_valid[2'(grant + step[1:0])]) begin
        found = 1'b1;
        candidate = 2'(grant + step[1:0]);
      end
    end
  end

  assign distance = candidate - grant;

  // The stages read one-hot copies of the grant, each placed beside its own
  // stage. A single grant register drove the selects of about 400 stage bits
  // across the band and missed setup.
  always_ff @(posedge clk) begin
    if (reset) begin
      grant <= 2'd0;
      stage_grant <= 4'b0001;
      grant_open <= 1'b0;
      in_vector <= 1'b0;
      passed <= 2'd3;
    end else begin
      if (taken_last) begin
        in_vector <= 1'b0;
        grant_open <= 1'b0;
        passed <= 2'd0;
      end else begin
        if (taken) begin
          in_vector <= 1'b1;
        end
        if (advance && (passed != 2'd3)) begin
          passed <= passed + 2'd1;
        end
        if (!in_vector && !grant_open && found && ((candidate <= grant) || (passed >= distance))) begin
          grant <= candidate;
          stage_grant <= 4'b0001 << candidate;
          grant_open <= 1'b1;
        end
      end
    end
  end

  // port buffer, which is also the merge stage of lane 3
  spe_top_egress_port u_port (
    .clk      (clk),
    .reset    (reset),
    .port_open(port_open),
    .push     (advance && port_push),
    .push_beat(port_beat),
    .space    (advance),
    .egr_valid(egr_valid),
    .egr_ready(egr_ready),
    .egr_data (egr_data),
    .egr_user (egr_user),
    .egr_last (egr_last)
  );

endmodule
