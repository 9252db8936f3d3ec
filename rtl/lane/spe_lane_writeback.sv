// Eigenvector write-back port and its hold-off against projections of the same slot
module spe_lane_writeback (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         evw_valid,
  output logic         evw_ready,
  input  logic [127:0] evw_data,
  input  logic [2:0]   evw_slot,
  input  logic [4:0]   evw_word,
  input  logic         evw_last,
  input  logic         sram_free,
  input  logic         projection_in_flight,
  input  logic [2:0]   projection_slot,
  output logic [7:0]   busy_slots,
  output logic         empty,
  output logic [7:0]   own_set,
  output logic [7:0]   interferer_set,
  output logic         sram_request,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data
);

  logic         held;
  logic [127:0] held_data;
  logic [2:0]   held_slot;
  logic [4:0]   held_word;
  logic         held_last;
  logic         burst_open;
  logic [2:0]   burst_slot;
  logic         accept;
  logic         write_now;
  logic         held_next;

  assign accept = evw_valid & evw_ready;
  assign write_now = held & sram_free & ~(projection_in_flight & (projection_slot == held_slot));
  assign held_next = accept | (held & ~write_now);

  always_ff @(posedge clk) begin
    if (rst) begin
      held <= 1'b0;
      evw_ready <= 1'b0;
      burst_open <= 1'b0;
    end else begin
      held <= held_next;
      evw_ready <= ~held_next;
      if (write_now) begin
        burst_open <= ~held_last;
      end
    end
  end

  // The port register only loads while it is empty, so ready alone enables it
  logic port_clk;

  spe_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (evw_ready),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    held_data <= evw_data;
    held_slot <= evw_slot;
    held_word <= evw_word;
    held_last <= evw_last;
  end

  always_ff @(posedge clk) begin
    if (write_now) begin
      burst_slot <= held_slot;
    end
  end

  for (genvar index = 0; index < 8; index++) begin : g_slot
    assign busy_slots[index] = (held & (held_slot == 3'(index))) | (burst_open & (burst_slot == 3'(index)));
    assign own_set[index] = write_now & held_last & ~held_word[4] & (held_slot == 3'(index));
    assign interferer_set[index] = write_now & held_last & held_word[4] & (held_slot == 3'(index));
  end

  assign empty = ~held;
  assign sram_request = write_now;
  assign sram_address = {held_slot, held_word};
  assign sram_write_data = held_data;

endmodule
