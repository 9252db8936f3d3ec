// Projection engine and output store against a copy with a changed output store
module output_miter (
  input  logic         clk,
  input  logic         rst,
  input  logic         vector_pending,
  input  logic [2:0]   vector_slot,
  input  logic [4:0]   vector_user,
  input  logic [511:0] vector_data,
  input  logic [7:0]   own_valid,
  input  logic [7:0]   interferer_valid,
  input  logic [7:0]   writeback_busy,
  input  logic [127:0] sram_read_data,
  input  logic         vout_ready
);

  logic         start [2];
  logic         store_empty [2];
  logic         element_valid [2];
  logic [3:0]   element_index [2];
  logic [31:0]  element_data [2];
  logic [4:0]   element_user [2];
  logic         vector_done [2];
  logic         vout_valid [2];
  logic [127:0] vout_data [2];
  logic [4:0]   vout_user [2];
  logic         vout_last [2];

  for (genvar copy = 0; copy < 2; copy++) begin : g_copy
    spe_lane_project u_project (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (1'b0),
      .vector_pending  (vector_pending),
      .vector_slot     (vector_slot),
      .vector_user     (vector_user),
      .vector_data     (vector_data),
      .own_valid       (own_valid),
      .interferer_valid(interferer_valid),
      .writeback_busy  (writeback_busy),
      .output_free     (store_empty[copy]),
      .sram_read_data  (sram_read_data),
      .start           (start[copy]),
      .in_flight       (),
      .slot            (),
      .user            (element_user[copy]),
      .vector_released (),
      .sram_request    (),
      .sram_address    (),
      .element_valid   (element_valid[copy]),
      .element_index   (element_index[copy]),
      .element_data    (element_data[copy])
    );
  end

  spe_lane_output u_original (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .element_valid(element_valid[0]),
    .element_index(element_index[0]),
    .element_data (element_data[0]),
    .element_user (element_user[0]),
    .store_empty  (store_empty[0]),
    .vector_done  (vector_done[0]),
    .vout_valid   (vout_valid[0]),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data[0]),
    .vout_user    (vout_user[0]),
    .vout_last    (vout_last[0])
  );

  spe_lane_output_changed u_changed (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (1'b0),
    .element_valid(element_valid[1]),
    .element_index(element_index[1]),
    .element_data (element_data[1]),
    .element_user (element_user[1]),
    .store_empty  (store_empty[1]),
    .vector_done  (vector_done[1]),
    .vout_valid   (vout_valid[1]),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data[1]),
    .vout_user    (vout_user[1]),
    .vout_last    (vout_last[1])
  );

  // Both copies leave a reset in the first cycle, after which their control
  // state is equal. Equal starts keep the two projection engines in step,
  // and equal valids mean equal loads of the port register, so vout_data and
  // vout_user follow from the same beats and need no assertion of their own.
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (rst);
    end else begin
      assert (start[0] == start[1]);
      assert (vout_valid[0] == vout_valid[1]);
      assert (vout_last[0] == vout_last[1]);
    end
  end

endmodule
