// Ingress: port register, framing, vector store and steering lookup
//
// Beats go from the port register into a store of four beat registers, beat k
// of a vector always into register k. When the last beat of a vector leaves
// the port register the vector is judged: a good vector of an enabled user is
// committed with the lane and slot of its STEER entry, anything else gives its
// registers back and is counted. Committed beats are read out in order onto
// the broadcast bus while the next vector fills the registers behind them.
module spe_top_ingress (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         lanes_running,
  input  logic         port_open,
  input  logic         ing_valid,
  output logic         ing_ready,
  input  logic [127:0] ing_data,
  input  logic [4:0]   ing_user,
  input  logic         ing_last,
  input  logic         commit_hold,
  output logic         commit_stopped,
  output logic         store_empty,
  input  logic [159:0] steer_table,
  input  logic [31:0]  user_enable,
  input  logic         advance,
  output logic         out_valid,
  output logic [1:0]   out_lane,
  output logic [2:0]   out_slot,
  output logic [4:0]   out_user,
  output logic         out_last,
  output logic [127:0] out_data,
  output logic         frame_error,
  output logic         disabled_drop
);

  logic         port_valid;
  logic [127:0] port_data;
  logic [4:0]   port_user;
  logic         port_last;
  logic         commit_allowed;
  logic         ready;
  logic         handshake;
  logic         port_clk;

  logic [1:0]   beat_count;
  logic [4:0]   first_user;
  logic         vector_bad;
  logic [127:0] beat_data [4];
  logic [3:0]   beat_full;
  logic [1:0]   read_index;
  logic [1:0]   vector_lane;
  logic [2:0]   vector_slot;
  logic [4:0]   vector_user;

  logic         port_end;
  logic         user_mismatch;
  logic         vector_good;
  logic         user_enabled;
  logic [4:0]   user_steer;
  logic         port_take;
  logic         commit;
  logic         read;
  logic [3:0]   beat_full_next;
  logic [1:0]   beat_count_next;
  logic         port_valid_next;
  logic [2:0]   stored_next;
  logic [2:0]   port_bound;
  logic [3:0]   occupancy_next;

  // port register
  assign ing_ready = ready && port_open;
  assign handshake = ing_valid && ing_ready;

  spe_clock_gate u_port_gate (
    .clk        (clk),
    .enable     (handshake),
    .test_enable(scan_en),
    .gated_clk  (port_clk)
  );

  always_ff @(posedge port_clk) begin
    port_data <= ing_data;
    port_user <= ing_user;
    port_last <= ing_last;
  end

  // framing
  assign port_end = port_last || (beat_count == 2'd3);
  assign user_mismatch = (beat_count != 2'd0) && (port_user != first_user);
  assign vector_good = port_last && (beat_count == 2'd3) && !vector_bad && !user_mismatch;
  assign user_enabled = user_enable[port_user];
  assign user_steer = steer_table[5 * port_user +: 5];

  // A vector end waits in the port register while commits are held.
  assign port_take = port_valid && !beat_full[beat_count] && (!port_end || commit_allowed);
  assign commit = port_take && port_end && vector_good && user_enabled;
  assign read = advance && beat_full[read_index];

  always_comb begin
    beat_full_next = beat_full;
    if (read) begin
      beat_full_next[read_index] = 1'b0;
    end
    if (commit) begin
      beat_full_next = 4'b1111;
    end
  end

  always_comb begin
    beat_count_next = beat_count;
    if (port_take) begin
      beat_count_next = port_end ? 2'd0 : beat_count + 2'd1;
    end
  end

  assign port_valid_next = handshake || (port_valid && !port_take);

  // Count a beat for the port register whenever the ready was high, so that
  // no input pin reaches the ready flop.
  assign stored_next = 3'(beat_full_next[0]) + 3'(beat_full_next[1]) + 3'(beat_full_next[2]) + 3'(beat_full_next[3]);
  assign port_bound = 3'(ready || (port_valid && !port_take));
  assign occupancy_next = 4'(stored_next) + 4'(beat_count_next) + 4'(port_bound);

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      port_valid <= 1'b0;
      ready <= 1'b0;
      commit_allowed <= 1'b0;
      beat_count <= 2'd0;
      vector_bad <= 1'b0;
      beat_full <= 4'b0000;
      read_index <= 2'd0;
      frame_error <= 1'b0;
      disabled_drop <= 1'b0;
    end else begin
      port_valid <= port_valid_next;
      commit_allowed <= !commit_hold;
      ready <= lanes_running && !commit_hold && (occupancy_next <= 4'd3);
      beat_count <= beat_count_next;
      beat_full <= beat_full_next;
      if (port_take) begin
        vector_bad <= !port_end && (vector_bad || user_mismatch);
      end
      if (read) begin
        read_index <= read_index + 2'd1;
      end
      frame_error <= port_take && port_end && !vector_good;
      disabled_drop <= port_take && port_end && vector_good && !user_enabled;
    end
  end

  // vector store
  for (genvar beat = 0; beat < 4; beat++) begin : g_store
    logic         store_clk;
    logic [127:0] data;

    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (port_take && (beat_count == 2'(beat))),
      .test_enable(scan_en),
      .gated_clk  (store_clk)
    );

    always_ff @(posedge store_clk) begin
      data <= port_data;
    end

    assign beat_data[beat] = data;
  end

  always_ff @(posedge clk) begin
    if (port_take && (beat_count == 2'd0)) begin
      first_user <= port_user;
    end
  end

  always_ff @(posedge clk) begin
    if (commit) begin
      vector_lane <= user_steer[4:3];
      vector_slot <= user_steer[2:0];
      vector_user <= port_user;
    end
  end

  assign commit_stopped = !commit_allowed;
  assign store_empty = (beat_full == 4'b0000);

  assign out_valid = beat_full[read_index];
  assign out_lane = vector_lane;
  assign out_slot = vector_slot;
  assign out_user = vector_user;
  assign out_last = (read_index == 2'd3);
  assign out_data = beat_data[read_index];

endmodule
