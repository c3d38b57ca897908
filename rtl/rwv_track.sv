// =============================================================================
// rwv_track.sv  -  Read-back pop control and locator request of one track
// =============================================================================

module rwv_track
  import rwv_pkg::*;
#(
  parameter int TRACK = 0
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        head_valid,
  input  logic [7:0]  head_data,
  output logic        pop,

  input  logic        read_enable,
  input  logic        stop_pulse,

  input  logic        rd_slot_valid,
  input  logic [1:0]  rd_slot,
  output logic        pair_begin,
  output logic        pair_last,

  input  logic [63:0] ref_word,
  input  logic        ref_word_valid,
  output logic        word_next,

  input  logic        engine_turn,
  output logic        byte_valid,
  output logic [7:0]  byte_data,
  output logic        byte_cw,
  output logic        byte_first,
  input  syndrome_t   syn0,
  input  syndrome_t   syn1,

  output logic        req_valid,
  output logic [1:0]  req_slot,
  output syndrome_t   req_syn0,
  output syndrome_t   req_syn1,
  output cmp_result_t req_cmp,
  input  logic        req_grant
);

  localparam logic [8:0] LAST_BYTE = 9'(PAIR_BYTES - 1);

  // ---------------------------------------------------------------------------
  // Pop control
  // ---------------------------------------------------------------------------

  logic [8:0] index_q;
  logic       held_valid_q;
  logic [7:0] held_data_q;
  logic [7:0] held_reference_q;
  logic [8:0] held_index_q;
  logic       held_last;
  logic       request_q;
  logic       blocked;

  assign held_last = held_index_q == LAST_BYTE;

  // The last byte of a pair is still on its way to the engine in the cycle
  // after its pop, so pops stay blocked from then until the grant.
  assign blocked = request_q || (held_valid_q && held_last);

  assign pop = read_enable && !stop_pulse && head_valid && engine_turn && ref_word_valid
            && (index_q != 9'd0 || rd_slot_valid) && !blocked;

  assign pair_begin = pop && index_q == 9'd0;
  assign pair_last  = pop && index_q == LAST_BYTE;
  assign word_next  = pop && index_q[2:0] == 3'd7;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      index_q <= '0;
    end else if (stop_pulse) begin
      index_q <= '0;
    end else if (pop) begin
      index_q <= index_q == LAST_BYTE ? 9'd0 : index_q + 9'd1;
    end
  end

  // ---------------------------------------------------------------------------
  // Byte register
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_valid_q     <= 1'b0;
      held_data_q      <= '0;
      held_reference_q <= '0;
      held_index_q     <= '0;
    end else begin
      held_valid_q     <= pop;
      held_reference_q <= ref_word[8*index_q[2:0] +: 8];
      held_index_q     <= index_q;
      if (pop) begin
        held_data_q <= head_data;
      end
    end
  end

  // A stop drops a byte of a partly read pair, but the last byte of a pair
  // that has already left the FIFO is kept and the pair is graded.
  assign byte_valid = held_valid_q && !(stop_pulse && !held_last);
  assign byte_data  = held_data_q;
  assign byte_cw    = held_index_q[0];
  assign byte_first = held_index_q[8:1] == 8'd0;

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  rwv_compare u_compare (
    .clk            (clk),
    .rst_n          (rst_n),
    .byte_valid     (byte_valid),
    .read_byte      (held_data_q),
    .reference_byte (held_reference_q),
    .byte_index     (held_index_q),
    .result         (req_cmp)
  );

  // ---------------------------------------------------------------------------
  // Locator request
  // ---------------------------------------------------------------------------

  logic [1:0] slot_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      slot_q <= '0;
    end else if (pair_begin) begin
      slot_q <= rd_slot;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
    end else if (req_grant) begin
      request_q <= 1'b0;
    end else if (byte_valid && held_last) begin
      request_q <= 1'b1;
    end
  end

  assign req_valid = request_q;
  assign req_slot  = slot_q;
  assign req_syn0  = syn0;
  assign req_syn1  = syn1;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!rst_n) !req_grant || request_q);
  assert property (@(posedge clk) disable iff (!rst_n) !(pop && request_q));

endmodule
