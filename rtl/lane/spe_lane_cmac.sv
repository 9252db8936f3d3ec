// Complex product of a Q2.14 coefficient and a data element on three multipliers
//
// With u = a + ib and x = c + id, the product u x is m1 - m2 + i (m1 + m3)
// for m1 = a (c + d), m2 = d (a + b) and m3 = c (b - a). For conj(u) x we
// form conj(u conj(x)) instead, which turns c + d into c - d and flips the
// signs of m2 and of the imaginary part. The product leaves in split form,
// a low sum of bits 19:0 with its carries and a high sum of bits 39:20, so
// that no add in the unit is wider than 23 bits.
module spe_lane_cmac (
  input  logic               clk,
  input  logic signed [15:0] coefficient_re,
  input  logic signed [15:0] coefficient_im,
  input  logic signed [17:0] data_re,
  input  logic signed [17:0] data_im,
  input  logic               conjugate,
  output logic [35:0]        data_q,
  output logic [22:0]        product_re_low,
  output logic [19:0]        product_re_high,
  output logic [22:0]        product_im_low,
  output logic [19:0]        product_im_high
);

  // Operand registers with the pre-additions
  logic signed [15:0] a_q;
  logic signed [16:0] a_plus_b_q;
  logic signed [16:0] b_minus_a_q;
  logic signed [17:0] c_q;
  logic signed [17:0] d_q;
  logic signed [18:0] c_plus_d_q;
  logic               conjugate_q;
  logic               conjugate_product;

  always_ff @(posedge clk) begin
    a_q <= coefficient_re;
    a_plus_b_q <= 17'(coefficient_re) + 17'(coefficient_im);
    b_minus_a_q <= 17'(coefficient_im) - 17'(coefficient_re);
    c_q <= data_re;
    d_q <= data_im;
    c_plus_d_q <= conjugate ? 19'(data_re) - 19'(data_im) : 19'(data_re) + 19'(data_im);
    conjugate_q <= conjugate;
  end

  assign data_q = {c_q, d_q};

  // Partial products
  logic signed [26:0] m1_low;
  logic signed [24:0] m1_high;
  logic signed [26:0] m2_low;
  logic signed [25:0] m2_high;
  logic signed [26:0] m3_low;
  logic signed [25:0] m3_high;

  spe_lane_partial_product #(.A_WIDTH(16), .B_WIDTH(19), .LOW_WIDTH(10)) u_m1 (
    .clk(clk), .a(a_q), .b(c_plus_d_q), .low(m1_low), .high(m1_high)
  );
  spe_lane_partial_product #(.A_WIDTH(17), .B_WIDTH(18), .LOW_WIDTH(9)) u_m2 (
    .clk(clk), .a(a_plus_b_q), .b(d_q), .low(m2_low), .high(m2_high)
  );
  spe_lane_partial_product #(.A_WIDTH(17), .B_WIDTH(18), .LOW_WIDTH(9)) u_m3 (
    .clk(clk), .a(b_minus_a_q), .b(c_q), .low(m3_low), .high(m3_high)
  );

  always_ff @(posedge clk) begin
    conjugate_product <= conjugate_q;
  end

  // Product in split form. Every partial product is taken to 40 bits, and a
  // subtracted one enters as its complement with a one added to the low sum.
  logic [39:0] term1_low;
  logic [39:0] term1_high;
  logic [39:0] term2_low;
  logic [39:0] term2_high;
  logic [39:0] term3_low;
  logic [39:0] term3_high;
  logic [39:0] re_m2_low;
  logic [39:0] re_m2_high;
  logic [39:0] im_m1_low;
  logic [39:0] im_m1_high;
  logic [39:0] im_m3_low;
  logic [39:0] im_m3_high;

  assign term1_low = 40'(m1_low);
  assign term1_high = 40'(m1_high) << 10;
  assign term2_low = 40'(m2_low);
  assign term2_high = 40'(m2_high) << 9;
  assign term3_low = 40'(m3_low);
  assign term3_high = 40'(m3_high) << 9;

  assign re_m2_low = conjugate_product ? term2_low : ~term2_low;
  assign re_m2_high = conjugate_product ? term2_high : ~term2_high;
  assign im_m1_low = conjugate_product ? ~term1_low : term1_low;
  assign im_m1_high = conjugate_product ? ~term1_high : term1_high;
  assign im_m3_low = conjugate_product ? ~term3_low : term3_low;
  assign im_m3_high = conjugate_product ? ~term3_high : term3_high;

  always_ff @(posedge clk) begin
    product_re_low <= 23'(term1_low[19:0]) + 23'(term1_high[19:0]) + 23'(re_m2_low[19:0])
                    + 23'(re_m2_high[19:0]) + (conjugate_product ? 23'd0 : 23'd2);
    product_re_high <= term1_low[39:20] + term1_high[39:20] + re_m2_low[39:20] + re_m2_high[39:20];
    product_im_low <= 23'(im_m1_low[19:0]) + 23'(im_m1_high[19:0]) + 23'(im_m3_low[19:0])
                    + 23'(im_m3_high[19:0]) + (conjugate_product ? 23'd4 : 23'd0);
    product_im_high <= im_m1_low[39:20] + im_m1_high[39:20] + im_m3_low[39:20] + im_m3_high[39:20];
  end

endmodule
