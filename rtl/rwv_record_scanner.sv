// =============================================================================
// rwv_record_scanner.sv  -  rotating search of graded slots
// =============================================================================

module rwv_record_scanner
  import rwv_pkg::TRACKS;
  import rwv_pkg::SLOTS;
(
  input  logic                          clk,
  input  logic                          rst_n,

  // Slot table
  input  logic [TRACKS*SLOTS-1:0]       graded,
  input  logic [TRACKS*SLOTS-1:0][15:0] slot_pair,
  input  logic [TRACKS*SLOTS-1:0][4:0]  slot_cause,

  // Record queue
  input  logic                          record_room,
  output logic                          record_push,
  output logic [TRACKS*SLOTS-1:0]       record_slot,
  output logic [3:0]                    record_track,
  output logic [15:0]                   record_pair,
  output logic [4:0]                    record_cause
);

  localparam int ENTRIES = TRACKS * SLOTS;
  localparam int FIELDS  = 21;

  // ---------------------------------------------------------------------------
  // Rotation mask
  // ---------------------------------------------------------------------------

  // A set bit marks a slot at or after the search base. Slot 63 is at or
  // after every base, so its bit is not stored.
  logic [ENTRIES-2:0] rotation_mask;
  logic [ENTRIES-2:0] mask_next;
  logic [ENTRIES-1:0] upper;

  assign upper = graded & {1'b1, rotation_mask};

  // ---------------------------------------------------------------------------
  // Search and select within each track
  // ---------------------------------------------------------------------------

  logic [TRACKS-1:0]              track_upper;
  logic [TRACKS-1:0]              track_graded;
  logic [TRACKS-1:0][SLOTS-1:0]   slot_first;
  logic [TRACKS-1:0][SLOTS-1:0]   slot_below;
  logic [TRACKS-1:0][FIELDS-1:0]  track_fields;

  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    logic [SLOTS-1:0]             candidates;
    logic [SLOTS-1:0]             through;
    logic [FIELDS-1:0][SLOTS-1:0] hits;

    assign track_upper[track]  = |upper[SLOTS*track +: SLOTS];
    assign track_graded[track] = |graded[SLOTS*track +: SLOTS];

    // Only the track that holds the base has graded slots outside the mask
    assign candidates = track_upper[track] ? upper[SLOTS*track +: SLOTS] : graded[SLOTS*track +: SLOTS];

    always_comb begin
      through = candidates;
      for (int span = 1; span < SLOTS; span = span * 2) begin
        through = through | (through << span);
      end
    end

    assign slot_below[track] = {through[SLOTS-2:0], 1'b0};
    assign slot_first[track] = candidates & ~slot_below[track];

    always_comb begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        for (int bit_index = 0; bit_index < 16; bit_index++) begin
          hits[bit_index][slot] = slot_first[track][slot] & slot_pair[SLOTS*track + slot][bit_index];
        end
        for (int bit_index = 0; bit_index < 5; bit_index++) begin
          hits[16 + bit_index][slot] = slot_first[track][slot] & slot_cause[SLOTS*track + slot][bit_index];
        end
      end
    end

    for (genvar field = 0; field < FIELDS; field++) begin : g_field
      assign track_fields[track][field] = |hits[field];
    end
  end

  // ---------------------------------------------------------------------------
  // Search across tracks
  // ---------------------------------------------------------------------------

  logic [2*TRACKS-1:0] track_candidates;
  logic [2*TRACKS-1:0] track_through;
  logic [2*TRACKS-1:0] track_below;
  logic [2*TRACKS-1:0] track_first;
  logic [TRACKS-1:0]   track_pick;
  logic [TRACKS-1:0]   track_above;

  // Masked half first, then the wrap to slot 0
  assign track_candidates = {track_graded, track_upper};

  // Spans up to 8 are enough. A track with a masked slot is also graded, so a
  // masked bit that the wrap half misses can only repeat the same track.
  always_comb begin
    track_through = track_candidates;
    for (int span = 1; span < TRACKS; span = span * 2) begin
      track_through = track_through | (track_through << span);
    end
  end

  assign track_below = {track_through[2*TRACKS-2:0], 1'b0};
  assign track_first = track_candidates & ~track_below;
  assign track_pick  = track_first[TRACKS-1:0] | track_first[2*TRACKS-1:TRACKS];
  assign track_above = track_through[TRACKS-1] ? track_below[TRACKS-1:0] : track_below[2*TRACKS-1:TRACKS];

  // ---------------------------------------------------------------------------
  // Record select
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0]            pick;
  logic [FIELDS-1:0][TRACKS-1:0] field_hits;
  logic [3:0][TRACKS-1:0]        number_hits;

  always_comb begin
    for (int track = 0; track < TRACKS; track++) begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        pick[SLOTS*track + slot] = track_pick[track] & slot_first[track][slot];
      end
      for (int field = 0; field < FIELDS; field++) begin
        field_hits[field][track] = track_pick[track] & track_fields[track][field];
      end
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        number_hits[bit_index][track] = track_pick[track] & track[bit_index];
      end
    end
  end

  for (genvar field = 0; field < 16; field++) begin : g_pair
    assign record_pair[field] = |field_hits[field];
  end

  for (genvar field = 0; field < 5; field++) begin : g_cause
    assign record_cause[field] = |field_hits[16 + field];
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_number
    assign record_track[bit_index] = |number_hits[bit_index];
  end

  // ---------------------------------------------------------------------------
  // Queue push and base update
  // ---------------------------------------------------------------------------

  assign record_push = (|track_graded) & record_room;
  assign record_slot = pick & {ENTRIES{record_room}};

  // The thermometer above slot 63 is empty, and the base returns to slot 0
  always_comb begin
    for (int index = 0; index < ENTRIES - 1; index++) begin
      mask_next[index] = track_above[index / SLOTS] | (track_pick[index / SLOTS] & slot_below[index / SLOTS][index % SLOTS]) | pick[ENTRIES-1];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_mask <= '1;
    end else if (record_push) begin
      rotation_mask <= mask_next;
    end
  end

endmodule
