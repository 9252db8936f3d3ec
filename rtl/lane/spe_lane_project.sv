// Projection engine
//
// Removes the interferer's two directions from a vector and projects the rest
// onto the slot's four eigenvectors, in the steps a, y, c and z of the
// interface specification, on two complex MAC units. Each unit loads one
// eigenvector word every four steps and uses one element of it a cycle. Unit
// 1 runs one step behind unit 0, so their SRAM reads fall in steps 0 and 1
// mod 4 and write-back keeps steps 2 and 3.
module spe_lane_project (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
  input  logic         vector_pending,
  input  logic [2:0]   vector_slot,
  input  logic [4:0]   vector_user,
  input  logic [511:0] vector_data,
  input  logic [7:0]   own_valid,
  input  logic [7:0]   interferer_valid,
  input  logic [7:0]   writeback_busy,
  input  logic         output_free,
  input  logic [127:0] sram_read_data,
  output logic         start,
  output logic         in_flight,
  output logic [2:0]   slot,
  output logic [4:0]   user,
  output logic         vector_released,
  output logic         sram_request,
  output logic [7:0]   sram_address,
  output logic         element_valid,
  output logic [3:0]   element_index,
  output logic [31:0]  element_data
);

  logic [6:0] step;
  logic [6:0] step_next;
  logic       busy;
  logic       own_ok;
  logic       interferer_ok;
  logic       datapath_clk;

  // Sequencer
  assign start = ~busy & vector_pending & ~writeback_busy[vector_slot] & output_free;

  assign step_next = ((start | busy) & (step != 7'd109)) ? step + 7'd1 : 7'd0;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      step <= 7'd0;
    end else begin
      busy <= (start | busy) & (step != 7'd109);
      step <= step_next;
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      slot <= vector_slot;
      user <= vector_user;
      own_ok <= own_valid[vector_slot];
      interferer_ok <= interferer_valid[vector_slot];
    end
  end

  assign in_flight = busy & (step <= 7'd97);
  assign vector_released = busy & (step == 7'd44);

  spe_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy | start | rst),
    .test_enable(scan_en),
    .gated_clk  (datapath_clk)
  );

  // Eigenvector SRAM reads, one round of two reads every four steps
  logic [4:0] round;
  logic       unit;
  logic       read_step;
  logic [4:0] round_a;
  logic [4:0] round_c;
  logic [4:0] round_z;
  logic [4:0] word;

  assign round = step[6:2];
  assign unit = step[0];
  assign read_step = ~step[1] & ((round <= 5'd3) | ((round >= 5'd5) & (round <= 5'd24)));
  assign round_a = (round <= 5'd3) ? round : 5'(round - 5'd5);
  assign round_c = 5'(round - 5'd9);
  assign round_z = 5'(round - 5'd17);

  always_comb begin
    if (round <= 5'd8) begin
      word = {2'b10, unit, round_a[1:0]};
    end else if (round <= 5'd16) begin
      word = {1'b0, round_c[2], unit, round_c[1:0]};
    end else begin
      word = {1'b0, round_z[0], unit, round_z[2:1]};
    end
  end

  assign sram_request = (busy | start) & read_step;
  assign sram_address = {busy ? slot : vector_slot, word};

  // Word registers: unit 0 loads in steps 3 mod 4, unit 1 in steps 0 mod 4
  logic [127:0] word0;
  logic [127:0] word1;
  logic         word0_clk;
  logic         word1_clk;

  spe_clock_gate u_gate_word0 (
    .clk        (clk),
    .enable     (busy & (step[1:0] == 2'd3)),
    .test_enable(scan_en),
    .gated_clk  (word0_clk)
  );

  spe_clock_gate u_gate_word1 (
    .clk        (clk),
    .enable     (busy & (step[1:0] == 2'd0)),
    .test_enable(scan_en),
    .gated_clk  (word1_clk)
  );

  always_ff @(posedge word0_clk) begin
    word0 <= sram_read_data;
  end

  always_ff @(posedge word1_clk) begin
    word1 <= sram_read_data;
  end

  // Operands of unit 0
  logic        phase_a;
  logic        phase_y;
  logic        phase_c;
  logic [3:0]  x_index;
  logic [31:0] x_element;
  logic        mask0;
  logic [31:0] coefficient0;
  logic [35:0] data0;
  logic [35:0] y_element;
  logic [35:0] a0;
  logic [35:0] a1;
  logic [35:0] c0;
  logic [35:0] c1;
  logic [35:0] c2;
  logic [35:0] c3;
  logic [15:0][35:0] y_ring;

  // Step decodes and x are registered one step ahead, and the index of x two
  // steps ahead. Step a takes x[step - 4] and the y stage x[step - 30].
  always_ff @(posedge clk) begin
    x_index <= ((step_next >= 7'd3) & (step_next <= 7'd18)) ? 4'(step_next[3:0] - 4'd3)
                                                             : 4'(step_next[3:0] + 4'd3);
  end

  always_ff @(posedge datapath_clk) begin
    phase_a <= (step >= 7'd3) & (step <= 7'd18);
    phase_y <= (step >= 7'd23) & (step <= 7'd38);
    phase_c <= (step >= 7'd39) & (step <= 7'd70);
    x_element <= vector_data[32 * x_index +: 32];
  end

  assign y_element = y_ring[6];

  // In step y the product is already zero when a is, but the interferer words
  // are masked there too so that words never written stay out of four-state
  // simulation.
  assign mask0 = (phase_a | phase_y) ? interferer_ok : own_ok;
  assign coefficient0 = mask0 ? word0[32 * step[1:0] +: 32] : 32'd0;

  always_comb begin
    if (phase_a) begin
      data0 = {{2{x_element[31]}}, x_element[31:16], {2{x_element[15]}}, x_element[15:0]};
    end else if (phase_y) begin
      data0 = a0;
    end else if (phase_c) begin
      data0 = y_element;
    end else if (step[2]) begin
      data0 = c2;
    end else begin
      data0 = c0;
    end
  end

  // Unit 1 repeats unit 0's control one step later
  logic        phase_a_late;
  logic        phase_y_late;
  logic        phase_c_late;
  logic [1:0]  element_late;
  logic        half_late;
  logic        mask_late;
  logic [31:0] coefficient1;
  logic [35:0] data1;
  logic [35:0] data0_q;

  always_ff @(posedge datapath_clk) begin
    phase_a_late <= phase_a;
    phase_y_late <= phase_y;
    phase_c_late <= phase_c;
    element_late <= step[1:0];
    half_late <= step[2];
    mask_late <= mask0;
  end

  assign coefficient1 = mask_late ? word1[32 * element_late +: 32] : 32'd0;

  always_comb begin
    if (phase_a_late | phase_c_late) begin
      data1 = data0_q;
    end else if (phase_y_late) begin
      data1 = a1;
    end else if (half_late) begin
      data1 = c3;
    end else begin
      data1 = c1;
    end
  end

  // MAC units. Unit 1 takes unit 0's registered data operand in steps a and c.
  // A product is the low sum plus the high sum shifted by 20 bits, modulo 2^40.
  logic [22:0] product0_re_low;
  logic [19:0] product0_re_high;
  logic [22:0] product0_im_low;
  logic [19:0] product0_im_high;
  logic [22:0] product1_re_low;
  logic [19:0] product1_re_high;
  logic [22:0] product1_im_low;
  logic [19:0] product1_im_high;

  spe_lane_cmac u_unit0 (
    .clk            (datapath_clk),
    .coefficient_re (coefficient0[31:16]),
    .coefficient_im (coefficient0[15:0]),
    .data_re        (data0[35:18]),
    .data_im        (data0[17:0]),
    .conjugate      (phase_a | phase_c),
    .data_q         (data0_q),
    .product_re_low (product0_re_low),
    .product_re_high(product0_re_high),
    .product_im_low (product0_im_low),
    .product_im_high(product0_im_high)
  );

  spe_lane_cmac u_unit1 (
    .clk            (datapath_clk),
    .coefficient_re (coefficient1[31:16]),
    .coefficient_im (coefficient1[15:0]),
    .data_re        (data1[35:18]),
    .data_im        (data1[17:0]),
    .conjugate      (phase_a_late | phase_c_late),
    .data_q         (),
    .product_re_low (product1_re_low),
    .product_re_high(product1_re_high),
    .product_im_low (product1_im_low),
    .product_im_high(product1_im_high)
  );

  // Accumulators for a and c, each a 20-bit low part, its pending carry and
  // a 20-bit high part that takes the carry one cycle later. The value is
  // (high + carry) * 2^20 + low, modulo 2^40, and is resolved only when it is
  // rounded. The bits of a product's low sum above bit 19 go to the high part.
  function automatic logic [17:0] round_sat18(input logic [19:0] high, input logic carry,
                                              input logic [19:0] low);
    logic [7:0]         tail;
    logic signed [25:0] rounded;
    // (value + 8192) >>> 14 is value >>> 14 plus bit 13 of value
    tail = {1'b0, carry, 6'd0} + 8'(low[19:14]) + 8'(low[13]);
    rounded = $signed({high, 6'd0} + 26'(tail));
    if (rounded > 26'sd131071) begin
      return 18'h1FFFF;
    end
    if (rounded < -26'sd131072) begin
      return 18'h20000;
    end
    return rounded[17:0];
  endfunction

  logic        restart0;
  logic        restart1;
  logic        capture_a0;
  logic        capture_c0;
  logic        capture_c2;
  logic        capture_a1;
  logic        capture_c1;
  logic        capture_c3;
  logic [19:0] accumulator0_re_low;
  logic        accumulator0_re_carry;
  logic [19:0] accumulator0_re_high;
  logic [19:0] accumulator0_im_low;
  logic        accumulator0_im_carry;
  logic [19:0] accumulator0_im_high;
  logic [19:0] accumulator1_re_low;
  logic        accumulator1_re_carry;
  logic [19:0] accumulator1_re_high;
  logic [19:0] accumulator1_im_low;
  logic        accumulator1_im_carry;
  logic [19:0] accumulator1_im_high;

  always_ff @(posedge datapath_clk) begin
    restart0 <= (step == 7'd6) | (step == 7'd42) | (step == 7'd58);
    capture_a0 <= step == 7'd22;
    capture_c0 <= step == 7'd58;
    capture_c2 <= step == 7'd74;
    restart1 <= restart0;
    capture_a1 <= capture_a0;
    capture_c1 <= capture_c0;
    capture_c3 <= capture_c2;
  end

  // A restart drops the carry that the last sum left pending
  always_ff @(posedge datapath_clk) begin
    {accumulator0_re_carry, accumulator0_re_low} <= (restart0 ? 21'd0 : 21'(accumulator0_re_low))
                                                  + 21'(product0_re_low[19:0]);
    {accumulator0_im_carry, accumulator0_im_low} <= (restart0 ? 21'd0 : 21'(accumulator0_im_low))
                                                  + 21'(product0_im_low[19:0]);
    {accumulator1_re_carry, accumulator1_re_low} <= (restart1 ? 21'd0 : 21'(accumulator1_re_low))
                                                  + 21'(product1_re_low[19:0]);
    {accumulator1_im_carry, accumulator1_im_low} <= (restart1 ? 21'd0 : 21'(accumulator1_im_low))
                                                  + 21'(product1_im_low[19:0]);
    accumulator0_re_high <= (restart0 ? 20'd0 : accumulator0_re_high + 20'(accumulator0_re_carry))
                          + product0_re_high + 20'(product0_re_low[22:20]);
    accumulator0_im_high <= (restart0 ? 20'd0 : accumulator0_im_high + 20'(accumulator0_im_carry))
                          + product0_im_high + 20'(product0_im_low[22:20]);
    accumulator1_re_high <= (restart1 ? 20'd0 : accumulator1_re_high + 20'(accumulator1_re_carry))
                          + product1_re_high + 20'(product1_re_low[22:20]);
    accumulator1_im_high <= (restart1 ? 20'd0 : accumulator1_im_high + 20'(accumulator1_im_carry))
                          + product1_im_high + 20'(product1_im_low[22:20]);
  end

  logic [35:0] coefficient0_next;
  logic [35:0] coefficient1_next;
  logic [5:0]  capture;
  logic [5:0]  capture_clk;

  assign coefficient0_next = {round_sat18(accumulator0_re_high, accumulator0_re_carry, accumulator0_re_low),
                              round_sat18(accumulator0_im_high, accumulator0_im_carry, accumulator0_im_low)};
  assign coefficient1_next = {round_sat18(accumulator1_re_high, accumulator1_re_carry, accumulator1_re_low),
                              round_sat18(accumulator1_im_high, accumulator1_im_carry, accumulator1_im_low)};
  assign capture = {capture_c3, capture_c1, capture_a1, capture_c2, capture_c0, capture_a0};

  for (genvar index = 0; index < 6; index++) begin : g_capture
    spe_clock_gate u_gate (
      .clk        (clk),
      .enable     (busy & capture[index]),
      .test_enable(scan_en),
      .gated_clk  (capture_clk[index])
    );
  end

  always_ff @(posedge capture_clk[0]) begin
    a0 <= coefficient0_next;
  end

  always_ff @(posedge capture_clk[1]) begin
    c0 <= coefficient0_next;
  end

  always_ff @(posedge capture_clk[2]) begin
    c2 <= coefficient0_next;
  end

  always_ff @(posedge capture_clk[3]) begin
    a1 <= coefficient1_next;
  end

  always_ff @(posedge capture_clk[4]) begin
    c1 <= coefficient1_next;
  end

  always_ff @(posedge capture_clk[5]) begin
    c3 <= coefficient1_next;
  end

  // Pair sums for y and z, with unit 0 delayed to meet unit 1. A pair sum is
  // kept as a 22-bit low part and a 17-bit high part, worth low + high * 2^20
  // modulo 2^37, which holds every y and z sum. Note that the low part needs
  // 22 bits, because two 20-bit parts and the rounding constant can pass 2^21.
  logic [22:0] product0_late_re_low;
  logic [19:0] product0_late_re_high;
  logic [22:0] product0_late_im_low;
  logic [19:0] product0_late_im_high;
  logic [21:0] pair_re_low;
  logic [16:0] pair_re_high;
  logic [21:0] pair_im_low;
  logic [16:0] pair_im_high;
  logic        pair_round;

  // The rounding constant goes into every y sum and the first half of each z element
  assign pair_round = (step < 7'd76) | step[2];

  always_ff @(posedge datapath_clk) begin
    product0_late_re_low <= product0_re_low;
    product0_late_re_high <= product0_re_high;
    product0_late_im_low <= product0_im_low;
    product0_late_im_high <= product0_im_high;
    pair_re_low <= 22'(product0_late_re_low[19:0]) + 22'(product1_re_low[19:0])
                 + (pair_round ? 22'd8192 : 22'd0);
    pair_re_high <= 17'(product0_late_re_high + product1_re_high + 20'(product0_late_re_low[22:20])
                        + 20'(product1_re_low[22:20]));
    pair_im_low <= 22'(product0_late_im_low[19:0]) + 22'(product1_im_low[19:0])
                 + (pair_round ? 22'd8192 : 22'd0);
    pair_im_high <= 17'(product0_late_im_high + product1_im_high + 20'(product0_late_im_low[22:20])
                        + 20'(product1_im_low[22:20]));
  end

  // The value of a split sum shifted right by 14, as a 23-bit signed number
  function automatic logic signed [22:0] shift14(input logic [16:0] high, input logic [7:0] low);
    return $signed({high, 6'd0} + 23'(low));
  endfunction

  // y[n] = sat18(x[n] - rnd14(u_0[n] a_0 + u_1[n] a_1)). The pair sum is first
  // resolved and shifted, and y[n] is entered into the ring a step later.
  logic signed [22:0] y_sum_re;
  logic signed [22:0] y_sum_im;

  always_ff @(posedge datapath_clk) begin
    y_sum_re <= shift14(pair_re_high, pair_re_low[21:14]);
    y_sum_im <= shift14(pair_im_high, pair_im_low[21:14]);
  end

  function automatic logic [17:0] subtract_sat18(input logic signed [15:0] minuend,
                                                 input logic signed [22:0] shifted);
    logic signed [22:0] difference;
    difference = 23'(minuend) - shifted;
    if (difference > 23'sd131071) begin
      return 18'h1FFFF;
    end
    if (difference < -23'sd131072) begin
      return 18'h20000;
    end
    return difference[17:0];
  endfunction

  // The y ring turns every step. Element n enters at the tail in step 30 + n
  // and sits in position 6 in steps 40 + n and 56 + n, when c reads it.
  logic [35:0] y_new;

  assign y_new = {subtract_sat18(x_element[31:16], y_sum_re), subtract_sat18(x_element[15:0], y_sum_im)};

  always_ff @(posedge datapath_clk) begin
    for (int position = 0; position < 15; position++) begin
      y_ring[position] <= y_ring[position + 1];
    end
    y_ring[15] <= ((step >= 7'd30) & (step <= 7'd45)) ? y_new : y_ring[0];
  end

  // The first half of each z element waits four steps for its second half
  logic [3:0][21:0] delay_re_low;
  logic [3:0][16:0] delay_re_high;
  logic [3:0][21:0] delay_im_low;
  logic [3:0][16:0] delay_im_high;
  logic [20:0]      total_re_low;
  logic [16:0]      total_re_high;
  logic [20:0]      total_im_low;
  logic [16:0]      total_im_high;

  always_ff @(posedge datapath_clk) begin
    delay_re_low[0] <= pair_re_low;
    delay_re_high[0] <= pair_re_high;
    delay_im_low[0] <= pair_im_low;
    delay_im_high[0] <= pair_im_high;
    for (int stage = 1; stage < 4; stage++) begin
      delay_re_low[stage] <= delay_re_low[stage - 1];
      delay_re_high[stage] <= delay_re_high[stage - 1];
      delay_im_low[stage] <= delay_im_low[stage - 1];
      delay_im_high[stage] <= delay_im_high[stage - 1];
    end
    total_re_low <= 21'(pair_re_low[19:0]) + 21'(delay_re_low[3][19:0]);
    total_re_high <= pair_re_high + delay_re_high[3] + 17'(pair_re_low[21:20]) + 17'(delay_re_low[3][21:20]);
    total_im_low <= 21'(pair_im_low[19:0]) + 21'(delay_im_low[3][19:0]);
    total_im_high <= pair_im_high + delay_im_high[3] + 17'(pair_im_low[21:20]) + 17'(delay_im_low[3][21:20]);
  end

  function automatic logic [15:0] sat16(input logic signed [22:0] shifted);
    if (shifted > 23'sd32767) begin
      return 16'h7FFF;
    end
    if (shifted < -23'sd32768) begin
      return 16'h8000;
    end
    return shifted[15:0];
  endfunction

  // Elements leave in steps 82 + 8g + e, for group g and element e
  logic [6:0] output_step;

  assign output_step = 7'(step - 7'd82);
  assign element_valid = busy & (step >= 7'd82) & ~output_step[2];
  assign element_index = {output_step[4:3], output_step[1:0]};
  assign element_data = {sat16(shift14(total_re_high, 8'(total_re_low[20:14]))),
                         sat16(shift14(total_im_high, 8'(total_im_low[20:14])))};

endmodule
