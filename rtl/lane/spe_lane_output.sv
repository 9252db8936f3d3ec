// Output beat store and the vout port register
module spe_lane_output (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         element_valid,
  input  logic [3:0]   element_index,
  input  logic [31:0]  element_data,
  input  logic [4:0]   element_user,
  output logic         store_empty,
  output logic         vector_done,
  output logic         vout_valid,
  input  logic         vout_ready,
  output logic [127:0] vout_data,
  output logic [4:0]   vout_user,
  output logic         vout_last
);

  logic [3:0][127:0] beats;
  logic [3:0]   beat_clk;
  logic         port_clk;
  logic [3:0]   beat_full;
  logic [1:0]   read_beat;
  logic [4:0]   user;
  logic         presenting;
  logic         load;

  // The beats of a vector leave back to back. The projection delivers the
  // last four elements on consecutive steps, so presenting starts with
  // element 12 and the fourth beat is complete by the time it is loaded.
  assign load = presenting & beat_full[read_beat] & (~vout_valid | vout_ready);
  assign store_empty = (beat_full == 4'd0) & (read_beat == 2'd0);
  assign vector_done = vout_valid & vout_ready & vout_last;

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_full <= 4'd0;
      read_beat <= 2'd0;
      presenting <= 1'b0;
      vout_valid <= 1'b0;
    end else begin
      if (element_valid & (element_index == 4'd12)) begin
        presenting <= 1'b1;
      end else if (load & (read_beat == 2'd3)) begin
        presenting <= 1'b0;
      end
      for (int beat = 0; beat < 4; beat++) begin
        if (element_valid & (element_index == {2'(beat), 2'd3})) begin
          beat_full[beat] <= 1'b1;
        end else if (load & (read_beat == 2'(beat))) begin
          beat_full[beat] <= 1'b0;
        end
      end
      if (load) begin
        read_beat <= read_beat + 2'd1;
      end
      vout_valid <= load | (vout_valid & ~vout_ready);
    end
  end

  // Elements arrive in order, so each beat shifts its four elements in from the top
  for (genvar beat = 0; beat < 4; beat++) begin : g_beat
    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (element_valid & (element_index[3:2] == 2'(beat))),
      .test_enable(scan_en),
      .gated_clk  (beat_clk[beat])
    );

    always_ff @(posedge beat_clk[beat]) begin
      beats[beat] <= {element_data, beats[beat][127:32]};
    end
  end

  always_ff @(posedge clk) begin
    if (element_valid) begin
      user <= element_user;
    end
  end

  spe_clock_gate u_gate_port (
    .clk        (clk),
    .enable     (load),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    vout_data <= beats[read_beat];
    vout_user <= user;
  end

  // The last flag is a control output, so it is reset like the valid.
  always_ff @(posedge clk) begin
    if (rst) begin
      vout_last <= 1'b0;
    end else if (load) begin
      vout_last <= read_beat == 2'd3;
    end
  end

endmodule
