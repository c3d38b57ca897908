// =============================================================================
// rwv_grader.sv  -  Pair grade against the symbol and burst limits
// =============================================================================

module rwv_grader
  import rwv_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,

  input  logic [7:0] sym_limit,
  input  logic [8:0] burst_limit,
  input  logic [7:0] warn_limit,

  input  logic       result_valid,
  input  logic       result_cw,
  input  logic [3:0] result_track,
  input  logic [1:0] result_slot,
  input  logic       result_agree,
  input  logic [7:0] result_count,
  input  logic [8:0] result_burst,

  output logic       grade_valid,
  output logic [3:0] grade_track,
  output logic [1:0] grade_slot,
  output logic [2:0] grade_cause,
  output logic       grade_warn
);

  // ---------------------------------------------------------------------------
  // Codeword 0
  // ---------------------------------------------------------------------------

  logic [7:0] count0_q;
  logic       agree0_q;
  logic [3:0] track_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count0_q <= '0;
      agree0_q <= 1'b0;
      track_q  <= '0;
    end else if (result_valid && !result_cw) begin
      count0_q <= result_count;
      agree0_q <= result_agree;
      track_q  <= result_track;
    end
  end

  // ---------------------------------------------------------------------------
  // Pair grade with codeword 1
  // ---------------------------------------------------------------------------

  // Every limit compare is made in the grade cycle, so that a grade always
  // uses the limits held in its own cycle.
  assign grade_valid = result_valid && result_cw;
  assign grade_track = result_track;
  assign grade_slot  = result_slot;

  assign grade_cause[CAUSE_SYMBOLS]  = count0_q > sym_limit || result_count > sym_limit;
  assign grade_cause[CAUSE_BURST]    = result_burst > burst_limit;
  assign grade_cause[CAUSE_DISAGREE] = !agree0_q || !result_agree;

  // Margin: the larger count above the warning limit, the pair still passing
  // on symbol errors
  logic over_warn;

  assign over_warn  = count0_q > warn_limit || result_count > warn_limit;
  assign grade_warn = over_warn && !grade_cause[CAUSE_SYMBOLS];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Codeword 1 comes in the cycle after codeword 0 of the same track
  logic cw0_seen_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cw0_seen_q <= 1'b0;
    end else begin
      cw0_seen_q <= result_valid && !result_cw;
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !grade_valid || (cw0_seen_q && track_q == result_track));
  assert property (@(posedge clk) disable iff (!rst_n)
                   !cw0_seen_q || grade_valid);

endmodule
