// =============================================================================
// rwv_word_feeder.sv  -  reference word prefetch for one track
// =============================================================================

module rwv_word_feeder
  import rwv_pkg::PAIR_WORDS;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        stop,
  input  logic [1:0]  rd_slot,
  input  logic        rd_slot_valid,

  output logic        read_request,
  output logic [7:0]  read_address,
  input  logic        read_grant,
  input  logic [63:0] read_data,

  input  logic        word_next,
  output logic [63:0] ref_word,
  output logic        ref_word_valid
);

  localparam logic [5:0] LAST_WORD = 6'(PAIR_WORDS - 1);

  // ---------------------------------------------------------------------------
  // Capture and word registers
  // ---------------------------------------------------------------------------

  logic        returning;
  logic [63:0] capture_data;
  logic        capture_valid;
  logic        capture_take;
  logic        capture_free;

  assign capture_take = capture_valid && (!ref_word_valid || word_next);
  assign capture_free = !capture_valid || capture_take;

  // The memory output is registered here with nothing in front of it,
  // because its access time uses most of the cycle.
  always_ff @(posedge clk) begin
    if (returning) begin
      capture_data <= read_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      returning     <= 1'b0;
      capture_valid <= 1'b0;
    end else if (stop) begin
      returning     <= 1'b0;
      capture_valid <= 1'b0;
    end else begin
      returning <= read_grant;
      if (returning) begin
        capture_valid <= 1'b1;
      end else if (capture_take) begin
        capture_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (capture_take) begin
      ref_word <= capture_data;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ref_word_valid <= 1'b0;
    end else if (stop) begin
      ref_word_valid <= 1'b0;
    end else if (capture_take) begin
      ref_word_valid <= 1'b1;
    end else if (word_next) begin
      ref_word_valid <= 1'b0;
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch pointer
  // ---------------------------------------------------------------------------

  // A new slot is taken from rd_slot only after the last word of the previous
  // one has been requested. By then the track has begun that pair, so rd_slot
  // already names the next slot.
  logic       fetch_active;
  logic [1:0] fetch_slot;
  logic [5:0] fetch_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_active <= 1'b0;
      fetch_slot   <= '0;
      fetch_word   <= '0;
    end else if (stop) begin
      fetch_active <= 1'b0;
    end else if (!fetch_active) begin
      if (rd_slot_valid) begin
        fetch_active <= 1'b1;
        fetch_slot   <= rd_slot;
        fetch_word   <= '0;
      end
    end else if (read_grant) begin
      if (fetch_word == LAST_WORD) begin
        fetch_active <= 1'b0;
      end
      fetch_word <= fetch_word + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Read request
  // ---------------------------------------------------------------------------

  // One read is outstanding at a time and is requested only when the capture
  // register will be free for its data.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_request <= 1'b0;
    end else if (stop) begin
      read_request <= 1'b0;
    end else if (read_request) begin
      read_request <= !read_grant;
    end else begin
      read_request <= fetch_active && !returning && capture_free;
    end
  end

  assign read_address = {fetch_slot, fetch_word};

endmodule
