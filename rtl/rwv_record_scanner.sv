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

  // OR of each bit and every bit below it, in log2(ENTRIES) levels
  function automatic logic [ENTRIES-1:0] ones_through(input logic [ENTRIES-1:0] vector);
    logic [ENTRIES-1:0] result;
    result = vector;
    for (int span = 1; span < ENTRIES; span = span * 2) begin
      result = result | (result << span);
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Rotation mask
  // ---------------------------------------------------------------------------

  // One bit per slot at or after the search base. All ones is base 0.
  logic [ENTRIES-1:0] rotation_mask;
  logic [ENTRIES-1:0] mask_next;

  // ---------------------------------------------------------------------------
  // Priority search
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] upper;
  logic [ENTRIES-1:0] upper_through;
  logic [ENTRIES-1:0] graded_through;
  logic [ENTRIES-1:0] upper_below;
  logic [ENTRIES-1:0] graded_below;
  logic               upper_any;
  logic               graded_any;
  logic [ENTRIES-1:0] pick;
  logic [ENTRIES-1:0] above;

  assign upper          = graded & rotation_mask;
  assign upper_through  = ones_through(upper);
  assign graded_through = ones_through(graded);
  assign upper_below    = {upper_through[ENTRIES-2:0], 1'b0};
  assign graded_below   = {graded_through[ENTRIES-2:0], 1'b0};
  assign upper_any      = upper_through[ENTRIES-1];
  assign graded_any     = graded_through[ENTRIES-1];

  // Masked half first, then the wrap to slot 0
  assign pick  = upper_any ? upper & ~upper_below : graded & ~graded_below;
  assign above = upper_any ? upper_below : graded_below;

  // The search prefix is already the thermometer of the slots above the pick.
  // It is empty after slot 63, and the mask then returns to all ones.
  assign mask_next = above | {ENTRIES{pick[ENTRIES-1]}};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rotation_mask <= '1;
    end else if (record_push) begin
      rotation_mask <= mask_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Record select
  // ---------------------------------------------------------------------------

  logic [15:0][ENTRIES-1:0] pair_hits;
  logic [4:0][ENTRIES-1:0]  cause_hits;
  logic [TRACKS-1:0]        track_hits;
  logic [3:0][TRACKS-1:0]   track_bits;

  always_comb begin
    for (int index = 0; index < ENTRIES; index++) begin
      for (int bit_index = 0; bit_index < 16; bit_index++) begin
        pair_hits[bit_index][index] = pick[index] & slot_pair[index][bit_index];
      end
      for (int bit_index = 0; bit_index < 5; bit_index++) begin
        cause_hits[bit_index][index] = pick[index] & slot_cause[index][bit_index];
      end
    end
  end

  always_comb begin
    for (int track = 0; track < TRACKS; track++) begin
      track_hits[track] = |pick[SLOTS*track +: SLOTS];
      for (int bit_index = 0; bit_index < 4; bit_index++) begin
        track_bits[bit_index][track] = track_hits[track] & track[bit_index];
      end
    end
  end

  for (genvar bit_index = 0; bit_index < 16; bit_index++) begin : g_pair
    assign record_pair[bit_index] = |pair_hits[bit_index];
  end

  for (genvar bit_index = 0; bit_index < 5; bit_index++) begin : g_cause
    assign record_cause[bit_index] = |cause_hits[bit_index];
  end

  for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : g_track
    assign record_track[bit_index] = |track_bits[bit_index];
  end

  // ---------------------------------------------------------------------------
  // Queue push
  // ---------------------------------------------------------------------------

  assign record_push = graded_any & record_room;
  assign record_slot = pick & {ENTRIES{record_room}};

endmodule
