// Lane partition: covariance update and projection for eight slots
//
// A vector is collected into the vector buffer, then projected and folded
// into its slot's covariance by two engines that run side by side: the
// projection reads only the eigenvector SRAM and the update only the two
// covariance SRAMs. The buffer is released once both engines have read their
// last element, and the next vector can then be taken.
module spe_lane (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         vin_valid,
  output logic         vin_ready,
  input  logic [127:0] vin_data,
  input  logic [2:0]   vin_slot,
  input  logic [4:0]   vin_user,
  input  logic         vin_last,
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [127:0] vout_data,
  output logic [4:0]   vout_user,
  output logic         vout_last,
  input  logic         cov_req_valid,
  output logic         cov_req_ready,
  input  logic [2:0]   cov_req_slot,
  output logic         cov_rsp_valid,
  input  logic         cov_rsp_ready,
  output logic [127:0] cov_rsp_data,
  output logic         cov_rsp_last,
  input  logic         evw_valid,
  output logic         evw_ready,
  input  logic [127:0] evw_data,
  input  logic [2:0]   evw_slot,
  input  logic [4:0]   evw_word,
  input  logic         evw_last,
  input  logic         cfg_valid,
  output logic         cfg_ready,
  input  logic         cfg_write,
  input  logic [7:0]   cfg_addr,
  input  logic [31:0]  cfg_wdata,
  output logic         cfg_rvalid,
  output logic [31:0]  cfg_rdata
);

  logic rst;

  always_ff @(posedge clk) begin
    rst <= ~rst_n;
  end

  assign scan_out = 4'd0;

  // Vector input. vin_last is left unused because a vector is always four beats.
  logic         accept;
  logic [2:0]   beat_count;
  logic [2:0]   beat_count_next;
  logic         beat_valid;
  logic [1:0]   beat_index;
  logic [127:0] beat_data;
  logic [2:0]   beat_slot;
  logic [4:0]   beat_user;
  logic [511:0] vector_data;
  logic [2:0]   vector_slot;
  logic [4:0]   vector_user;
  logic         vector_full;
  logic         vector_complete;
  logic         update_taken;
  logic         projection_taken;
  logic         update_released;
  logic         projection_released;
  logic         release_vector;

  assign accept = vin_valid & vin_ready;
  assign release_vector = vector_full & update_released & projection_released;
  assign beat_count_next = release_vector ? 3'd0 : beat_count + 3'(accept);
  assign vector_complete = vector_full | (beat_valid & (beat_index == 2'd3));

  logic update_start;
  logic update_release;
  logic projection_start;
  logic projection_release;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= 3'd0;
      vin_ready <= 1'b0;
      beat_valid <= 1'b0;
      vector_full <= 1'b0;
      update_taken <= 1'b0;
      projection_taken <= 1'b0;
      update_released <= 1'b0;
      projection_released <= 1'b0;
    end else begin
      beat_count <= beat_count_next;
      // Same as beat_count_next != 4, arranged to keep vin_valid two gates from the flop
      vin_ready <= release_vector | ~((beat_count == 3'd4) | ((beat_count == 3'd3) & vin_ready & vin_valid));
      beat_valid <= accept;
      if (release_vector) begin
        vector_full <= 1'b0;
        update_taken <= 1'b0;
        projection_taken <= 1'b0;
        update_released <= 1'b0;
        projection_released <= 1'b0;
      end else begin
        if (beat_valid & (beat_index == 2'd3)) begin
          vector_full <= 1'b1;
        end
        if (update_start) begin
          update_taken <= 1'b1;
        end
        if (projection_start) begin
          projection_taken <= 1'b1;
        end
        if (update_release) begin
          update_released <= 1'b1;
        end
        if (projection_release) begin
          projection_released <= 1'b1;
        end
      end
    end
  end

  // Beat and vector registers load through clock gates instead of enables
  logic       beat_clk;
  logic [3:0] vector_clk;

  spe_clock_gate u_gate_beat (
    .clk        (clk),
    .enable     (vin_ready),
    .test_enable(scan_en),
    .gated_clk  (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_data <= vin_data;
    beat_slot <= vin_slot;
    beat_user <= vin_user;
    beat_index <= beat_count[1:0];
  end

  for (genvar beat = 0; beat < 4; beat++) begin : g_vector
    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (beat_valid & (beat_index == 2'(beat))),
      .test_enable(scan_en),
      .gated_clk  (vector_clk[beat])
    );

    always_ff @(posedge vector_clk[beat]) begin
      vector_data[128 * beat +: 128] <= beat_data;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_valid) begin
      vector_slot <= beat_slot;
      vector_user <= beat_user;
    end
  end

  // Slot state and configuration
  logic [3:0]  forget;
  logic [7:0]  covariance_valid;
  logic [7:0]  own_valid;
  logic [7:0]  interferer_valid;
  logic [39:0] slot_scale;
  logic        scale_write;
  logic [4:0]  scale_value;
  logic [2:0]  update_slot;
  logic [7:0]  own_set;
  logic [7:0]  interferer_set;
  logic        writeback_empty;
  logic        vector_done;

  spe_lane_registers u_registers (
    .clk             (clk),
    .rst             (rst),
    .cfg_valid       (cfg_valid),
    .cfg_ready       (cfg_ready),
    .cfg_write       (cfg_write),
    .cfg_addr        (cfg_addr),
    .cfg_wdata       (cfg_wdata),
    .cfg_rvalid      (cfg_rvalid),
    .cfg_rdata       (cfg_rdata),
    .update_start    (update_start),
    .update_slot     (vector_slot),
    .scale_write     (scale_write),
    .scale_slot      (update_slot),
    .scale_value     (scale_value),
    .own_set         (own_set),
    .interferer_set  (interferer_set),
    .writeback_empty (writeback_empty),
    .vector_done     (vector_done),
    .forget          (forget),
    .covariance_valid(covariance_valid),
    .own_valid       (own_valid),
    .interferer_valid(interferer_valid),
    .slot_scale      (slot_scale)
  );

  // Covariance update
  logic         update_busy;
  logic [1:0]   readout_hold;
  logic         update_request;
  logic         update_write;
  logic [7:0]   update_address;
  logic [127:0] update_write_data;
  logic [127:0] covariance_read_data [2];

  spe_lane_update u_update (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .vector_pending  (vector_complete & ~update_taken),
    .vector_slot     (vector_slot),
    .vector_data     (vector_data),
    .readout_hold    (readout_hold),
    .covariance_valid(covariance_valid),
    .slot_scale      (slot_scale),
    .forget          (forget),
    .sram_read_data  (covariance_read_data[update_slot[2]]),
    .start           (update_start),
    .busy            (update_busy),
    .slot            (update_slot),
    .vector_released (update_release),
    .scale_write     (scale_write),
    .scale_value     (scale_value),
    .sram_request    (update_request),
    .sram_write      (update_write),
    .sram_address    (update_address),
    .sram_write_data (update_write_data)
  );

  // Covariance readout. A taken vector whose slot has no valid covariance
  // makes a readout of that slot wait for the vector's update.
  logic       first_pending;
  logic [2:0] readout_slot;
  logic       readout_request;
  logic [7:0] readout_address;

  assign first_pending = vector_complete & ~update_taken & ~covariance_valid[vector_slot];

  spe_lane_readout u_readout (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .cov_req_valid (cov_req_valid),
    .cov_req_ready (cov_req_ready),
    .cov_req_slot  (cov_req_slot),
    .cov_rsp_valid (cov_rsp_valid),
    .cov_rsp_ready (cov_rsp_ready),
    .cov_rsp_data  (cov_rsp_data),
    .cov_rsp_last  (cov_rsp_last),
    .update_busy   (update_busy),
    .update_sram   (update_slot[2]),
    .first_pending (first_pending),
    .first_slot    (vector_slot),
    .sram_read_data(covariance_read_data[readout_slot[2]]),
    .hold          (readout_hold),
    .slot          (readout_slot),
    .sram_request  (readout_request),
    .sram_address  (readout_address)
  );

  // Covariance SRAMs, driven by the update while it is busy and by the readout otherwise
  for (genvar index = 0; index < 2; index++) begin : g_covariance
    logic update_owns;

    assign update_owns = update_busy & (update_slot[2] == 1'(index));

    spe_sram_256x128 u_sram (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .request   (update_owns ? update_request : (readout_request & (readout_slot[2] == 1'(index)))),
      .write     (update_owns & update_write),
      .address   (update_owns ? update_address : readout_address),
      .write_data(update_write_data),
      .read_data (covariance_read_data[index])
    );
  end

  // Projection
  logic         projection_in_flight;
  logic [2:0]   projection_slot;
  logic [4:0]   projection_user;
  logic         projection_request;
  logic [7:0]   projection_address;
  logic [127:0] eigen_read_data;
  logic [7:0]   writeback_busy;
  logic         store_empty;
  logic         element_valid;
  logic [3:0]   element_index;
  logic [31:0]  element_data;

  spe_lane_project u_project (
    .clk             (clk),
    .rst             (rst),
    .scan_en         (scan_en),
    .vector_pending  (vector_complete & ~projection_taken),
    .vector_slot     (vector_slot),
    .vector_user     (vector_user),
    .vector_data     (vector_data),
    .own_valid       (own_valid),
    .interferer_valid(interferer_valid),
    .writeback_busy  (writeback_busy),
    .output_free     (store_empty),
    .sram_read_data  (eigen_read_data),
    .start           (projection_start),
    .in_flight       (projection_in_flight),
    .slot            (projection_slot),
    .user            (projection_user),
    .vector_released (projection_release),
    .sram_request    (projection_request),
    .sram_address    (projection_address),
    .element_valid   (element_valid),
    .element_index   (element_index),
    .element_data    (element_data)
  );

  spe_lane_output u_output (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .element_valid(element_valid),
    .element_index(element_index),
    .element_data (element_data),
    .element_user (projection_user),
    .store_empty  (store_empty),
    .vector_done  (vector_done),
    .vout_valid   (vout_valid),
    .vout_ready   (vout_ready),
    .vout_data    (vout_data),
    .vout_user    (vout_user),
    .vout_last    (vout_last)
  );

  // Eigenvector write-back
  logic         writeback_request;
  logic [7:0]   writeback_address;
  logic [127:0] writeback_data;

  spe_lane_writeback u_writeback (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .evw_valid           (evw_valid),
    .evw_ready           (evw_ready),
    .evw_data            (evw_data),
    .evw_slot            (evw_slot),
    .evw_word            (evw_word),
    .evw_last            (evw_last),
    .sram_free           (~projection_request),
    .projection_in_flight(projection_in_flight),
    .projection_slot     (projection_slot),
    .busy_slots          (writeback_busy),
    .empty               (writeback_empty),
    .own_set             (own_set),
    .interferer_set      (interferer_set),
    .sram_request        (writeback_request),
    .sram_address        (writeback_address),
    .sram_write_data     (writeback_data)
  );

  spe_sram_256x128 u_eigen_sram (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .request   (projection_request | writeback_request),
    .write     (~projection_request),
    .address   (projection_request ? projection_address : writeback_address),
    .write_data(writeback_data),
    .read_data (eigen_read_data)
  );

endmodule
