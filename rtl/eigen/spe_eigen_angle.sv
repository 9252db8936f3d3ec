// Angle unit: direction bits of one Jacobi rotation from a captured diagonal block.
//
// Three CORDIC engines work in series on one pair each. The first turns
// a_pq + conj(a_qp) onto the real axis and keeps its 12 directions as the phase
// bits, the second finds 2 theta from (K |a_pp - a_qq|, K |2 a_pq|), and the
// third recodes theta into the 14 directions of the rotation stages. The first
// two take two cycles a step, because a variable shift and an adder do not fit
// in one cycle.
module spe_eigen_angle (
  input  logic               clk,
  input  logic               reset,
  input  logic               start_valid,
  output logic               start_ready,
  input  logic signed [15:0] start_diagonal_p,
  input  logic signed [15:0] start_diagonal_q,
  input  logic signed [16:0] start_pair_re,
  input  logic signed [16:0] start_pair_im,
  input  logic [3:0]         start_tag,
  output logic               done,
  output logic [3:0]         done_tag,
  output logic [26:0]        done_bits
);

  localparam int PHASE_STEPS = 12;
  localparam int DOUBLE_STEPS = 15;
  localparam int THETA_STEPS = 14;
  localparam int ANGLE_GUARD = 3;
  localparam int SCALE_GUARD = 3;
  localparam int PHASE_BITS = 22;
  localparam int DOUBLE_BITS = 23;
  localparam int Z_BITS = 21;

  function automatic logic [19:0] arctangent(input logic [3:0] step);
    case (step)
      4'd0: return 20'd205887;
      4'd1: return 20'd121542;
      4'd2: return 20'd64220;
      4'd3: return 20'd32599;
      4'd4: return 20'd16363;
      4'd5: return 20'd8189;
      default: return 20'd4096 >> (step - 4'd6);
    endcase
  endfunction

  // shifted operand with the rounding bit of the last place shifted out
  function automatic logic [PHASE_BITS:0] shift_phase(input logic signed [PHASE_BITS-1:0] value, input logic [3:0] step);
    logic signed [PHASE_BITS:0] extended;
    extended = {value, 1'b0};
    return (PHASE_BITS + 1)'(extended >>> step);
  endfunction

  function automatic logic [DOUBLE_BITS:0] shift_double(input logic signed [DOUBLE_BITS-1:0] value, input logic [3:0] step);
    logic signed [DOUBLE_BITS:0] extended;
    extended = {value, 1'b0};
    return (DOUBLE_BITS + 1)'(extended >>> step);
  endfunction

  // ---------------------------------------------------------------
  // engine 1: phase of a_pq
  logic                         phase_busy;
  logic                         phase_done;
  logic                         phase_add;
  logic [3:0]                   phase_step;
  logic signed [PHASE_BITS-1:0] phase_x;
  logic signed [PHASE_BITS-1:0] phase_y;
  logic [PHASE_BITS:0]          phase_shift_x;
  logic [PHASE_BITS:0]          phase_shift_y;
  logic                         phase_positive;
  logic [PHASE_STEPS-1:0]       phase_directions;
  logic                         phase_half_turn;
  logic signed [16:0]           phase_difference;
  logic [3:0]                   phase_tag;
  logic                         phase_handoff;
  logic [21:0]                  difference_scaled;
  logic [24:0]                  gain_total;
  logic [24:0]                  gain_term;
  logic [3:0]                   gain_digit;
  logic [16:0]                  difference_magnitude;

  logic signed [PHASE_BITS-1:0] start_x;
  logic signed [PHASE_BITS-1:0] start_y;
  logic [PHASE_BITS:0]          phase_sum_x;
  logic [PHASE_BITS:0]          phase_sum_y;

  assign start_ready = ~phase_busy;
  assign start_x = PHASE_BITS'(start_pair_re) <<< ANGLE_GUARD;
  assign start_y = PHASE_BITS'(start_pair_im) <<< ANGLE_GUARD;

  // x + d * (y >> i), y - d * (x >> i), the rounding bit entering as carry
  assign phase_sum_x = {phase_x, 1'b1} + {phase_shift_y[PHASE_BITS:1] ^ {PHASE_BITS{~phase_positive}}, phase_shift_y[0] ^ ~phase_positive};
  assign phase_sum_y = {phase_y, 1'b1} + {phase_shift_x[PHASE_BITS:1] ^ {PHASE_BITS{phase_positive}}, phase_shift_x[0] ^ phase_positive};

  always_ff @(posedge clk) begin
    if (reset) begin
      phase_busy <= 1'b0;
      phase_done <= 1'b0;
      phase_add <= 1'b0;
      phase_step <= 4'd0;
    end else if (start_valid && start_ready) begin
      phase_busy <= 1'b1;
      phase_done <= 1'b0;
      phase_add <= 1'b0;
      phase_step <= 4'd0;
    end else if (phase_busy && !phase_done) begin
      phase_add <= ~phase_add;
      if (phase_add) begin
        if (phase_step == 4'(PHASE_STEPS - 1)) begin
          phase_done <= 1'b1;
        end
        phase_step <= phase_step + 4'd1;
      end
    end else if (phase_handoff) begin
      phase_busy <= 1'b0;
      phase_done <= 1'b0;
    end
  end

  // |a_pp - a_qq| times K12 as signed digits, one digit a cycle while the
  // phase is found, ready for engine 2 with the magnitude
  assign difference_magnitude = phase_difference[16] ? 17'(-phase_difference) : 17'(phase_difference);

  always_comb begin
    case (gain_digit)
      4'd0: gain_term = 25'(difference_scaled);
      4'd1: gain_term = 25'(difference_scaled >> 1);
      4'd2: gain_term = 25'(difference_scaled >> 3);
      4'd3: gain_term = 25'(difference_scaled >> 6);
      4'd4: gain_term = 25'(difference_scaled >> 7);
      4'd5: gain_term = -25'(difference_scaled >> 9);
      4'd6: gain_term = 25'(difference_scaled >> 12);
      4'd7: gain_term = 25'(difference_scaled >> 15);
      4'd8: gain_term = 25'(1 << (SCALE_GUARD - 1));
      default: gain_term = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      gain_digit <= 4'd15;
      gain_total <= '0;
    end else if (phase_busy && gain_digit == 4'd15) begin
      difference_scaled <= 22'(difference_magnitude) << (ANGLE_GUARD + SCALE_GUARD);
      gain_digit <= 4'd0;
    end else if (phase_busy && gain_digit != 4'd9) begin
      gain_total <= gain_total + gain_term;
      gain_digit <= gain_digit + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (start_valid && start_ready) begin
      phase_half_turn <= start_pair_re[16];
      phase_x <= start_pair_re[16] ? -start_x : start_x;
      phase_y <= start_pair_re[16] ? -start_y : start_y;
      phase_difference <= 17'(start_diagonal_p) - 17'(start_diagonal_q);
      phase_tag <= start_tag;
    end else if (phase_busy && !phase_done) begin
      if (!phase_add) begin
        phase_positive <= ~phase_y[PHASE_BITS-1];
        phase_directions[phase_step] <= ~phase_y[PHASE_BITS-1];
        phase_shift_x <= shift_phase(phase_x, phase_step);
        phase_shift_y <= shift_phase(phase_y, phase_step);
      end else begin
        phase_x <= phase_sum_x[PHASE_BITS:1];
        phase_y <= phase_sum_y[PHASE_BITS:1];
      end
    end
  end

  // ---------------------------------------------------------------
  // engine 2: 2 theta from (K |a_pp - a_qq|, K |2 a_pq|)
  logic                          double_busy;
  logic                          double_done;
  logic                          double_add;
  logic [3:0]                    double_step;
  logic signed [DOUBLE_BITS-1:0] double_x;
  logic signed [DOUBLE_BITS-1:0] double_y;
  logic signed [Z_BITS-1:0]      double_angle;
  logic [DOUBLE_BITS:0]          double_shift_x;
  logic [DOUBLE_BITS:0]          double_shift_y;
  logic [19:0]                   double_arctangent;
  logic                          double_positive;
  logic [PHASE_STEPS:0]          double_phase_bits;
  logic                          double_negative_theta;
  logic [3:0]                    double_tag;
  logic                          double_handoff;
  logic [DOUBLE_BITS:0]          double_sum_x;
  logic [DOUBLE_BITS:0]          double_sum_y;

  assign phase_handoff = phase_done && !double_busy;

  assign double_sum_x = {double_x, 1'b1} + {double_shift_y[DOUBLE_BITS:1] ^ {DOUBLE_BITS{~double_positive}}, double_shift_y[0] ^ ~double_positive};
  assign double_sum_y = {double_y, 1'b1} + {double_shift_x[DOUBLE_BITS:1] ^ {DOUBLE_BITS{double_positive}}, double_shift_x[0] ^ double_positive};

  // a zero a_pq leaves 2 theta at zero
  always_ff @(posedge clk) begin
    if (reset) begin
      double_busy <= 1'b0;
      double_done <= 1'b0;
      double_add <= 1'b0;
      double_step <= 4'd0;
    end else if (phase_handoff) begin
      double_busy <= 1'b1;
      double_done <= phase_x == '0;
      double_add <= 1'b0;
      double_step <= 4'd0;
    end else if (double_busy && !double_done) begin
      double_add <= ~double_add;
      if (double_add) begin
        if (double_step == 4'(DOUBLE_STEPS - 1)) begin
          double_done <= 1'b1;
        end
        double_step <= double_step + 4'd1;
      end
    end else if (double_handoff) begin
      double_busy <= 1'b0;
      double_done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (phase_handoff) begin
      double_x <= DOUBLE_BITS'(gain_total >> SCALE_GUARD);
      double_y <= DOUBLE_BITS'(phase_x);
      double_angle <= '0;
      double_phase_bits <= {phase_directions, phase_half_turn};
      double_negative_theta <= phase_difference > 0;
      double_tag <= phase_tag;
    end else if (double_busy && !double_done) begin
      if (!double_add) begin
        double_positive <= ~double_y[DOUBLE_BITS-1];
        double_shift_x <= shift_double(double_x, double_step);
        double_shift_y <= shift_double(double_y, double_step);
        double_arctangent <= arctangent(double_step);
      end else begin
        double_x <= double_sum_x[DOUBLE_BITS:1];
        double_y <= double_sum_y[DOUBLE_BITS:1];
        double_angle <= double_positive ? double_angle + Z_BITS'(double_arctangent) : double_angle - Z_BITS'(double_arctangent);
      end
    end
  end

  // ---------------------------------------------------------------
  // engine 3: recode theta into micro-rotation directions
  logic                     theta_busy;
  logic [3:0]               theta_step;
  logic signed [Z_BITS-1:0] theta_z;
  logic [Z_BITS-1:0]        theta_twice_arctangent;
  logic [THETA_STEPS-1:0]   theta_directions;
  logic [PHASE_STEPS:0]     theta_phase_bits;
  logic [3:0]               theta_tag;
  logic                     theta_positive;

  assign double_handoff = double_done && !theta_busy;
  assign theta_positive = ~theta_z[Z_BITS-1];

  always_ff @(posedge clk) begin
    if (reset) begin
      theta_busy <= 1'b0;
      theta_step <= 4'd0;
      done <= 1'b0;
    end else if (double_handoff) begin
      theta_busy <= 1'b1;
      theta_step <= 4'd0;
      done <= 1'b0;
    end else if (theta_busy) begin
      theta_step <= theta_step + 4'd1;
      if (theta_step == 4'(THETA_STEPS - 1)) begin
        theta_busy <= 1'b0;
        done <= 1'b1;
      end
    end else begin
      done <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (double_handoff) begin
      theta_z <= double_negative_theta ? -double_angle : double_angle;
      theta_twice_arctangent <= {arctangent(4'd0), 1'b0};
      theta_phase_bits <= double_phase_bits;
      theta_tag <= double_tag;
    end else if (theta_busy) begin
      theta_directions[theta_step] <= theta_positive;
      theta_z <= theta_positive ? theta_z - theta_twice_arctangent : theta_z + theta_twice_arctangent;
      theta_twice_arctangent <= {arctangent(theta_step + 4'd1), 1'b0};
    end
  end

  assign done_tag = theta_tag;
  assign done_bits = {theta_directions, theta_phase_bits};

endmodule
