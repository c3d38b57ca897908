// =============================================================================
// rwv_syndrome_engine.sv  -  Ten Horner syndromes for one or two tracks
// =============================================================================

module rwv_syndrome_engine
  import rwv_pkg::*;
  import rwv_gf_pkg::*;
#(
  parameter bit SHARED = 0
) (
  input  logic                clk,
  input  logic                rst_n,

  output logic [1:0]          turn,

  input  logic [1:0]          byte_valid,
  input  logic [1:0][7:0]     byte_data,
  input  logic [1:0]          byte_cw,
  input  logic [1:0]          byte_first,

  output syndrome_t [1:0]     syn0,
  output syndrome_t [1:0]     syn1
);

  localparam int ACTIVE_LANES = SHARED ? 2 : 1;

  // ---------------------------------------------------------------------------
  // Lane turn
  // ---------------------------------------------------------------------------

  // A track pops in its turn and its byte reaches the engine one cycle later,
  // so turn names the lane that will be served in the next cycle.
  logic serve;

  if (SHARED) begin : g_shared
    logic serve_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        serve_q <= 1'b0;
      end else begin
        serve_q <= ~serve_q;
      end
    end

    assign serve = serve_q;
    assign turn  = {~serve_q, serve_q};
  end else begin : g_single
    assign serve = 1'b0;
    assign turn  = 2'b01;
  end

  // ---------------------------------------------------------------------------
  // Horner update
  // ---------------------------------------------------------------------------

  // Codewords alternate byte by byte, so the two states of a lane rotate
  // through next_q and other_q instead of being selected by byte_cw. Bytes 0
  // and 1 restart both states, and after byte 479 next_q holds codeword 0.
  logic       in_valid;
  logic [7:0] in_data;
  logic       in_first;

  assign in_valid = byte_valid[serve];
  assign in_data  = byte_data[serve];
  assign in_first = byte_first[serve];

  syndrome_t [ACTIVE_LANES-1:0] next_q;
  syndrome_t [ACTIVE_LANES-1:0] other_q;
  syndrome_t                    current;
  syndrome_t                    updated;

  assign current = next_q[ACTIVE_LANES == 2 ? serve : 1'b0];

  for (genvar j = 0; j < CHECK_BYTES; j++) begin : g_root
    assign updated[j] = (in_first ? 8'd0 : gf_scale(current[j], gf_exp(j))) ^ in_data;
  end

  for (genvar lane = 0; lane < ACTIVE_LANES; lane++) begin : g_lane
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        next_q[lane]  <= '0;
        other_q[lane] <= '0;
      end else if (in_valid && serve == 1'(lane)) begin
        next_q[lane]  <= other_q[lane];
        other_q[lane] <= updated;
      end
    end

    assign syn0[lane] = next_q[lane];
    assign syn1[lane] = other_q[lane];
  end

  if (!SHARED) begin : g_idle_lane
    assign syn0[1] = '0;
    assign syn1[1] = '0;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  // Only the lane being served may present a byte
  assert property (@(posedge clk) disable iff (!rst_n) !byte_valid[~serve]);

  // The rotation holds only while codewords alternate from byte 0 on
  logic [ACTIVE_LANES-1:0] expected_cw_q;

  for (genvar lane = 0; lane < ACTIVE_LANES; lane++) begin : g_expected
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        expected_cw_q[lane] <= 1'b0;
      end else if (in_valid && serve == 1'(lane)) begin
        expected_cw_q[lane] <= !byte_cw[lane];
      end
    end
  end

  assert property (@(posedge clk) disable iff (!rst_n)
                   !in_valid || (in_first && !byte_cw[serve])
                   || byte_cw[serve] == expected_cw_q[ACTIVE_LANES == 2 ? serve : 1'b0]);

endmodule
