// Rotation pipeline: one complex 2x2 Jacobi rotation on one element pair a cycle.
//
// Each pair (x, y) is scaled by the inverse CORDIC gains, y is turned by the
// phase of a_pq (12 micro-rotations) and the pair is then turned by theta
// (14 micro-rotations on the real and the imaginary parts). The direction bits
// of every stage come from the angle table entry that travels with the pair,
// and the result is rounded and saturated back to 16 bits.
module spe_eigen_rotator #(
  parameter int TAG_BITS = 4
) (
  input  logic                       clk,
  input  logic                       reset,
  input  logic [8*27-1:0]            directions,
  input  logic                       in_valid,
  input  logic signed [15:0]         in_x_re,
  input  logic signed [15:0]         in_x_im,
  input  logic signed [15:0]         in_y_re,
  input  logic signed [15:0]         in_y_im,
  input  logic [2:0]                 in_rotation,
  input  logic                       in_conjugate,
  input  logic [2:0]                 in_scale,
  input  logic [TAG_BITS-1:0]        in_tag,
  output logic                       out_valid,
  output logic signed [15:0]         out_x_re,
  output logic signed [15:0]         out_x_im,
  output logic signed [15:0]         out_y_re,
  output logic signed [15:0]         out_y_im,
  output logic [TAG_BITS-1:0]        out_tag,
  output logic                       busy
);

  localparam int PHASE_STEPS = 12;
  localparam int THETA_STEPS = 14;
  localparam int ENTRY_BITS = 1 + PHASE_STEPS + THETA_STEPS;
  localparam int GUARD = 4;
  localparam int SCALE_GUARD = 3;
  localparam int X_BITS = 16 + GUARD + SCALE_GUARD;
  localparam int Y_BITS = 16 + GUARD + SCALE_GUARD;
  localparam int PARTIAL_BITS = 25;
  localparam int DATA_BITS = 17 + GUARD;
  localparam int FIRST_CORDIC = 2;
  localparam int LAST_CORDIC = FIRST_CORDIC + PHASE_STEPS + THETA_STEPS;
  localparam int LAST = LAST_CORDIC + 1;

  // Add or subtract the operand shifted right with rounding (the last bit
  // shifted out is added back), as one adder with the rounding bit as carry.
  function automatic logic signed [DATA_BITS-1:0] shift_add(
    input logic signed [DATA_BITS-1:0] base,
    input logic signed [DATA_BITS-1:0] operand,
    input int                          shift,
    input logic                        subtract
  );
    logic signed [DATA_BITS-1:0] shifted;
    logic                        round_bit;
    logic [DATA_BITS:0]          sum;
    shifted = operand >>> shift;
    round_bit = (shift == 0) ? 1'b0 : operand[(shift == 0) ? 0 : shift - 1];
    sum = {base, 1'b1} + {shifted ^ {DATA_BITS{subtract}}, round_bit ^ subtract};
    return sum[DATA_BITS:1];
  endfunction

  function automatic logic direction_bit(
    input logic [8*ENTRY_BITS-1:0] table_bits,
    input logic [2:0]              rotation,
    input int                      position
  );
    return table_bits[ENTRY_BITS * rotation + position];
  endfunction

  function automatic logic signed [15:0] saturate(input logic signed [DATA_BITS-1:0] value);
    logic signed [DATA_BITS:0] widened;
    logic signed [DATA_BITS-GUARD:0] rounded;
    widened = (DATA_BITS + 1)'(value) + (DATA_BITS + 1)'(1 << (GUARD - 1));
    rounded = (DATA_BITS - GUARD + 1)'(widened >>> GUARD);
    if (rounded > 32767) begin
      return 16'sd32767;
    end
    if (rounded < -32768) begin
      return -16'sd32768;
    end
    return rounded[15:0];
  endfunction

  // control that travels with each pair
  logic                valid     [0:LAST];
  logic [2:0]          rotation  [0:LAST];
  logic                conjugate [0:LAST];
  logic [TAG_BITS-1:0] tag       [0:LAST];

  always_ff @(posedge clk) begin
    if (reset) begin
      for (int stage = 0; stage <= LAST; stage++) begin
        valid[stage] <= 1'b0;
      end
    end else begin
      valid[0] <= in_valid;
      for (int stage = 1; stage <= LAST; stage++) begin
        valid[stage] <= valid[stage-1];
      end
    end
  end

  always_ff @(posedge clk) begin
    rotation[0] <= in_rotation;
    conjugate[0] <= in_conjugate;
    tag[0] <= in_tag;
    for (int stage = 1; stage <= LAST; stage++) begin
      rotation[stage] <= rotation[stage-1];
      conjugate[stage] <= conjugate[stage-1];
      tag[stage] <= tag[stage-1];
    end
  end

  // load scaling
  logic signed [X_BITS-1:0] x_scaled_re;
  logic signed [X_BITS-1:0] x_scaled_im;
  logic signed [Y_BITS-1:0] y_scaled_re;
  logic signed [Y_BITS-1:0] y_scaled_im;
  logic signed [X_BITS-1:0] x_wide_re;
  logic signed [X_BITS-1:0] x_wide_im;
  logic signed [Y_BITS-1:0] y_wide_re;
  logic signed [Y_BITS-1:0] y_wide_im;

  assign x_wide_re = X_BITS'(in_x_re) <<< (GUARD + SCALE_GUARD);
  assign x_wide_im = X_BITS'(in_x_im) <<< (GUARD + SCALE_GUARD);
  assign y_wide_re = Y_BITS'(in_y_re) <<< (GUARD + SCALE_GUARD);
  assign y_wide_im = Y_BITS'(in_y_im) <<< (GUARD + SCALE_GUARD);

  always_ff @(posedge clk) begin
    x_scaled_re <= x_wide_re >>> in_scale;
    x_scaled_im <= x_wide_im >>> in_scale;
    y_scaled_re <= y_wide_re >>> in_scale;
    y_scaled_im <= y_wide_im >>> in_scale;
  end

  // inverse gain: 1/K14 on x, 1/(K12 K14) on y, as signed digits
  function automatic logic signed [PARTIAL_BITS-1:0] x_gain_first(input logic signed [X_BITS-1:0] u);
    return PARTIAL_BITS'(u >>> 1) + PARTIAL_BITS'(u >>> 3) - PARTIAL_BITS'(u >>> 6);
  endfunction

  function automatic logic signed [PARTIAL_BITS-1:0] x_gain_second(input logic signed [X_BITS-1:0] u);
    return -PARTIAL_BITS'(u >>> 9) - PARTIAL_BITS'(u >>> 13) - PARTIAL_BITS'(u >>> 14);
  endfunction

  function automatic logic signed [PARTIAL_BITS-1:0] y_gain_first(input logic signed [Y_BITS-1:0] u);
    return PARTIAL_BITS'(u >>> 2) + PARTIAL_BITS'(u >>> 3) - PARTIAL_BITS'(u >>> 7) + PARTIAL_BITS'(u >>> 9);
  endfunction

  function automatic logic signed [PARTIAL_BITS-1:0] y_gain_second(input logic signed [Y_BITS-1:0] u);
    return -PARTIAL_BITS'(u >>> 11) + PARTIAL_BITS'(u >>> 13) - PARTIAL_BITS'(u >>> 16);
  endfunction

  logic signed [PARTIAL_BITS-1:0] x_first_re;
  logic signed [PARTIAL_BITS-1:0] x_first_im;
  logic signed [PARTIAL_BITS-1:0] x_second_re;
  logic signed [PARTIAL_BITS-1:0] x_second_im;
  logic signed [PARTIAL_BITS-1:0] y_first_re;
  logic signed [PARTIAL_BITS-1:0] y_first_im;
  logic signed [PARTIAL_BITS-1:0] y_second_re;
  logic signed [PARTIAL_BITS-1:0] y_second_im;
  logic                           half_turn;

  always_ff @(posedge clk) begin
    half_turn <= direction_bit(directions, rotation[0], 0);
    x_first_re <= x_gain_first(x_scaled_re);
    x_first_im <= x_gain_first(x_scaled_im);
    x_second_re <= x_gain_second(x_scaled_re);
    x_second_im <= x_gain_second(x_scaled_im);
    y_first_re <= y_gain_first(y_scaled_re);
    y_first_im <= y_gain_first(y_scaled_im);
    y_second_re <= y_gain_second(y_scaled_re);
    y_second_im <= y_gain_second(y_scaled_im);
  end

  // micro-rotation stages, index FIRST_CORDIC holds the scaled pair
  logic signed [DATA_BITS-1:0] x_re [FIRST_CORDIC:LAST_CORDIC];
  logic signed [DATA_BITS-1:0] x_im [FIRST_CORDIC:LAST_CORDIC];
  logic signed [DATA_BITS-1:0] y_re [FIRST_CORDIC:LAST_CORDIC];
  logic signed [DATA_BITS-1:0] y_im [FIRST_CORDIC:LAST_CORDIC];

  // The half turn of the phase is taken here, as the sign of the y gain.
  function automatic logic signed [DATA_BITS-1:0] gain_sum(
    input logic signed [PARTIAL_BITS-1:0] first,
    input logic signed [PARTIAL_BITS-1:0] second,
    input logic                           negate
  );
    logic signed [PARTIAL_BITS:0] total;
    if (negate) begin
      total = (PARTIAL_BITS + 1)'(1 << (SCALE_GUARD - 1)) - (PARTIAL_BITS + 1)'(first) - (PARTIAL_BITS + 1)'(second);
    end else begin
      total = (PARTIAL_BITS + 1)'(1 << (SCALE_GUARD - 1)) + (PARTIAL_BITS + 1)'(first) + (PARTIAL_BITS + 1)'(second);
    end
    return DATA_BITS'(total >>> SCALE_GUARD);
  endfunction

  always_ff @(posedge clk) begin
    x_re[FIRST_CORDIC] <= gain_sum(x_first_re, x_second_re, 1'b0);
    x_im[FIRST_CORDIC] <= gain_sum(x_first_im, x_second_im, 1'b0);
    y_re[FIRST_CORDIC] <= gain_sum(y_first_re, y_second_re, half_turn);
    y_im[FIRST_CORDIC] <= gain_sum(y_first_im, y_second_im, half_turn);
  end

  // each stage's direction bit is looked up one cycle ahead, so that only
  // a register sits in front of the adders
  logic positive [FIRST_CORDIC:LAST_CORDIC-1];

  always_ff @(posedge clk) begin
    for (int step = 0; step < PHASE_STEPS; step++) begin
      positive[FIRST_CORDIC + step] <= direction_bit(directions, rotation[FIRST_CORDIC + step - 1], 1 + step) ^ conjugate[FIRST_CORDIC + step - 1];
    end
    for (int step = 0; step < THETA_STEPS; step++) begin
      positive[FIRST_CORDIC + PHASE_STEPS + step] <= direction_bit(directions, rotation[FIRST_CORDIC + PHASE_STEPS + step - 1], 1 + PHASE_STEPS + step);
    end
  end

  // phase: y times exp(-i phi), or exp(+i phi) for a conjugate pair
  for (genvar step = 0; step < PHASE_STEPS; step++) begin : g_phase
    localparam int STAGE = FIRST_CORDIC + step;
    always_ff @(posedge clk) begin
      x_re[STAGE+1] <= x_re[STAGE];
      x_im[STAGE+1] <= x_im[STAGE];
      y_re[STAGE+1] <= shift_add(y_re[STAGE], y_im[STAGE], step, ~positive[STAGE]);
      y_im[STAGE+1] <= shift_add(y_im[STAGE], y_re[STAGE], step, positive[STAGE]);
    end
  end

  // theta on the real and on the imaginary parts
  for (genvar step = 0; step < THETA_STEPS; step++) begin : g_theta
    localparam int STAGE = FIRST_CORDIC + PHASE_STEPS + step;
    always_ff @(posedge clk) begin
      x_re[STAGE+1] <= shift_add(x_re[STAGE], y_re[STAGE], step, positive[STAGE]);
      x_im[STAGE+1] <= shift_add(x_im[STAGE], y_im[STAGE], step, positive[STAGE]);
      y_re[STAGE+1] <= shift_add(y_re[STAGE], x_re[STAGE], step, ~positive[STAGE]);
      y_im[STAGE+1] <= shift_add(y_im[STAGE], x_im[STAGE], step, ~positive[STAGE]);
    end
  end

  // round and saturate to 16 bits
  always_ff @(posedge clk) begin
    out_x_re <= saturate(x_re[LAST_CORDIC]);
    out_x_im <= saturate(x_im[LAST_CORDIC]);
    out_y_re <= saturate(y_re[LAST_CORDIC]);
    out_y_im <= saturate(y_im[LAST_CORDIC]);
  end

  assign out_valid = valid[LAST];
  assign out_tag = tag[LAST];

  always_comb begin
    busy = 1'b0;
    for (int stage = 0; stage <= LAST; stage++) begin
      busy = busy | valid[stage];
    end
  end

endmodule
