// Covariance update engine
//
// Folds one vector into its slot's covariance in a fixed schedule of 147
// steps. Two outer-product units form the four entries of a covariance word
// in two cycles, running ahead of the SRAM because P depends only on the
// vector, and each stored word is read just in time to meet its new entries.
// Reads fall on odd and writes on even steps, so the single-port SRAM carries
// one read and one write every two cycles from step 15 to step 146.
module spe_lane_update (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vector_pending,
  input  logic [2:0]   vector_slot,
  input  logic [511:0] vector_data,
  input  logic [1:0]   readout_hold,
  input  logic [7:0]   covariance_valid,
  input  logic [39:0]  slot_scale,
  input  logic [3:0]   forget,
  input  logic [127:0] sram_read_data,
  output logic         start,
  output logic         busy,
  output logic [2:0]   slot,
  output logic         vector_released,
  output logic         scale_write,
  output logic [4:0]   scale_value,
  output logic         sram_request,
  output logic         sram_write,
  output logic [7:0]   sram_address,
  output logic [127:0] sram_write_data
);

  localparam logic [15:0] DITHER_RESET = 16'hACE1;
  localparam logic [15:0] DITHER_TAPS = 16'hB400;

  logic [7:0]  step;
  logic [7:0]  step_next;
  logic        first;
  logic [3:0]  shift;
  logic [14:0] mask;
  logic [15:0] dither;
  logic [15:0] dither_used;
  logic        datapath_clk;

  // Sequencer
  assign start = ~busy & vector_pending & ~readout_hold[vector_slot[2]];

  assign step_next = ((start | busy) & (step != 8'd146)) ? step + 8'd1 : 8'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 8'd0;
      dither <= DITHER_RESET;
    end else begin
      busy <= (start | busy) & (step != 8'd146);
      step <= step_next;
      if (start) begin
        dither <= (dither >> 1) ^ (dither[0] ? DITHER_TAPS : 16'h0000);
      end
    end
  end

  // A slot without a valid covariance takes P unchanged: stored word, dither
  // and shift are all forced to zero for that update.
  always_ff @(posedge clk) begin
    if (start) begin
      slot <= vector_slot;
      first <= ~covariance_valid[vector_slot];
      shift <= covariance_valid[vector_slot] ? forget : 4'd0;
      mask <= covariance_valid[vector_slot] ? 15'((16'd1 << forget) - 16'd1) : 15'd0;
      dither_used <= dither;
    end
  end

  assign vector_released = busy & (step == 8'd138);

  spe_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | start | rst),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // Operand selection. The element indices of a step are registered the step
  // before, and the selected elements are registered before the operand swap.
  logic        prepass_next;
  logic [6:0]  operation_next;
  logic        prepass;
  logic [3:0]  row;
  logic [2:0]  pair;
  logic        prepass_q;
  logic        lower_even_q;
  logic        lower_odd_q;
  logic [31:0] x_row_q;
  logic [31:0] x_even_q;
  logic [31:0] x_odd_q;

  assign prepass_next = step_next < 8'd8;
  assign operation_next = 7'(step_next - 8'd11);

  always_ff @(posedge clk) begin
    prepass <= prepass_next;
    row <= operation_next[6:3];
    pair <= prepass_next ? step_next[2:0] : operation_next[2:0];
  end

  always_ff @(posedge datapath_clk) begin
    prepass_q <= prepass;
    lower_even_q <= ~prepass & (row > {pair, 1'b0});
    lower_odd_q <= ~prepass & (row > {pair, 1'b1});
    x_row_q <= vector_data[32 * row +: 32];
    x_even_q <= vector_data[64 * pair +: 32];
    x_odd_q <= vector_data[64 * pair + 32 +: 32];
  end

  // Below the diagonal the operands are swapped, so the units form pq(j, i)
  logic [31:0] first_even;
  logic [31:0] second_even;
  logic [31:0] first_odd;
  logic [31:0] second_odd;

  assign first_even = (prepass_q | lower_even_q) ? x_even_q : x_row_q;
  assign second_even = lower_even_q ? x_row_q : x_even_q;
  assign first_odd = (prepass_q | lower_odd_q) ? x_odd_q : x_row_q;
  assign second_odd = lower_odd_q ? x_row_q : x_odd_q;

  // Outer products
  logic [4:0]         scale;
  logic [17:0]        half;
  logic [31:0]        power_even;
  logic [31:0]        power_odd;
  logic signed [15:0] entry_even_re;
  logic signed [15:0] entry_even_im;
  logic signed [15:0] entry_odd_re;
  logic signed [15:0] entry_odd_im;

  spe_lane_outer_product u_even (
    .clk      (datapath_clk),
    .first_re (first_even[31:16]),
    .first_im (first_even[15:0]),
    .second_re(second_even[31:16]),
    .second_im(second_even[15:0]),
    .lower    (lower_even_q),
    .scale    (scale),
    .half     (half),
    .power    (power_even),
    .entry_re (entry_even_re),
    .entry_im (entry_even_im)
  );

  spe_lane_outer_product u_odd (
    .clk      (datapath_clk),
    .first_re (first_odd[31:16]),
    .first_im (first_odd[15:0]),
    .second_re(second_odd[31:16]),
    .second_im(second_odd[15:0]),
    .lower    (lower_odd_q),
    .scale    (scale),
    .half     (half),
    .power    (power_odd),
    .entry_re (entry_odd_re),
    .entry_im (entry_odd_im)
  );

  // Scale from the power pass
  logic [31:0] power_or;
  logic [5:0]  power_length;
  logic [4:0]  new_scale;
  logic [4:0]  scale_next;

  always_ff @(posedge datapath_clk) begin
    if (step == 8'd5) begin
      power_or <= power_even | power_odd;
    end else begin
      power_or <= power_or | power_even | power_odd;
    end
  end

  always_comb begin
    power_length = 6'd0;
    for (int bit_index = 0; bit_index < 32; bit_index++) begin
      if (power_or[bit_index]) begin
        power_length = 6'(bit_index + 1);
      end
    end
  end

  assign new_scale = (power_length > 6'd14) ? 5'(power_length - 6'd14) : 5'd0;
  assign scale_next = first ? new_scale : slot_scale[5 * slot +: 5];

  // The scale and its rounding constant are zero for the power pass
  always_ff @(posedge datapath_clk) begin
    if (start) begin
      scale <= 5'd0;
      half <= 18'd0;
    end else if (step == 8'd13) begin
      scale <= scale_next;
      half <= (scale_next == 5'd0) ? 18'd0 : 18'd1 << (scale_next - 5'd1);
    end
  end

  assign scale_write = busy & first & (step == 8'd13);
  assign scale_value = new_scale;

  // P word: entries 0 and 1 are held one cycle to meet entries 2 and 3
  logic signed [15:0] held_even_re;
  logic signed [15:0] held_even_im;
  logic signed [15:0] held_odd_re;
  logic signed [15:0] held_odd_im;
  logic [15:0]        new_re [4];
  logic [15:0]        new_im [4];
  logic [15:0]        p_re [4];
  logic [15:0]        p_im [4];

  always_ff @(posedge datapath_clk) begin
    held_even_re <= entry_even_re;
    held_even_im <= entry_even_im;
    held_odd_re <= entry_odd_re;
    held_odd_im <= entry_odd_im;
  end

  assign p_re[0] = held_even_re;
  assign p_im[0] = held_even_im;
  assign p_re[1] = held_odd_re;
  assign p_im[1] = held_odd_im;
  assign p_re[2] = entry_even_re;
  assign p_im[2] = entry_even_im;
  assign p_re[3] = entry_odd_re;
  assign p_im[3] = entry_odd_im;

  // Difference with the stored word and dither, then the forgetting shift.
  // The dither of a step depends only on the step, so it is formed from
  // step_next and registered: from the step counter through the index decode
  // and the three-operand adder the path missed setup by 8.3 ps (so-lane-r8).
  logic [5:0] word_index;
  logic [3:0] word_row;

  assign word_index = 6'(step_next[7:1] - 7'd9);
  assign word_row = word_index[5:2];

  for (genvar entry = 0; entry < 4; entry++) begin : g_entry
    logic [3:0]         column;
    logic               below;
    logic [3:0]         index_a;
    logic [3:0]         index_b;
    logic [14:0]        dither_next;
    logic               below_q;
    logic [14:0]        dither_re;
    logic [14:0]        dither_im;
    logic signed [15:0] stored_re;
    logic signed [15:0] stored_im;
    logic signed [17:0] difference_re;
    logic signed [17:0] difference_im;
    logic signed [17:0] step_re;
    logic signed [17:0] step_im;

    assign column = {word_index[1:0], 2'(entry)};
    assign below = word_row > column;
    assign index_a = below ? column : word_row;
    assign index_b = below ? word_row : column;
    assign dither_next = 15'(dither_used ^ {index_a, index_b, index_a, index_b});

    // dither_used and mask load with start and hold for the whole update, so
    // the registered dither of every step from the second on is current.
    always_ff @(posedge datapath_clk) begin
      below_q <= below;
      dither_re <= dither_next & mask;
    end

    assign dither_im = below_q ? (mask & ~dither_re) : dither_re;
    // R + (P - R) would give P anyway, but a word that was never written is
    // unknown in four-state simulation, so the first update masks it.
    assign stored_re = first ? 16'sd0 : sram_read_data[32 * entry + 16 +: 16];
    assign stored_im = first ? 16'sd0 : sram_read_data[32 * entry +: 16];

    always_ff @(posedge datapath_clk) begin
      difference_re <= 18'($signed(p_re[entry])) - 18'(stored_re) + $signed({3'b000, dither_re});
      difference_im <= 18'($signed(p_im[entry])) - 18'(stored_im) + $signed({3'b000, dither_im});
    end

    assign step_re = difference_re >>> shift;
    assign step_im = difference_im >>> shift;
    assign new_re[entry] = 16'(stored_re + step_re[15:0]);
    assign new_im[entry] = 16'(stored_im + step_im[15:0]);
  end

  // The new word of step 19 + 2w drives the macro pins directly, so it is
  // held through the write in step 21 + 2w and loads on odd steps only.
  logic write_data_clk;

  spe_clock_gate u_gate_write (
    .clk        (clk),
    .enable     (busy & step[0]),
    .test_enable(scan_en),
    .gated_clk  (write_data_clk)
  );

  always_ff @(posedge write_data_clk) begin
    sram_write_data <= {new_re[3], new_im[3], new_re[2], new_im[2],
                        new_re[1], new_im[1], new_re[0], new_im[0]};
  end

  // SRAM requests: reads of word w at step 15 + 2w, writes at step 20 + 2w
  logic read_step;
  logic write_step;
  logic [5:0] address_word;

  assign read_step = busy & step[0] & (step >= 8'd15) & (step <= 8'd141);
  assign write_step = busy & ~step[0] & (step >= 8'd20);
  assign address_word = step[0] ? 6'(step[7:1] - 7'd7) : 6'(step[7:1] - 7'd10);

  assign sram_request = read_step | write_step;
  assign sram_write = write_step;
  assign sram_address = {slot[1:0], address_word};

endmodule
