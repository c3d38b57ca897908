// =============================================================================
// rwv_ref_buffer.sv  -  formatter intake and eight reference banks
// =============================================================================

module rwv_ref_buffer
  import rwv_pkg::TRACKS;
  import rwv_pkg::BANKS;
  import rwv_pkg::PAIR_WORDS;
(
  input  logic                    clk,
  input  logic                    rst_n,

  // Formatter reference stream
  input  logic                    fmt_ref_valid,
  output logic                    fmt_ref_ready,
  input  logic [63:0]             fmt_ref_data,
  input  logic [3:0]              fmt_ref_track,
  input  logic [15:0]             fmt_ref_pair,

  // Read domains, die A in bit 0
  input  logic [1:0]              stopped,

  // Slot table intake port
  output logic [3:0]              intake_track,
  input  logic [1:0]              intake_slot,
  input  logic                    intake_open,
  input  logic                    intake_receiving,
  input  logic [15:0]             intake_pair,
  output logic                    intake_alloc,
  output logic                    intake_unread,
  output logic [15:0]             intake_new_pair,
  output logic                    intake_finish,
  output logic                    intake_abort,

  // Word feeders
  input  logic [TRACKS-1:0]       stop_track,
  input  logic [TRACKS-1:0][1:0]  rd_slot,
  input  logic [TRACKS-1:0]       rd_slot_valid,
  input  logic [TRACKS-1:0]       word_next,
  output logic [TRACKS-1:0][63:0] ref_word,
  output logic [TRACKS-1:0]       ref_word_valid
);

  localparam logic [5:0] LAST_WORD = 6'(PAIR_WORDS - 1);

  // ---------------------------------------------------------------------------
  // Input register and skid register
  // ---------------------------------------------------------------------------

  // fmt_ref_ready comes from a flop. The skid register takes the word that
  // arrives while the input register is held, so the stream runs at one word
  // per cycle. The unread flag records a stopped domain at acceptance or at
  // any time after it, before the word reaches the slot table.
  logic        port_fire;
  logic        port_unread;

  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_track;
  logic [15:0] head_pair;
  logic        head_unread;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_track;
  logic [15:0] skid_pair;
  logic        skid_unread;

  logic        head_take;
  logic        head_free;
  logic        skid_next;

  assign port_fire   = fmt_ref_valid && fmt_ref_ready;
  assign port_unread = stopped[fmt_ref_track[3]];
  assign head_free   = !head_valid || head_take;
  assign skid_next   = head_free ? 1'b0 : (skid_valid || port_fire);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_ref_ready <= 1'b0;
      head_valid    <= 1'b0;
      head_track    <= '0;
      head_pair     <= '0;
      head_unread   <= 1'b0;
      skid_valid    <= 1'b0;
      skid_track    <= '0;
      skid_pair     <= '0;
      skid_unread   <= 1'b0;
    end else begin
      fmt_ref_ready <= !skid_next;
      skid_valid    <= skid_next;

      if (head_free) begin
        if (skid_valid) begin
          head_valid  <= 1'b1;
          head_track  <= skid_track;
          head_pair   <= skid_pair;
          head_unread <= skid_unread || stopped[skid_track[3]];
        end else begin
          head_valid  <= port_fire;
          head_track  <= fmt_ref_track;
          head_pair   <= fmt_ref_pair;
          head_unread <= port_unread;
        end
      end else begin
        head_unread <= head_unread || stopped[head_track[3]];
      end

      if (!head_free && !skid_valid) begin
        skid_track  <= fmt_ref_track;
        skid_pair   <= fmt_ref_pair;
        skid_unread <= port_unread;
      end else begin
        skid_unread <= skid_unread || stopped[skid_track[3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (head_free) begin
      head_data <= skid_valid ? skid_data : fmt_ref_data;
    end
    if (!head_free && !skid_valid) begin
      skid_data <= fmt_ref_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing and slot allocation
  // ---------------------------------------------------------------------------

  logic [TRACKS-1:0][5:0] word_count;
  logic [5:0]             head_word;
  logic [2:0]             head_bank;
  logic [BANKS-1:0]       bank_ready;
  logic                   continuing;
  logic                   starting;

  assign intake_track    = head_track;
  assign intake_new_pair = head_pair;
  assign intake_unread   = head_unread || stopped[head_track[3]];

  assign head_word  = word_count[head_track];
  assign head_bank  = head_track[3:1];
  assign continuing = head_valid && intake_receiving && (head_pair == intake_pair);
  assign starting   = head_valid && !continuing && intake_open;

  // A word with a new pair number ends the receiving slot early, in the
  // cycle in which it is taken as word 0 of the next slot.
  assign head_take     = bank_ready[head_bank] && (continuing || starting);
  assign intake_alloc  = starting && bank_ready[head_bank];
  assign intake_abort  = intake_alloc && intake_receiving;
  assign intake_finish = continuing && bank_ready[head_bank] && (head_word == LAST_WORD);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      word_count <= '0;
    end else if (intake_alloc) begin
      word_count[head_track] <= 6'd1;
    end else if (head_take) begin
      word_count[head_track] <= head_word + 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [8:0] write_address;

  assign write_address = continuing ? {head_track[0], intake_slot - 2'd1, head_word}
                                    : {head_track[0], intake_slot, 6'd0};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rwv_ref_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_load     (head_take && (head_bank == 3'(bank))),
      .write_address  (write_address),
      .write_data     (head_data),
      .write_ready    (bank_ready[bank]),
      .stop_track     (stop_track[2*bank +: 2]),
      .rd_slot        (rd_slot[2*bank +: 2]),
      .rd_slot_valid  (rd_slot_valid[2*bank +: 2]),
      .word_next      (word_next[2*bank +: 2]),
      .ref_word       (ref_word[2*bank +: 2]),
      .ref_word_valid (ref_word_valid[2*bank +: 2])
    );
  end

endmodule
