// =============================================================================
// rwv_locator_arbiter.sv  -  Round-robin pair arbiter of one die
// =============================================================================

module rwv_locator_arbiter
  import rwv_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,

  input  logic [LANES-1:0]        req_valid,
  input  logic [LANES-1:0][1:0]   req_slot,
  input  syndrome_t [LANES-1:0]   req_syn0,
  input  syndrome_t [LANES-1:0]   req_syn1,
  input  cmp_result_t [LANES-1:0] req_cmp,
  output logic [LANES-1:0]        req_grant,

  output logic                    out_valid,
  output logic                    out_cw,
  output logic [2:0]              out_lane,
  output logic [1:0]              out_slot,
  output syndrome_t               out_syn,
  output logic [7:0]              out_count,
  output logic [7:0]              out_first,
  output logic [7:0]              out_second,
  output logic [8:0]              out_burst,
  input  logic                    out_take
);

  // ---------------------------------------------------------------------------
  // Next entry
  // ---------------------------------------------------------------------------

  logic       valid_q;
  logic       cw_q;
  logic [2:0] lane_q;
  logic [2:0] pointer_q;

  logic       load;
  logic       follow;
  logic       found;
  logic [2:0] picked;

  assign load   = !valid_q || out_take;
  assign follow = valid_q && !cw_q;

  // Round robin, starting after the lane picked last
  always_comb begin
    found  = 1'b0;
    picked = pointer_q;
    for (int offset = 1; offset <= LANES; offset++) begin
      if (!found && req_valid[3'(pointer_q + 3'(offset))]) begin
        found  = 1'b1;
        picked = 3'(pointer_q + 3'(offset));
      end
    end
  end

  // Codeword 1 of a pair always follows its codeword 0, and its load is the
  // grant, so the track is free to start its next pair from the next cycle.
  logic       next_valid;
  logic       next_cw;
  logic [2:0] next_lane;

  assign next_valid = follow || found;
  assign next_cw    = follow;
  assign next_lane  = follow ? lane_q : picked;

  always_comb begin
    req_grant = '0;
    if (load && follow) begin
      req_grant[lane_q] = 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Entry select
  // ---------------------------------------------------------------------------

  logic [1:0] next_slot;
  syndrome_t  next_syn;
  logic [7:0] next_count;
  logic [7:0] next_first;
  logic [7:0] next_second;
  logic [8:0] next_burst;

  always_comb begin
    next_slot   = '0;
    next_syn    = '0;
    next_count  = '0;
    next_first  = '0;
    next_second = '0;
    next_burst  = '0;
    for (int lane = 0; lane < LANES; lane++) begin
      if (next_lane == 3'(lane)) begin
        next_slot   |= req_slot[lane];
        next_syn    |= next_cw ? req_syn1[lane] : req_syn0[lane];
        next_count  |= next_cw ? req_cmp[lane].count1 : req_cmp[lane].count0;
        next_first  |= next_cw ? req_cmp[lane].pos10 : req_cmp[lane].pos00;
        next_second |= next_cw ? req_cmp[lane].pos11 : req_cmp[lane].pos01;
        next_burst  |= req_cmp[lane].burst;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Half register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      valid_q    <= 1'b0;
      cw_q       <= 1'b0;
      lane_q     <= '0;
      pointer_q  <= 3'(LANES - 1);
      out_slot   <= '0;
      out_syn    <= '0;
      out_count  <= '0;
      out_first  <= '0;
      out_second <= '0;
      out_burst  <= '0;
    end else if (load) begin
      valid_q    <= next_valid;
      cw_q       <= next_cw;
      lane_q     <= next_lane;
      out_slot   <= next_slot;
      out_syn    <= next_syn;
      out_count  <= next_count;
      out_first  <= next_first;
      out_second <= next_second;
      out_burst  <= next_burst;
      if (!follow && found) begin
        pointer_q <= picked;
      end
    end
  end

  assign out_valid = valid_q;
  assign out_cw    = cw_q;
  assign out_lane  = lane_q;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // The lane of a held codeword 0 keeps its request until codeword 1 is loaded
  assert property (@(posedge clk) disable iff (!rst_n) !follow || req_valid[lane_q]);

endmodule
