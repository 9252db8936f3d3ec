// Reset synchronizers, registered partition resets and port release chains
module spe_top_resets (
  input  logic       clk,
  input  logic       hclk,
  input  logic       rst_n,
  input  logic       hresetn,
  output logic       core_reset,
  output logic [3:0] lane_rst_n,
  output logic       eigen_rst_n,
  output logic       lanes_running,
  output logic       core_released,
  output logic       ahb_reset,
  output logic       ahb_released
);

  logic       partition_reset_copy;
  logic [1:0] core_closed;
  logic [1:0] ahb_closed;

  // core domain
  spe_reset_sync u_core_sync (
    .clk       (clk),
    .reset_n_in(rst_n),
    .reset_out (core_reset)
  );

  // one flop per partition, so each partition's reset net starts at its edge
  always_ff @(posedge clk) begin
    lane_rst_n <= {4{!core_reset}};
    eigen_rst_n <= !core_reset;
  end

  // This copies the register that each partition puts on its rst_n, so the
  // ingress opens only when the lanes are out of reset.
  always_ff @(posedge clk) begin
    partition_reset_copy <= !lane_rst_n[0];
  end

  assign lanes_running = !partition_reset_copy;

  // AHB domain
  spe_reset_sync u_ahb_sync (
    .clk       (hclk),
    .reset_n_in(hresetn),
    .reset_out (ahb_reset)
  );

  // port release chains
  // Each port release has two flops of its own. The raw reset sets them at once and
  // they clear in turn after it ends, so the ports close with the reset pin and open
  // two edges after it. They are set where the synchronizers' first stages are
  // cleared, because synthesis merged identical chains into one. Neither chain is on
  // a scan chain.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_closed <= 2'b11;
    end else begin
      core_closed <= {core_closed[0], 1'b0};
    end
  end

  assign core_released = !core_closed[1];

  always_ff @(posedge hclk or negedge hresetn) begin
    if (!hresetn) begin
      ahb_closed <= 2'b11;
    end else begin
      ahb_closed <= {ahb_closed[0], 1'b0};
    end
  end

  assign ahb_released = !ahb_closed[1];

endmodule
