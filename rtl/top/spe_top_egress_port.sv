// Egress port buffer, the merge stage of lane 3
//
// This is the two-entry buffer of spe_top_buffer with the last flag taken out of
// the data, so that egr_valid and egr_last each come straight from a flop. The port
// release clears both flags at once when rst_n falls, while the rest of the egress
// waits two edges for the synchronized reset. No beat can leave in between, because
// the head only moves on with egr_valid high.
module spe_top_egress_port (
  input  logic         clk,
  input  logic         reset,
  input  logic         port_open,
  input  logic         push,
  input  logic [133:0] push_beat,
  output logic         space,
  output logic         egr_valid,
  input  logic         egr_ready,
  output logic [127:0] egr_data,
  output logic [4:0]   egr_user,
  output logic         egr_last
);

  logic         spare_valid;
  logic [133:0] spare_beat;
  logic         head_load;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         head_enable;
  logic         spare_enable;
  logic [133:0] head_next;

  assign head_load = !egr_valid || egr_ready;

  assign head_valid_next = head_load ? (spare_valid || push) : 1'b1;
  assign spare_valid_next = head_load ? (spare_valid && push) : (spare_valid || push);

  assign head_enable = head_load && (spare_valid || push);
  assign spare_enable = push && (spare_valid || !head_load);
  assign head_next = spare_valid ? spare_beat : push_beat;

  // port flags
  // These are the only flops of the egress with an asynchronous clear, so they are
  // not on a scan chain.
  always_ff @(posedge clk or negedge port_open) begin
    if (!port_open) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
    end else if (reset) begin
      egr_valid <= 1'b0;
      egr_last <= 1'b0;
    end else begin
      egr_valid <= head_valid_next;
      egr_last <= head_valid_next && (head_enable ? head_next[133] : egr_last);
    end
  end

  // control
  always_ff @(posedge clk) begin
    if (reset) begin
      spare_valid <= 1'b0;
      space <= 1'b1;
    end else begin
      spare_valid <= spare_valid_next;
      space <= !(head_valid_next && spare_valid_next);
    end
  end

  // data
  // Plain enables on the free clock, as in spe_top_buffer, because the enable takes
  // egr_ready late in the cycle.
  always_ff @(posedge clk) begin
    if (spare_enable) begin
      spare_beat <= push_beat;
    end
  end

  always_ff @(posedge clk) begin
    if (head_enable) begin
      egr_user <= head_next[132:128];
      egr_data <= head_next[127:0];
    end
  end

endmodule
