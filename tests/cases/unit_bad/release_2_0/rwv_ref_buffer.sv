// Copied unchanged from rtl/rwv_ref_buffer.sv at commit 0c75d9f (release
// 2.0). Kept as the intake on which the passing cases of the intake unit
// bench must fail.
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
  input  logic [TRACKS-1:0][1:0]  track_slot,
  input  logic [TRACKS-1:0]       track_open,
  input  logic [TRACKS-1:0]       track_receiving,
  input  logic [TRACKS-1:0][15:0] track_pair,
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
  // Input stage
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_track;
  logic [15:0] in_pair;
  logic        in_unread;

  logic        skid_valid;
  logic [63:0] skid_data;
  logic [3:0]  skid_track;
  logic [15:0] skid_pair;
  logic        skid_unread;

  logic        head_valid;
  logic [63:0] head_data;
  logic [3:0]  head_track;
  logic [15:0] head_pair;
  logic        head_unread;
  logic        head_match;

  logic        port_fire;
  logic        head_take;
  logic        head_free;
  logic        in_hold;
  logic        in_next;
  logic        skid_load;
  logic        skid_next;

  // A word held in the input stage never meets a transfer at the pins,
  // because fmt_ref_ready is high only while the skid or the input stage is
  // empty.
  assign port_fire = fmt_ref_valid && fmt_ref_ready;
  assign head_free = !head_valid || head_take;
  assign in_hold   = in_valid && skid_valid && !head_free;
  assign in_next   = port_fire || in_hold;
  assign skid_load = in_valid && (head_free ? skid_valid : !skid_valid);
  assign skid_next = head_free ? (skid_valid && in_valid) : (skid_valid || in_valid);

  // The unread flag of a word records a stopped domain at acceptance or at
  // any time after it, before the word reaches the slot table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_ref_ready <= 1'b0;
      in_valid      <= 1'b0;
      in_track      <= '0;
      in_pair       <= '0;
      in_unread     <= 1'b0;
    end else begin
      fmt_ref_ready <= !(skid_next && in_next);
      in_valid      <= in_next;
      if (port_fire) begin
        in_track  <= fmt_ref_track;
        in_pair   <= fmt_ref_pair;
        in_unread <= stopped[fmt_ref_track[3]];
      end else begin
        in_unread <= in_unread || stopped[in_track[3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_fire) begin
      in_data <= fmt_ref_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Skid and head registers
  // ---------------------------------------------------------------------------

  logic        source_valid;
  logic [63:0] source_data;
  logic [3:0]  source_track;
  logic [15:0] source_pair;
  logic        source_unread;
  logic        source_match;

  assign source_valid  = skid_valid || in_valid;
  assign source_data   = skid_valid ? skid_data : in_data;
  assign source_track  = skid_valid ? skid_track : in_track;
  assign source_pair   = skid_valid ? skid_pair : in_pair;
  assign source_unread = (skid_valid ? skid_unread : in_unread) || stopped[source_track[3]];

  // Pair compare on entry to the head. A word that follows one of its own
  // track which opens a slot in this cycle is compared with that word's pair
  // number, because track_pair shows the new slot only from the next cycle.
  assign source_match = intake_alloc && source_track == head_track ? source_pair == head_pair
                                                                   : source_pair == track_pair[source_track];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_valid  <= 1'b0;
      skid_track  <= '0;
      skid_pair   <= '0;
      skid_unread <= 1'b0;
      head_valid  <= 1'b0;
      head_track  <= '0;
      head_pair   <= '0;
      head_unread <= 1'b0;
      head_match  <= 1'b0;
    end else begin
      skid_valid <= skid_next;
      if (skid_load) begin
        skid_track  <= in_track;
        skid_pair   <= in_pair;
        skid_unread <= in_unread || stopped[in_track[3]];
      end else begin
        skid_unread <= skid_unread || stopped[skid_track[3]];
      end

      if (head_free) begin
        head_valid <= source_valid;
      end
      if (head_free && source_valid) begin
        head_track  <= source_track;
        head_pair   <= source_pair;
        head_unread <= source_unread;
        head_match  <= source_match;
      end else begin
        head_unread <= head_unread || stopped[head_track[3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (skid_load) begin
      skid_data <= in_data;
    end
    if (head_free && source_valid) begin
      head_data <= source_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Framing and slot allocation
  // ---------------------------------------------------------------------------

  logic [TRACKS-1:0][5:0] word_count;
  logic [5:0]             head_word;
  logic [1:0]             head_slot;
  logic [2:0]             head_bank;
  logic [BANKS-1:0]       bank_ready;
  logic                   head_receiving;
  logic                   continuing;
  logic                   starting;

  assign intake_track    = head_track;
  assign intake_new_pair = head_pair;
  assign intake_unread   = head_unread || stopped[head_track[3]];

  assign head_word      = word_count[head_track];
  assign head_slot      = track_slot[head_track];
  assign head_bank      = head_track[3:1];
  assign head_receiving = track_receiving[head_track];

  // The open flag is read in every cycle, so a waiting word 0 is taken in the
  // cycle after its slot frees.
  assign continuing = head_valid && head_receiving && head_match;
  assign starting   = head_valid && !continuing && track_open[head_track];

  // A word with a new pair number ends the receiving slot early, in the
  // cycle in which it is taken as word 0 of the next slot.
  assign head_take     = bank_ready[head_bank] && (continuing || starting);
  assign intake_alloc  = starting && bank_ready[head_bank];
  assign intake_abort  = intake_alloc && head_receiving;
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

  assign write_address = continuing ? {head_track[0], head_slot - 2'd1, head_word}
                                    : {head_track[0], head_slot, 6'd0};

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
