// Deblocking filter of one sample line across one edge, in two pipeline stages.
module ilf_dbk_filter
  import ilf_pkg::*;
(
  input  logic             clk,
  input  logic             rst_n_local,
  input  logic             scan_en,
  input  logic             enable,        // pipeline advance
  input  logic             in_valid,
  input  logic             in_active,     // edge filtered on this line
  input  logic             in_chroma,
  input  logic [8:0]       in_alpha,
  input  logic [6:0]       in_beta,
  input  sample_t [2:0]    in_p,          // [0] next to the edge
  input  sample_t [2:0]    in_q,
  output logic             out_valid,
  output sample_t [2:0]    out_p,
  output sample_t [2:0]    out_q
);

  localparam int SUM_BITS = 15;

  typedef logic [SUM_BITS-1:0] sum_t;

  // STAGE 1 INPUTS
  sum_t p0, p1, p2, q0, q1, q2;

  assign p0 = SUM_BITS'(in_p[0]);
  assign p1 = SUM_BITS'(in_p[1]);
  assign p2 = SUM_BITS'(in_p[2]);
  assign q0 = SUM_BITS'(in_q[0]);
  assign q1 = SUM_BITS'(in_q[1]);
  assign q2 = SUM_BITS'(in_q[2]);

  // Absolute differences are compared as two signed three-input sums each,
  // so that the compare fits in the cycle without a separate subtractor.
  function automatic logic below(input sample_t a, input sample_t b, input logic [8:0] limit);
    logic signed [12:0] forward;
    logic signed [12:0] backward;
    forward = 13'(a) - 13'(b) - 13'(limit);
    backward = 13'(b) - 13'(a) - 13'(limit);
    return forward < 0 && backward < 0;
  endfunction

  logic d_below_alpha;
  logic d_above_one;
  logic left_near;                        // |p0 - p1| < beta
  logic left_far;                         // |p0 - p2| < beta
  logic right_near;
  logic right_far;
  logic across;                           // |p1 - q1| < beta
  logic left_flat;
  logic right_flat;

  assign d_below_alpha = below(in_p[0], in_q[0], in_alpha);
  assign d_above_one = !below(in_p[0], in_q[0], 9'd2);
  assign left_near = below(in_p[0], in_p[1], {2'b0, in_beta});
  assign left_far = below(in_p[0], in_p[2], {2'b0, in_beta});
  assign right_near = below(in_q[0], in_q[1], {2'b0, in_beta});
  assign right_far = below(in_q[0], in_q[2], {2'b0, in_beta});
  assign across = below(in_p[1], in_q[1], {2'b0, in_beta});
  assign left_flat = in_p[0] == in_p[1];
  assign right_flat = in_q[0] == in_q[1];

  // Candidate results of every strength
  sample_t strong_p0, strong_p1, strong_p2, strong_q0, strong_q1, strong_q2;
  sample_t medium_p0, medium_p1, medium_q0, medium_q1;
  sample_t weak_p0, weak_q0;
  sample_t light_p0, light_q0;

  assign strong_p0 = SAMPLE_BITS'((sum_t'(9) * p0 + sum_t'(9) * p2 + sum_t'(8) * q0 + sum_t'(6) * q2 + sum_t'(16)) >> 5);
  assign strong_p1 = SAMPLE_BITS'((sum_t'(7) * p0 + sum_t'(6) * p2 + sum_t'(3) * q0 + sum_t'(8)) >> 4);
  assign strong_p2 = SAMPLE_BITS'((sum_t'(4) * p0 + sum_t'(3) * p2 + q0 + sum_t'(4)) >> 3);
  assign strong_q0 = SAMPLE_BITS'((sum_t'(9) * q0 + sum_t'(9) * q2 + sum_t'(8) * p0 + sum_t'(6) * p2 + sum_t'(16)) >> 5);
  assign strong_q1 = SAMPLE_BITS'((sum_t'(7) * q0 + sum_t'(6) * q2 + sum_t'(3) * p0 + sum_t'(8)) >> 4);
  assign strong_q2 = SAMPLE_BITS'((sum_t'(4) * q0 + sum_t'(3) * q2 + p0 + sum_t'(4)) >> 3);

  assign medium_p0 = SAMPLE_BITS'((p2 + sum_t'(4) * p1 + sum_t'(6) * p0 + sum_t'(4) * q0 + q1 + sum_t'(8)) >> 4);
  assign medium_p1 = SAMPLE_BITS'((sum_t'(3) * p2 + sum_t'(8) * p1 + sum_t'(4) * p0 + q0 + sum_t'(8)) >> 4);
  assign medium_q0 = SAMPLE_BITS'((q2 + sum_t'(4) * q1 + sum_t'(6) * q0 + sum_t'(4) * p0 + p1 + sum_t'(8)) >> 4);
  assign medium_q1 = SAMPLE_BITS'((sum_t'(3) * q2 + sum_t'(8) * q1 + sum_t'(4) * q0 + p0 + sum_t'(8)) >> 4);

  assign weak_p0 = SAMPLE_BITS'((sum_t'(3) * p1 + sum_t'(10) * p0 + sum_t'(3) * q0 + sum_t'(8)) >> 4);
  assign weak_q0 = SAMPLE_BITS'((sum_t'(3) * q1 + sum_t'(10) * q0 + sum_t'(3) * p0 + sum_t'(8)) >> 4);

  assign light_p0 = SAMPLE_BITS'((sum_t'(3) * p0 + q0 + sum_t'(2)) >> 2);
  assign light_q0 = SAMPLE_BITS'((sum_t'(3) * q0 + p0 + sum_t'(2)) >> 2);

  // STAGE 1 REGISTERS
  logic            s1_valid;
  logic            s1_active;
  logic            s1_chroma;
  logic            s1_left_near;
  logic            s1_left_far;
  logic            s1_right_near;
  logic            s1_right_far;
  logic            s1_across;
  logic            s1_same;
  sample_t [2:0]   s1_p;
  sample_t [2:0]   s1_q;
  sample_t [2:0]   s1_strong_p;
  sample_t [2:0]   s1_strong_q;
  sample_t [1:0]   s1_medium_p;
  sample_t [1:0]   s1_medium_q;
  sample_t         s1_weak_p0;
  sample_t         s1_weak_q0;
  sample_t         s1_light_p0;
  sample_t         s1_light_q0;
  logic            s1_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      s1_valid <= 1'b0;
    else if (enable)
      s1_valid <= in_valid;
  end

  ilf_clock_gate u_gate_s1 (
    .clk         (clk),
    .enable      ((enable && in_valid) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (s1_clk)
  );

  always_ff @(posedge s1_clk) begin
    s1_active <= in_active && d_below_alpha && d_above_one;
    s1_chroma <= in_chroma;
    s1_left_near <= left_near;
    s1_left_far <= left_far;
    s1_right_near <= right_near;
    s1_right_far <= right_far;
    s1_across <= across;
    s1_same <= left_flat && right_flat;
    s1_p <= in_p;
    s1_q <= in_q;
    s1_strong_p <= {strong_p2, strong_p1, strong_p0};
    s1_strong_q <= {strong_q2, strong_q1, strong_q0};
    s1_medium_p <= {medium_p1, medium_p0};
    s1_medium_q <= {medium_q1, medium_q0};
    s1_weak_p0 <= weak_p0;
    s1_weak_q0 <= weak_q0;
    s1_light_p0 <= light_p0;
    s1_light_q0 <= light_q0;
  end

  // STRENGTH DECISION
  logic [1:0] left_score;
  logic [1:0] right_score;
  logic [2:0] flatness;
  logic [2:0] luma_strength;
  logic [2:0] strength;

  assign left_score = {s1_left_near, s1_left_far};
  assign right_score = {s1_right_near, s1_right_far};
  assign flatness = 3'(left_score) + 3'(right_score);

  always_comb begin
    case (flatness)
      3'd6: luma_strength = s1_same ? 3'd4 : 3'd3;
      3'd5: luma_strength = s1_same ? 3'd3 : 3'd2;
      3'd4: luma_strength = left_score == 2'd2 ? 3'd2 : 3'd1;
      3'd3: luma_strength = s1_across ? 3'd1 : 3'd0;
      default: luma_strength = 3'd0;
    endcase

    if (!s1_active)
      strength = 3'd0;
    else if (s1_chroma)
      strength = luma_strength == 3'd0 ? 3'd0 : luma_strength - 3'd1;
    else
      strength = luma_strength;
  end

  // RESULT SELECT
  sample_t [2:0] result_p;
  sample_t [2:0] result_q;

  always_comb begin
    result_p = s1_p;
    result_q = s1_q;
    case (strength)
      3'd4: begin
        result_p = s1_strong_p;
        result_q = s1_strong_q;
      end
      3'd3: begin
        result_p[1:0] = s1_medium_p;
        result_q[1:0] = s1_medium_q;
      end
      3'd2: begin
        result_p[0] = s1_weak_p0;
        result_q[0] = s1_weak_q0;
      end
      3'd1: begin
        result_p[0] = s1_light_p0;
        result_q[0] = s1_light_q0;
      end
      default: ;
    endcase
  end

  // STAGE 2 REGISTERS
  logic s2_clk;

  always_ff @(posedge clk) begin
    if (!rst_n_local)
      out_valid <= 1'b0;
    else if (enable)
      out_valid <= s1_valid;
  end

  ilf_clock_gate u_gate_s2 (
    .clk         (clk),
    .enable      ((enable && s1_valid) || !rst_n_local),
    .test_enable (scan_en),
    .gated_clk   (s2_clk)
  );

  always_ff @(posedge s2_clk) begin
    out_p <= result_p;
    out_q <= result_q;
  end

endmodule
