// =============================================================================
// rwv_compare.sv  -  Byte compare, error counts, positions and burst
// =============================================================================

module rwv_compare
  import rwv_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        byte_valid,
  input  logic [7:0]  read_byte,
  input  logic [7:0]  reference_byte,
  input  logic [8:0]  byte_index,

  output cmp_result_t result
);

  // ---------------------------------------------------------------------------
  // Current byte
  // ---------------------------------------------------------------------------

  logic       error;
  logic       codeword;
  logic [7:0] position;
  logic       codeword_start;
  logic       pair_start;

  assign error          = read_byte != reference_byte;
  assign codeword       = byte_index[0];
  assign position       = byte_index[8:1];
  assign codeword_start = byte_index[8:1] == 8'd0;
  assign pair_start     = byte_index == 9'd0;

  // ---------------------------------------------------------------------------
  // Counts and first two positions
  // ---------------------------------------------------------------------------

  logic [1:0][7:0] count_q;
  logic [1:0][7:0] first_q;
  logic [1:0][7:0] second_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_q  <= '0;
      first_q  <= '0;
      second_q <= '0;
    end else if (byte_valid) begin
      if (codeword_start) begin
        count_q[codeword]  <= {7'd0, error};
        first_q[codeword]  <= 8'd0;
        second_q[codeword] <= 8'd0;
      end else if (error) begin
        count_q[codeword] <= count_q[codeword] + 8'd1;
        if (count_q[codeword] == 8'd0) begin
          first_q[codeword] <= position;
        end
        if (count_q[codeword] == 8'd1) begin
          second_q[codeword] <= position;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Longest run in pair byte order
  // ---------------------------------------------------------------------------

  logic [8:0] run_q;
  logic [8:0] longest_q;
  logic [8:0] run_next;

  assign run_next = run_q + 9'd1;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_q     <= '0;
      longest_q <= '0;
    end else if (byte_valid) begin
      if (pair_start) begin
        run_q     <= {8'd0, error};
        longest_q <= {8'd0, error};
      end else if (error) begin
        run_q <= run_next;
        if (run_q >= longest_q) begin
          longest_q <= run_next;
        end
      end else begin
        run_q <= 9'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Result
  // ---------------------------------------------------------------------------

  assign result.count0 = count_q[0];
  assign result.count1 = count_q[1];
  assign result.pos00  = first_q[0];
  assign result.pos01  = second_q[0];
  assign result.pos10  = first_q[1];
  assign result.pos11  = second_q[1];
  assign result.burst  = longest_q;

endmodule
