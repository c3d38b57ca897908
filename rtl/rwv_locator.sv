// =============================================================================
// rwv_locator.sv  -  Closed-form two-error locator and compare agreement
// =============================================================================

module rwv_locator
  import rwv_pkg::*;
  import rwv_gf_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  input  logic [1:0]          half_valid,
  input  logic [1:0]          half_cw,
  input  logic [1:0][2:0]     half_lane,
  input  logic [1:0][1:0]     half_slot,
  input  syndrome_t [1:0]     half_syn,
  input  logic [1:0][7:0]     half_count,
  input  logic [1:0][7:0]     half_first,
  input  logic [1:0][7:0]     half_second,
  input  logic [1:0][8:0]     half_burst,
  output logic [1:0]          half_take,

  output logic                result_valid,
  output logic                result_cw,
  output logic [3:0]          result_track,
  output logic [1:0]          result_slot,
  output logic [1:0]          result_outcome,
  output logic [7:0]          result_position0,
  output logic [7:0]          result_position1,
  output logic                result_agree,
  output logic [7:0]          result_count,
  output logic [8:0]          result_burst
);

  localparam logic [1:0] OUTCOME_NONE  = 2'd0;
  localparam logic [1:0] OUTCOME_ONE   = 2'd1;
  localparam logic [1:0] OUTCOME_TWO   = 2'd2;
  localparam logic [1:0] OUTCOME_FAIL  = 2'd3;

  localparam logic [7:0] LAST_POSITION = 8'(CW_BYTES - 1);

  // Fields that travel with a codeword through every stage
  typedef struct packed {
    logic       valid;
    logic       cw;
    logic [3:0] track;
    logic [1:0] slot;
    logic [7:0] count;
    logic [7:0] first;
    logic [7:0] second;
    logic [8:0] burst;
  } tag_t;

  // Syndrome form, needed up to the outcome in L4
  typedef struct packed {
    logic two;
    logic p_zero;
    logic zero;
  } form_t;

  // ===========================================================================
  // Centre register
  // ===========================================================================

  // A pair is taken whole: codeword 1 is taken in the cycle after codeword 0,
  // from the same half. Between pairs the half not served last goes first.
  logic mid_pair_q;
  logic half_q;
  logic chosen;
  logic taking;

  always_comb begin
    half_take = '0;
    chosen    = half_q;
    if (mid_pair_q) begin
      half_take[half_q] = 1'b1;
    end else if (half_valid[~half_q]) begin
      chosen             = ~half_q;
      half_take[~half_q] = 1'b1;
    end else if (half_valid[half_q]) begin
      half_take[half_q] = 1'b1;
    end
  end

  assign taking = |half_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mid_pair_q <= 1'b0;
      half_q     <= 1'b1;
    end else begin
      mid_pair_q <= taking && !mid_pair_q;
      half_q     <= chosen;
    end
  end

  // First products
  syndrome_t  in_syn;
  logic [7:0] in_d;
  logic [7:0] in_p;
  logic [7:0] in_q;

  assign in_syn = half_syn[chosen];
  assign in_d   = gf_mul(in_syn[0], in_syn[2]) ^ gf_square(in_syn[1]);
  assign in_p   = gf_mul(in_syn[0], in_syn[3]) ^ gf_mul(in_syn[1], in_syn[2]);
  assign in_q   = gf_mul(in_syn[1], in_syn[3]) ^ gf_square(in_syn[2]);

  tag_t       in_tag;
  form_t      in_form;

  assign in_tag.valid  = taking;
  assign in_tag.cw     = half_cw[chosen];
  assign in_tag.track  = {chosen, half_lane[chosen]};
  assign in_tag.slot   = half_slot[chosen];
  assign in_tag.count  = half_count[chosen];
  assign in_tag.first  = half_first[chosen];
  assign in_tag.second = half_second[chosen];
  assign in_tag.burst  = half_burst[chosen];

  assign in_form.two    = in_d != 8'd0;
  assign in_form.p_zero = in_p == 8'd0;
  assign in_form.zero   = in_syn == '0;

  tag_t            centre_tag_q;
  form_t           centre_form_q;
  syndrome_t       centre_syn_q;
  logic [7:0]      centre_d_q;
  logic [7:0]      centre_p_q;
  logic [7:0]      centre_q_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      centre_tag_q  <= '0;
      centre_form_q <= '0;
      centre_syn_q  <= '0;
      centre_d_q    <= '0;
      centre_p_q    <= '0;
      centre_q_q    <= '0;
    end else begin
      centre_tag_q  <= in_tag;
      centre_form_q <= in_form;
      centre_syn_q  <= in_syn;
      centre_d_q    <= in_d;
      centre_p_q    <= in_p;
      centre_q_q    <= in_q;
    end
  end

  // ===========================================================================
  // L1: inverses
  // ===========================================================================

  // With D = 0 the single-error form divides S1 by S0, otherwise P and Q are
  // divided by D. A zero divisor gives a zero locator, whose log of 255 is
  // never a valid position, so S0, P and Q need no test for zero of their own.
  logic [7:0] l1_divisor;
  logic [7:0] l1_numerator;

  assign l1_divisor   = centre_form_q.two ? centre_d_q : centre_syn_q[0];
  assign l1_numerator = centre_form_q.two ? centre_p_q : centre_syn_q[1];

  tag_t            l1_tag_q;
  form_t           l1_form_q;
  logic [9:2][7:0] l1_syn_q;
  logic [7:0]      l1_numerator_q;
  logic [7:0]      l1_q_q;
  logic [7:0]      l1_divisor_inverse_q;
  logic [7:0]      l1_p_inverse_q;
  logic [7:0]      l1_qd_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l1_tag_q             <= '0;
      l1_form_q            <= '0;
      l1_syn_q             <= '0;
      l1_numerator_q       <= '0;
      l1_q_q               <= '0;
      l1_divisor_inverse_q <= '0;
      l1_p_inverse_q       <= '0;
      l1_qd_q              <= '0;
    end else begin
      l1_tag_q             <= centre_tag_q;
      l1_form_q            <= centre_form_q;
      l1_syn_q             <= centre_syn_q[9:2];
      l1_numerator_q       <= l1_numerator;
      l1_q_q               <= centre_q_q;
      l1_divisor_inverse_q <= gf_inverse(l1_divisor);
      l1_p_inverse_q       <= gf_inverse(centre_p_q);
      l1_qd_q              <= gf_mul(centre_q_q, centre_d_q);
    end
  end

  // ===========================================================================
  // L2: sigma and the quadratic
  // ===========================================================================

  // sigma1 = P/D and sigma2 = Q/D, or X = S1/S0 with sigma2 = 0. The roots are
  // sigma1*y and sigma1*(y + 1) with y^2 + y = sigma2/sigma1^2 = QD/P^2.
  logic [7:0] l2_quadratic;

  assign l2_quadratic = gf_mul(l1_qd_q, gf_square(l1_p_inverse_q));

  tag_t            l2_tag_q;
  form_t           l2_form_q;
  logic [9:2][7:0] l2_syn_q;
  logic [7:0]      l2_sigma1_q;
  logic [7:0]      l2_sigma2_q;
  logic [7:0]      l2_root_q;
  logic            l2_solvable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l2_tag_q      <= '0;
      l2_form_q     <= '0;
      l2_syn_q      <= '0;
      l2_sigma1_q   <= '0;
      l2_sigma2_q   <= '0;
      l2_root_q     <= '0;
      l2_solvable_q <= 1'b0;
    end else begin
      l2_tag_q      <= l1_tag_q;
      l2_form_q     <= l1_form_q;
      l2_syn_q      <= l1_syn_q;
      l2_sigma1_q   <= gf_mul(l1_numerator_q, l1_divisor_inverse_q);
      l2_sigma2_q   <= l1_form_q.two ? gf_mul(l1_q_q, l1_divisor_inverse_q) : 8'd0;
      l2_root_q     <= gf_solve_quadratic(l2_quadratic);
      l2_solvable_q <= !gf_trace(l2_quadratic);
    end
  end

  // ===========================================================================
  // L3: roots and the syndrome check
  // ===========================================================================

  // S(j+2) = sigma1*S(j+1) + sigma2*S(j) holds for j = 0 and 1 by construction
  // (or through D = 0 and P = 0 for one error), so j = 2 to 7 are checked.
  logic [7:2] l3_residue_zero;
  logic [7:0] l3_root;

  for (genvar j = 2; j <= 7; j++) begin : g_check
    assign l3_residue_zero[j] = (l2_syn_q[j+2] ^ gf_mul(l2_sigma1_q, l2_syn_q[j+1])
                                 ^ gf_mul(l2_sigma2_q, l2_syn_q[j])) == 8'd0;
  end

  assign l3_root = gf_mul(l2_sigma1_q, l2_root_q);

  tag_t       l3_tag_q;
  form_t      l3_form_q;
  logic [7:0] l3_locator_a_q;
  logic [7:0] l3_locator_b_q;
  logic       l3_fit_q;
  logic       l3_solvable_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l3_tag_q       <= '0;
      l3_form_q      <= '0;
      l3_locator_a_q <= '0;
      l3_locator_b_q <= '0;
      l3_fit_q       <= 1'b0;
      l3_solvable_q  <= 1'b0;
    end else begin
      l3_tag_q       <= l2_tag_q;
      l3_form_q      <= l2_form_q;
      l3_locator_a_q <= l2_form_q.two ? l3_root : l2_sigma1_q;
      l3_locator_b_q <= l3_root ^ l2_sigma1_q;
      l3_fit_q       <= &l3_residue_zero;
      l3_solvable_q  <= l2_solvable_q;
    end
  end

  // ===========================================================================
  // L4: logs and outcome
  // ===========================================================================

  logic [7:0] l4_log_a;
  logic [7:0] l4_log_b;
  logic       l4_inside_a;
  logic       l4_inside_b;
  logic [1:0] l4_outcome;

  assign l4_log_a    = gf_log(l3_locator_a_q);
  assign l4_log_b    = gf_log(l3_locator_b_q);
  assign l4_inside_a = l4_log_a <= LAST_POSITION;
  assign l4_inside_b = l4_log_b <= LAST_POSITION;

  always_comb begin
    if (l3_form_q.zero) begin
      l4_outcome = OUTCOME_NONE;
    end else if (!l3_form_q.two && l3_form_q.p_zero && l3_fit_q && l4_inside_a) begin
      l4_outcome = OUTCOME_ONE;
    end else if (l3_form_q.two && l3_fit_q && l3_solvable_q && l4_inside_a && l4_inside_b) begin
      l4_outcome = OUTCOME_TWO;
    end else begin
      l4_outcome = OUTCOME_FAIL;
    end
  end

  tag_t       l4_tag_q;
  logic [1:0] l4_outcome_q;
  logic [7:0] l4_log_a_q;
  logic [7:0] l4_log_b_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      l4_tag_q     <= '0;
      l4_outcome_q <= OUTCOME_NONE;
      l4_log_a_q   <= '0;
      l4_log_b_q   <= '0;
    end else begin
      l4_tag_q     <= l3_tag_q;
      l4_outcome_q <= l4_outcome;
      l4_log_a_q   <= l4_log_a;
      l4_log_b_q   <= l4_log_b;
    end
  end

  // ===========================================================================
  // L5: positions and agreement
  // ===========================================================================

  logic [7:0] l5_position_a;
  logic [7:0] l5_position_b;
  logic [7:0] l5_position0;
  logic [7:0] l5_position1;
  logic       l5_one_match;
  logic       l5_two_match;
  logic       l5_agree;

  assign l5_position_a = LAST_POSITION - l4_log_a_q;
  assign l5_position_b = LAST_POSITION - l4_log_b_q;

  assign l5_one_match = l5_position_a == l4_tag_q.first;
  assign l5_two_match = (l5_position_a == l4_tag_q.first && l5_position_b == l4_tag_q.second)
                     || (l5_position_a == l4_tag_q.second && l5_position_b == l4_tag_q.first);

  // Higher log is the lower position
  always_comb begin
    l5_position0 = 8'd0;
    l5_position1 = 8'd0;
    if (l4_outcome_q == OUTCOME_ONE) begin
      l5_position0 = l5_position_a;
    end else if (l4_outcome_q == OUTCOME_TWO) begin
      if (l4_log_a_q > l4_log_b_q) begin
        l5_position0 = l5_position_a;
        l5_position1 = l5_position_b;
      end else begin
        l5_position0 = l5_position_b;
        l5_position1 = l5_position_a;
      end
    end
  end

  always_comb begin
    case (l4_tag_q.count)
      8'd0:    l5_agree = l4_outcome_q == OUTCOME_NONE;
      8'd1:    l5_agree = l4_outcome_q == OUTCOME_ONE && l5_one_match;
      8'd2:    l5_agree = l4_outcome_q == OUTCOME_TWO && l5_two_match;
      default: l5_agree = l4_outcome_q == OUTCOME_FAIL;
    endcase
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      result_valid     <= 1'b0;
      result_cw        <= 1'b0;
      result_track     <= '0;
      result_slot      <= '0;
      result_outcome   <= OUTCOME_NONE;
      result_position0 <= '0;
      result_position1 <= '0;
      result_agree     <= 1'b0;
      result_count     <= '0;
      result_burst     <= '0;
    end else begin
      result_valid     <= l4_tag_q.valid;
      result_cw        <= l4_tag_q.cw;
      result_track     <= l4_tag_q.track;
      result_slot      <= l4_tag_q.slot;
      result_outcome   <= l4_outcome_q;
      result_position0 <= l5_position0;
      result_position1 <= l5_position1;
      result_agree     <= l5_agree;
      result_count     <= l4_tag_q.count;
      result_burst     <= l4_tag_q.burst;
    end
  end

  // ===========================================================================
  // Checks
  // ===========================================================================

  assert property (@(posedge clk) disable iff (!rst_n)
                   !mid_pair_q || (half_valid[half_q] && half_cw[half_q]));
  assert property (@(posedge clk) disable iff (!rst_n)
                   mid_pair_q || !half_valid[0] || !half_cw[0]);
  assert property (@(posedge clk) disable iff (!rst_n)
                   mid_pair_q || !half_valid[1] || !half_cw[1]);

endmodule
