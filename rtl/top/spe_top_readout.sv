// Covariance readout chain from the job's lane to the eigen partition
//
// Two stages in the logic band below the lanes, one between lanes 0 and 1 and
// one between lanes 2 and 3, each pick the job's lane when it is one of their
// two and pass the previous stage otherwise. An end buffer at the eigen
// partition holds the words while cov_ready is low.
module spe_top_readout (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   job_lane,
  input  logic [3:0]   rsp_valid,
  output logic [3:0]   rsp_ready,
  input  logic [511:0] rsp_data,
  input  logic [3:0]   rsp_last,
  output logic         cov_valid,
  input  logic         cov_ready,
  output logic [127:0] cov_data,
  output logic         cov_last
);

  logic         advance;
  logic         west_valid;
  logic [128:0] west_word;
  logic         east_valid;
  logic [128:0] east_word;
  logic [128:0] west_next;
  logic [128:0] east_next;
  logic         west_clk;
  logic         east_clk;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      rsp_ready[lane] = advance && (job_lane == lane[1:0]);
    end
  end

  assign west_next = job_lane[0] ? {rsp_last[1], rsp_data[255:128]} : {rsp_last[0], rsp_data[127:0]};
  assign east_next = !job_lane[1] ? west_word : (job_lane[0] ? {rsp_last[3], rsp_data[511:384]} : {rsp_last[2], rsp_data[383:256]});

  // stages
  always_ff @(posedge clk) begin
    if (reset) begin
      west_valid <= 1'b0;
      east_valid <= 1'b0;
    end else if (advance) begin
      west_valid <= !job_lane[1] && rsp_valid[job_lane];
      east_valid <= job_lane[1] ? rsp_valid[job_lane] : west_valid;
    end
  end

  spe_clock_gate u_west_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (west_clk)
  );

  always_ff @(posedge west_clk) begin
    west_word <= west_next;
  end

  spe_clock_gate u_east_gate (
    .clk        (clk),
    .enable     (advance),
    .test_enable(scan_en),
    .gated_clk  (east_clk)
  );

  always_ff @(posedge east_clk) begin
    east_word <= east_next;
  end

  // end buffer at the eigen partition
  spe_top_buffer #(
    .WIDTH(129)
  ) u_end (
    .clk      (clk),
    .reset    (reset),
    .push     (advance && east_valid),
    .push_data(east_word),
    .out_valid(cov_valid),
    .out_data ({cov_last, cov_data}),
    .out_ready(cov_ready),
    .space    (advance)
  );

endmodule
