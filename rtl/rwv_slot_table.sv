// =============================================================================
// rwv_slot_table.sv  -  reference slot states, intake flags and record scanner
// =============================================================================

module rwv_slot_table
  import rwv_pkg::TRACKS;
  import rwv_pkg::SLOTS;
  import rwv_pkg::LANES;
  import rwv_pkg::CAUSE_CUT;
  import rwv_pkg::CAUSE_UNREAD;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    test_enable,

  // Intake port
  input  logic [3:0]              intake_track,
  output logic [TRACKS-1:0][1:0]  track_slot,
  output logic [TRACKS-1:0]       track_open,
  output logic [TRACKS-1:0]       track_receiving,
  output logic [TRACKS-1:0][15:0] track_pair,
  input  logic                    intake_alloc,
  input  logic                    intake_unread,
  input  logic [15:0]             intake_new_pair,
  input  logic                    intake_finish,
  input  logic                    intake_abort,

  // Read domains, die A in bit 0
  input  logic [1:0]              stop_pulse,

  // Tracks
  input  logic [TRACKS-1:0]       pair_begin,
  input  logic [TRACKS-1:0]       pair_last,
  output logic [TRACKS-1:0][1:0]  rd_slot,
  output logic [TRACKS-1:0]       rd_slot_valid,

  // Grader
  input  logic                    grade_valid,
  input  logic [3:0]              grade_track,
  input  logic [1:0]              grade_slot,
  input  logic [2:0]              grade_cause,

  // Record queue
  input  logic                    record_room,
  output logic                    record_push,
  output logic [3:0]              record_track,
  output logic [15:0]             record_pair,
  output logic [4:0]              record_cause
);

  localparam int ENTRIES = TRACKS * SLOTS;

  typedef enum logic [2:0] {
    FREE      = 3'd0,
    RECEIVING = 3'd1,
    READY     = 3'd2,
    READING   = 3'd3,
    GRADING   = 3'd4,
    GRADED    = 3'd5
  } slot_state_t;

  localparam logic [4:0] MASK_CUT    = 5'(1 << CAUSE_CUT);
  localparam logic [4:0] MASK_UNREAD = 5'(1 << CAUSE_UNREAD);

  // ---------------------------------------------------------------------------
  // Slot storage
  // ---------------------------------------------------------------------------

  // A slot is queued from allocation until the read pointer passes it. A
  // freed unread slot keeps the bit until then, so the write pointer can never
  // overtake the read pointer.
  slot_state_t [ENTRIES-1:0]       state;
  logic        [ENTRIES-1:0]       unread;
  logic        [ENTRIES-1:0]       queued;
  logic        [ENTRIES-1:0][15:0] pair;
  logic        [ENTRIES-1:0][4:0]  cause;

  slot_state_t [ENTRIES-1:0]       state_next;
  logic        [ENTRIES-1:0]       queued_next;

  // ---------------------------------------------------------------------------
  // Track pointers
  // ---------------------------------------------------------------------------

  logic [TRACKS-1:0][1:0] write_pointer;
  logic [TRACKS-1:0][1:0] write_next;
  logic [TRACKS-1:0][1:0] read_pointer;
  logic [TRACKS-1:0][1:0] reading_slot;
  logic [TRACKS-1:0]      skip;

  assign track_slot = write_pointer;

  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    logic       alloc_track;
    logic [5:0] read_index;

    assign alloc_track          = intake_alloc && intake_track == 4'(track);
    assign write_next[track]    = write_pointer[track] + 2'(alloc_track);
    assign read_index           = {4'(track), read_pointer[track]};
    assign rd_slot[track]       = read_pointer[track];
    assign rd_slot_valid[track] = queued[read_index] && !unread[read_index] && state[read_index] == READY;
    assign skip[track]          = queued[read_index] && unread[read_index];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        write_pointer[track] <= '0;
        read_pointer[track]  <= '0;
        reading_slot[track]  <= '0;
      end else begin
        write_pointer[track] <= write_next[track];
        if (pair_begin[track]) begin
          reading_slot[track] <= read_pointer[track];
        end
        if (pair_begin[track] || skip[track]) begin
          read_pointer[track] <= read_pointer[track] + 1'b1;
        end
      end
    end

    // Intake flags
    logic [5:0] open_index;
    logic [5:0] receive_index;

    assign open_index    = {4'(track), write_next[track]};
    assign receive_index = {4'(track), write_next[track] - 2'd1};

    // The flags are loaded with the slot states from their next values, so a
    // slot freed at an edge reads open in the cycle after it.
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        track_open[track]      <= 1'b1;
        track_receiving[track] <= 1'b0;
        track_pair[track]      <= '0;
      end else begin
        track_open[track]      <= state_next[open_index] == FREE && !queued_next[open_index];
        track_receiving[track] <= state_next[receive_index] == RECEIVING;
        if (alloc_track) begin
          track_pair[track] <= intake_new_pair;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record scanner
  // ---------------------------------------------------------------------------

  logic [ENTRIES-1:0] graded;
  logic [ENTRIES-1:0] record_slot;

  for (genvar index = 0; index < ENTRIES; index++) begin : g_graded
    assign graded[index] = state[index] == GRADED;
  end

  rwv_record_scanner u_record_scanner (
    .clk          (clk),
    .rst_n        (rst_n),
    .graded       (graded),
    .slot_pair    (pair),
    .slot_cause   (cause),
    .record_room  (record_room),
    .record_push  (record_push),
    .record_slot  (record_slot),
    .record_track (record_track),
    .record_pair  (record_pair),
    .record_cause (record_cause)
  );

  // ---------------------------------------------------------------------------
  // Slot state machines
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < ENTRIES; index++) begin : g_slot
    localparam int          TRACK = index / SLOTS;
    localparam logic [1:0]  SLOT  = 2'(index % SLOTS);
    localparam int          DIE   = TRACK / LANES;

    logic at_intake;
    logic alloc_here;
    logic finish_here;
    logic abort_here;
    logic begin_here;
    logic last_here;
    logic grade_here;
    logic skip_here;
    logic stop_here;

    assign at_intake   = intake_track == 4'(TRACK);
    assign alloc_here  = intake_alloc  && at_intake && write_pointer[TRACK] == SLOT;
    assign finish_here = intake_finish && at_intake && write_pointer[TRACK] - 2'd1 == SLOT;
    assign abort_here  = intake_abort  && at_intake && write_pointer[TRACK] - 2'd1 == SLOT;
    assign begin_here  = pair_begin[TRACK] && read_pointer[TRACK] == SLOT;
    assign last_here   = pair_last[TRACK]  && reading_slot[TRACK] == SLOT;
    assign grade_here  = grade_valid && grade_track == 4'(TRACK) && grade_slot == SLOT;
    assign skip_here   = skip[TRACK] && read_pointer[TRACK] == SLOT;
    assign stop_here   = stop_pulse[DIE];

    // Next state
    slot_state_t next_state;
    logic        next_unread;
    logic        next_queued;
    logic        cause_load;
    logic [4:0]  next_cause;

    always_comb begin
      next_state  = state[index];
      next_unread = unread[index];
      next_queued = queued[index] && !skip_here;
      cause_load  = 1'b0;
      next_cause  = '0;

      case (state[index])
        FREE: begin
          if (alloc_here) begin
            next_state  = RECEIVING;
            next_unread = intake_unread;
            next_queued = 1'b1;
            cause_load  = 1'b1;
          end
        end

        RECEIVING: begin
          if (abort_here || (finish_here && (unread[index] || stop_here))) begin
            next_state  = GRADED;
            next_unread = 1'b1;
            cause_load  = 1'b1;
            next_cause  = MASK_UNREAD;
          end else if (finish_here) begin
            next_state  = READY;
          end else if (stop_here) begin
            next_unread = 1'b1;
          end
        end

        READY: begin
          if (stop_here) begin
            next_state  = GRADED;
            next_unread = 1'b1;
            cause_load  = 1'b1;
            next_cause  = MASK_UNREAD;
          end else if (begin_here) begin
            next_state  = READING;
            next_queued = 1'b0;
          end
        end

        READING: begin
          if (stop_here) begin
            next_state  = GRADED;
            cause_load  = 1'b1;
            next_cause  = MASK_CUT;
          end else if (last_here) begin
            next_state  = GRADING;
          end
        end

        GRADING: begin
          if (grade_here) begin
            next_state  = grade_cause == '0 ? FREE : GRADED;
            cause_load  = 1'b1;
            next_cause  = {2'b00, grade_cause};
          end
        end

        GRADED: begin
          if (record_slot[index]) begin
            next_state  = FREE;
          end
        end

        default: ;
      endcase
    end

    assign state_next[index]  = next_state;
    assign queued_next[index] = next_queued;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        state[index]  <= FREE;
        unread[index] <= 1'b0;
        queued[index] <= 1'b0;
      end else begin
        state[index]  <= next_state;
        unread[index] <= next_unread;
        queued[index] <= next_queued;
      end
    end

    // Cause field, clocked only when it is written
    logic       cause_clk;
    logic [4:0] cause_field;

    rwv_clock_gate u_cause_gate (
      .clk_in      (clk),
      .enable      (cause_load),
      .test_enable (test_enable),
      .clk_out     (cause_clk)
    );

    always_ff @(posedge cause_clk or negedge rst_n) begin
      if (!rst_n) begin
        cause_field <= '0;
      end else begin
        cause_field <= next_cause;
      end
    end

    assign cause[index] = cause_field;

    always_ff @(posedge clk) begin
      if (alloc_here) begin
        pair[index] <= intake_new_pair;
      end
    end
  end

endmodule
