// One entry of x x^H a cycle on three multipliers, with rounding shift and saturation
//
// For operands f = a + ib and g = c + id the entry f conj(g) is pr + i pq with
// pr = m1 + m2 and pq = m1 + m3, where m1 = a (c - d), m2 = d (a + b) and
// m3 = c (b - a). Below the diagonal the engine swaps f and g, so pq is
// formed for (min, max) as the interface specification requires.
module spe_lane_outer_product (
  input  logic               clk,
  input  logic signed [15:0] first_re,
  input  logic signed [15:0] first_im,
  input  logic signed [15:0] second_re,
  input  logic signed [15:0] second_im,
  input  logic               lower,
  input  logic [4:0]         scale,
  input  logic [17:0]        half,
  output logic [31:0]        power,
  output logic signed [15:0] entry_re,
  output logic signed [15:0] entry_im
);

  // Operand registers with the pre-additions
  logic signed [15:0] a_q;
  logic signed [16:0] a_plus_b_q;
  logic signed [16:0] b_minus_a_q;
  logic signed [15:0] c_q;
  logic signed [15:0] d_q;
  logic signed [16:0] c_minus_d_q;
  logic               lower_operand;

  always_ff @(posedge clk) begin
    a_q <= first_re;
    a_plus_b_q <= 17'(first_re) + 17'(first_im);
    b_minus_a_q <= 17'(first_im) - 17'(first_re);
    c_q <= second_re;
    d_q <= second_im;
    c_minus_d_q <= 17'(second_re) - 17'(second_im);
    lower_operand <= lower;
  end

  // Partial products
  logic signed [25:0] m1_low;
  logic signed [23:0] m1_high;
  logic signed [25:0] m2_low;
  logic signed [23:0] m2_high;
  logic signed [25:0] m3_low;
  logic signed [23:0] m3_high;

  spe_lane_partial_product #(.A_WIDTH(16), .B_WIDTH(17), .LOW_WIDTH(9)) u_m1 (
    .clk(clk), .a(a_q), .b(c_minus_d_q), .low(m1_low), .high(m1_high)
  );
  spe_lane_partial_product #(.A_WIDTH(16), .B_WIDTH(17), .LOW_WIDTH(9)) u_m2 (
    .clk(clk), .a(d_q), .b(a_plus_b_q), .low(m2_low), .high(m2_high)
  );
  spe_lane_partial_product #(.A_WIDTH(16), .B_WIDTH(17), .LOW_WIDTH(9)) u_m3 (
    .clk(clk), .a(c_q), .b(b_minus_a_q), .low(m3_low), .high(m3_high)
  );

  // pr + h and pq + h in split form: a low sum of bits 17:0 with its carries
  // and a high sum of bits 32:18, worth low + high * 2^18 modulo 2^33
  logic [32:0] term1_low;
  logic [32:0] term1_high;
  logic [32:0] term2_low;
  logic [32:0] term2_high;
  logic [32:0] term3_low;
  logic [32:0] term3_high;
  logic [20:0] sum_re_low;
  logic [14:0] sum_re_high;
  logic [20:0] sum_im_low;
  logic [14:0] sum_im_high;
  logic        lower_product;
  logic        lower_sum;
  logic        lower_shift;

  assign term1_low = 33'(m1_low);
  assign term1_high = 33'(m1_high) << 9;
  assign term2_low = 33'(m2_low);
  assign term2_high = 33'(m2_high) << 9;
  assign term3_low = 33'(m3_low);
  assign term3_high = 33'(m3_high) << 9;

  always_ff @(posedge clk) begin
    lower_product <= lower_operand;
    lower_sum <= lower_product;
    lower_shift <= lower_sum;
    sum_re_low <= 21'(term1_low[17:0]) + 21'(term1_high[17:0]) + 21'(term2_low[17:0])
                + 21'(term2_high[17:0]) + 21'(half);
    sum_re_high <= term1_low[32:18] + term1_high[32:18] + term2_low[32:18] + term2_high[32:18];
    sum_im_low <= 21'(term1_low[17:0]) + 21'(term1_high[17:0]) + 21'(term3_low[17:0])
                + 21'(term3_high[17:0]) + 21'(half);
    sum_im_high <= term1_low[32:18] + term1_high[32:18] + term3_low[32:18] + term3_high[32:18];
  end

  // Rounding shift. The power pass runs with h = 0 and s = 0, so its shifted
  // sum is the beam power itself.
  logic signed [32:0] shifted_re;
  logic signed [32:0] shifted_im;

  function automatic logic signed [32:0] resolve(input logic [14:0] high, input logic [20:0] low);
    return $signed({high + 15'(low[20:18]), low[17:0]});
  endfunction

  always_ff @(posedge clk) begin
    shifted_re <= resolve(sum_re_high, sum_re_low) >>> scale;
    shifted_im <= resolve(sum_im_high, sum_im_low) >>> scale;
  end

  assign power = shifted_re[31:0];

  // Symmetric saturation, imaginary part negated below the diagonal
  function automatic logic signed [15:0] satsym(input logic signed [32:0] value);
    if (value > 33'sd32767) begin
      return 16'sd32767;
    end
    if (value < -33'sd32767) begin
      return -16'sd32767;
    end
    return value[15:0];
  endfunction

  always_ff @(posedge clk) begin
    entry_re <= satsym(shifted_re);
    entry_im <= lower_shift ? -satsym(shifted_im) : satsym(shifted_im);
  end

endmodule
