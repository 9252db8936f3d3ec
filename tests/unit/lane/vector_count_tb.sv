// VECTOR_COUNT across the wrap of its lower half, too long a run for the lane bench
`timescale 1ns / 1ps

module vector_count_tb;

  logic        clk;
  logic        rst;
  logic        vector_done;
  logic        cfg_ready;
  logic        cfg_rvalid;
  logic [31:0] cfg_rdata;
  logic [3:0]  forget;
  logic [7:0]  covariance_valid;
  logic [7:0]  own_valid;
  logic [7:0]  interferer_valid;
  logic [39:0] slot_scale;

  spe_lane_registers dut (
    .clk             (clk),
    .rst             (rst),
    .cfg_valid       (1'b0),
    .cfg_ready       (cfg_ready),
    .cfg_write       (1'b0),
    .cfg_addr        (8'd0),
    .cfg_wdata       (32'd0),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .update_start    (1'b0),
    .update_slot     (3'd0),
    .scale_write     (1'b0),
    .scale_slot      (3'd0),
    .scale_value     (5'd0),
    .own_set         (8'd0),
    .interferer_set  (8'd0),
    .writeback_empty (1'b1),
    .vector_done     (vector_done),
    .forget          (forget),
    .covariance_valid(covariance_valid),
    .own_valid       (own_valid),
    .interferer_valid(interferer_valid),
    .slot_scale      (slot_scale)
  );

  initial begin
    clk = 1'b0;
    forever #0.5 clk = ~clk;
  end

  int          pulses;
  int          errors;
  logic [31:0] last;

  // The count moves by at most one a cycle and never back
  always @(posedge clk) begin
    if (!rst && dut.vector_count != last && dut.vector_count != last + 32'd1) begin
      $display("ERROR: VECTOR_COUNT jumped from %0d to %0d", last, dut.vector_count);
      errors++;
    end
    last <= rst ? 32'd0 : dut.vector_count;
  end

  // A vector ends every third cycle, 66,667 times, and then in every cycle
  // until the count has passed 2^23, so that every bit of the upper half up to
  // bit 22 has been set and bit 22 has been cleared again by a carry.
  initial begin
    pulses = 0;
    errors = 0;
    rst = 1'b1;
    vector_done = 1'b0;
    repeat (3) @(posedge clk);
    rst <= 1'b0;
    for (int cycle = 0; cycle < 200000; cycle++) begin
      @(posedge clk);
      vector_done <= cycle % 3 == 0;
      pulses += (cycle % 3 == 0) ? 1 : 0;
    end
    while (pulses < (1 << 23) + 100) begin
      @(posedge clk);
      vector_done <= 1'b1;
      pulses++;
    end
    @(posedge clk);
    vector_done <= 1'b0;
    repeat (4) @(posedge clk);
    if (dut.vector_count != 32'(pulses)) begin
      $display("ERROR: VECTOR_COUNT %0d after %0d vectors", dut.vector_count, pulses);
      errors++;
    end
    $display("VECTOR_COUNT %0d after %0d vectors", dut.vector_count, pulses);
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
    end
    $finish;
  end

endmodule
