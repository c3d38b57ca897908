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
  localparam int         ENTRIES   = 3;

  // ---------------------------------------------------------------------------
  // Input stage
  // ---------------------------------------------------------------------------

  logic        in_valid;
  logic [63:0] in_data;
  logic [3:0]  in_track;
  logic [15:0] in_pair;
  logic        in_unread;
  logic        port_fire;

  assign port_fire = fmt_ref_valid && fmt_ref_ready;

  // The unread flag of a word records a stopped domain at acceptance or at
  // any time after it, before the word reaches the slot table.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      in_valid  <= 1'b0;
      in_track  <= '0;
      in_pair   <= '0;
      in_unread <= 1'b0;
    end else begin
      in_valid <= port_fire;
      if (port_fire) begin
        in_track  <= fmt_ref_track;
        in_pair   <= fmt_ref_pair;
        in_unread <= stopped[fmt_ref_track[3]];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (port_fire) begin
      in_data <= fmt_ref_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Word pool
  // ---------------------------------------------------------------------------

  // At most three words are held, counting the input stage, so the word in
  // the input stage always finds a free entry. Words of one track leave in
  // order, and a word that waits for its track's slot never holds up a word
  // of another track.
  logic [ENTRIES-1:0]        entry_valid;
  logic [ENTRIES-1:0][63:0]  entry_data;
  logic [ENTRIES-1:0][3:0]   entry_track;
  logic [ENTRIES-1:0][15:0]  entry_pair;
  logic [ENTRIES-1:0]        entry_unread;
  logic [ENTRIES-1:0]        entry_match;
  logic [ENTRIES-1:0][ENTRIES-1:0] entry_older;

  logic [ENTRIES-1:0]       entry_behind;
  logic [ENTRIES-1:0]       entry_receiving;
  logic [ENTRIES-1:0]       entry_continuing;
  logic [ENTRIES-1:0]       entry_open;
  logic [ENTRIES-1:0][5:0]  entry_word;
  logic [ENTRIES-1:0][1:0]  entry_slot;
  logic [ENTRIES-1:0]       entry_last;
  logic [ENTRIES-1:0] entry_eligible;
  logic [ENTRIES-1:0] entry_waiting;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] fill;

  logic [TRACKS-1:0][5:0] word_count;
  logic [BANKS-1:0]       bank_ready;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_state
    logic [ENTRIES-1:0] same_older;
    logic [ENTRIES-1:0] eligible_older;

    for (genvar other = 0; other < ENTRIES; other++) begin : g_other
      if (other == entry) begin : g_self
        assign same_older[other]     = 1'b0;
        assign eligible_older[other] = 1'b0;
      end else begin : g_pair
        assign same_older[other]     = entry_valid[other] && entry_older[other][entry]
                                    && entry_track[other] == entry_track[entry];
        assign eligible_older[other] = entry_eligible[other] && entry_older[other][entry];
      end
    end

    // Track state is looked up for every entry, so that the pick only
    // selects among ready values
    assign entry_behind[entry]     = |same_older;
    assign entry_receiving[entry]  = track_receiving[entry_track[entry]];
    assign entry_continuing[entry] = entry_receiving[entry] && entry_match[entry];
    assign entry_open[entry]       = track_open[entry_track[entry]];
    assign entry_word[entry]       = word_count[entry_track[entry]];
    assign entry_slot[entry]       = track_slot[entry_track[entry]];
    assign entry_last[entry]       = entry_word[entry] == LAST_WORD;

    // The open flag is read in every cycle, so a waiting word 0 is taken in
    // the cycle after its slot frees.
    assign entry_eligible[entry] = entry_valid[entry] && !entry_behind[entry]
                                && (entry_continuing[entry] || entry_open[entry])
                                && bank_ready[entry_track[entry][3:1]];
    assign entry_waiting[entry]  = entry_valid[entry] && !pick[entry]
                                && !entry_continuing[entry] && !entry_open[entry];

    assign pick[entry] = entry_eligible[entry] && !(|eligible_older);
  end

  // The input stage fills the lowest entry that was free at the edge
  always_comb begin
    fill = '0;
    for (int entry = ENTRIES - 1; entry >= 0; entry--) begin
      if (!entry_valid[entry]) begin
        fill = ENTRIES'(1) << entry;
      end
    end
    if (!in_valid) begin
      fill = '0;
    end
  end

  // ---------------------------------------------------------------------------
  // Picked word
  // ---------------------------------------------------------------------------

  logic        take;
  logic [63:0] take_data;
  logic [3:0]  take_track;
  logic [15:0] take_pair;
  logic        take_unread;
  logic        take_receiving;
  logic        take_continuing;
  logic        take_last;
  logic [5:0]  take_word;
  logic [1:0]  take_slot;

  assign take = |pick;

  // The word and pair number of the last picked entry stay on the bank and
  // slot table inputs in cycles without a take, so that their wide loads do
  // not toggle while the intake is idle. The track stays on the pick, which
  // is the intake's latest path into the slot table.
  logic [ENTRIES-1:0] shown;
  logic [ENTRIES-1:0] shown_q;

  assign shown = take ? pick : shown_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      shown_q <= '0;
    end else begin
      shown_q <= shown;
    end
  end

  always_comb begin
    take_data       = '0;
    take_track      = '0;
    take_pair       = '0;
    take_unread     = 1'b0;
    take_receiving  = 1'b0;
    take_continuing = 1'b0;
    take_last       = 1'b0;
    take_word       = '0;
    take_slot       = '0;
    for (int entry = 0; entry < ENTRIES; entry++) begin
      if (shown[entry]) begin
        take_data = take_data | entry_data[entry];
        take_pair = take_pair | entry_pair[entry];
      end
      if (pick[entry]) begin
        take_track      = take_track      | entry_track[entry];
        take_unread     = take_unread     | entry_unread[entry];
        take_receiving  = take_receiving  | entry_receiving[entry];
        take_continuing = take_continuing | entry_continuing[entry];
        take_last       = take_last       | entry_last[entry];
        take_word       = take_word       | entry_word[entry];
        take_slot       = take_slot       | entry_slot[entry];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready and pool registers
  // ---------------------------------------------------------------------------

  logic [2:0] held_count;
  logic [2:0] held_next;

  always_comb begin
    held_count = 3'(in_valid);
    for (int entry = 0; entry < ENTRIES; entry++) begin
      held_count = held_count + 3'(entry_valid[entry]);
    end
  end

  assign held_next = held_count - 3'(take) + 3'(port_fire);

  // Ready falls while a word waits for a slot at its track's write pointer,
  // and stays low until that word is taken.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fmt_ref_ready <= 1'b0;
    end else begin
      fmt_ref_ready <= held_next < 3'd3 && !(|entry_waiting);
    end
  end

  // A word that enters behind a word of its own track which opens a slot in
  // this cycle is compared with that word's pair number, because track_pair
  // shows the new slot only from the next cycle. A waiting word is compared
  // again whenever a word of its track opens a slot.
  logic take_alloc;

  assign take_alloc = take && !take_continuing;

  for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
    logic opened_here;

    assign opened_here = take_alloc && !pick[entry] && take_track == entry_track[entry];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        entry_valid[entry]  <= 1'b0;
        entry_track[entry]  <= '0;
        entry_pair[entry]   <= '0;
        entry_unread[entry] <= 1'b0;
        entry_match[entry]  <= 1'b0;
      end else if (fill[entry]) begin
        entry_valid[entry]  <= 1'b1;
        entry_track[entry]  <= in_track;
        entry_pair[entry]   <= in_pair;
        entry_unread[entry] <= in_unread || stopped[in_track[3]];
        entry_match[entry]  <= take_alloc && take_track == in_track ? in_pair == take_pair
                                                                    : in_pair == track_pair[in_track];
      end else begin
        if (pick[entry]) begin
          entry_valid[entry] <= 1'b0;
        end
        entry_unread[entry] <= entry_unread[entry] || stopped[entry_track[entry][3]];
        if (opened_here) begin
          entry_match[entry] <= entry_pair[entry] == take_pair;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (fill[entry]) begin
        entry_data[entry] <= in_data;
      end
    end

    // Every other entry is older than the one being filled
    for (genvar other = 0; other < ENTRIES; other++) begin : g_age
      if (other == entry) begin : g_self
        assign entry_older[other][entry] = 1'b0;
      end else if (other < entry) begin : g_kept
        logic older_q;

        always_ff @(posedge clk or negedge rst_n) begin
          if (!rst_n) begin
            older_q <= 1'b0;
          end else if (fill[entry]) begin
            older_q <= 1'b1;
          end else if (fill[other]) begin
            older_q <= 1'b0;
          end
        end

        assign entry_older[other][entry] = older_q;
        assign entry_older[entry][other] = !older_q;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Framing and slot allocation
  // ---------------------------------------------------------------------------

  logic [2:0] take_bank;

  assign intake_track    = take_track;
  assign intake_new_pair = take_pair;
  assign intake_unread   = take_unread || stopped[take_track[3]];

  assign take_bank = take_track[3:1];

  // A word with a new pair number ends the receiving slot early, in the
  // cycle in which it is taken as word 0 of the next slot.
  assign intake_alloc  = take_alloc;
  assign intake_abort  = take_alloc && take_receiving;
  assign intake_finish = take && take_continuing && take_last;

  for (genvar track = 0; track < TRACKS; track++) begin : g_count
    logic [ENTRIES-1:0] picked_here;

    for (genvar entry = 0; entry < ENTRIES; entry++) begin : g_entry
      assign picked_here[entry] = pick[entry] && entry_track[entry] == 4'(track);
    end

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        word_count[track] <= '0;
      end else if (|picked_here) begin
        word_count[track] <= take_continuing ? take_word + 1'b1 : 6'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  logic [8:0] write_address;

  assign write_address = take_continuing ? {take_track[0], take_slot - 2'd1, take_word}
                                         : {take_track[0], take_slot, 6'd0};

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    rwv_ref_bank u_bank (
      .clk            (clk),
      .rst_n          (rst_n),
      .write_load     (take && take_bank == 3'(bank)),
      .write_address  (write_address),
      .write_data     (take_data),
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
