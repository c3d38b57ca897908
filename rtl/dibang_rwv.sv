// =============================================================================
// dibang_rwv.sv  -  read-while-write verify grader, top level
// =============================================================================

module dibang_rwv
  import rwv_pkg::*;
#(
  parameter int         SYNDROME_ENGINES = 8,
  parameter int         FIFO_DEPTH       = 32,
  parameter logic [3:0] RING_NODE        = 4'h3
) (
  // Read channel A
  input  logic        clk_rda,
  input  logic [63:0] rda_data,
  input  logic [7:0]  rda_valid,
  input  logic        rda_lock,

  // Read channel B
  input  logic        clk_rdb,
  input  logic [63:0] rdb_data,
  input  logic [7:0]  rdb_valid,
  input  logic        rdb_lock,

  // Formatter
  input  logic        clk_core,
  input  logic        rst_core_n,
  input  logic        fmt_ref_valid,
  output logic        fmt_ref_ready,
  input  logic [63:0] fmt_ref_data,
  input  logic [3:0]  fmt_ref_track,
  input  logic [15:0] fmt_ref_pair,
  output logic        fmt_rec_valid,
  input  logic        fmt_rec_ready,
  output logic [31:0] fmt_rec_data,

  // Register ring
  input  logic        clk_ring,
  input  logic        rst_ring_n,
  input  logic        ring_in_valid,
  input  logic [15:0] ring_in_data,
  output logic        ring_out_valid,
  output logic [15:0] ring_out_data,

  // Test
  input  logic        clk_scan,
  input  logic        test_mode,
  input  logic        scan_en,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [15:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [15:0] scan_out
);

  // Engines below SHARED_ENGINES serve both tracks of their bank
  localparam int SHARED_ENGINES = TRACKS - SYNDROME_ENGINES;

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // ===========================================================================
  // Core and ring clocks and resets
  // ===========================================================================

  logic clk;
  logic rst_n;
  logic ring_clk;
  logic ring_rst_n;

  rwv_clock_mux u_core_clock_mux (
    .clk0    (clk_core),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (clk)
  );

  rwv_clock_mux u_ring_clock_mux (
    .clk0    (clk_ring),
    .clk1    (clk_scan),
    .select  (test_mode),
    .clk_out (ring_clk)
  );

  rwv_reset_sync u_core_reset_sync (
    .clk       (clk),
    .rst_n_in  (rst_core_n),
    .test_mode (test_mode),
    .rst_n_out (rst_n)
  );

  rwv_reset_sync u_ring_reset_sync (
    .clk       (ring_clk),
    .rst_n_in  (rst_ring_n),
    .test_mode (test_mode),
    .rst_n_out (ring_rst_n)
  );

  // ===========================================================================
  // Read domains, die A at index 0
  // ===========================================================================

  logic [1:0]             die_clock;
  logic [1:0][63:0]       die_data;
  logic [1:0][7:0]        die_valid;
  logic [1:0]             die_lock;

  assign die_clock = {clk_rdb, clk_rda};
  assign die_data  = {rdb_data, rda_data};
  assign die_valid = {rdb_valid, rda_valid};
  assign die_lock  = {rdb_lock, rda_lock};

  logic [1:0]             cmd_stop;
  logic [1:0]             cmd_start;
  logic [1:0]             gate_en;
  logic [1:0]             domain_run;
  logic [1:0]             fifo_clear;
  logic [1:0]             toggle_raw;
  logic [1:0]             live_raw;
  logic [1:0]             overflow_raw;
  logic [1:0]             read_enable;
  logic [1:0]             stopped;
  logic [1:0]             stop_pulse;
  logic [1:0][1:0]        domain_state;
  logic [1:0][2:0]        last_cause;
  logic [1:0][LANES-1:0][5:0] fill;

  logic [TRACKS-1:0]      pop;
  logic [TRACKS-1:0][7:0] head_data;
  logic [TRACKS-1:0]      head_valid;

  for (genvar die = 0; die < 2; die++) begin : g_die
    rwv_front_end #(
      .FIFO_DEPTH (FIFO_DEPTH)
    ) u_front_end (
      .clk_rd_pin   (die_clock[die]),
      .rd_data      (die_data[die]),
      .rd_valid     (die_valid[die]),
      .clk_scan     (clk_scan),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .rst_core_n   (rst_core_n),
      .clk          (clk),
      .rst_n        (rst_n),
      .gate_en      (gate_en[die]),
      .domain_run   (domain_run[die]),
      .fifo_clear   (fifo_clear[die]),
      .pop          (pop[LANES*die +: LANES]),
      .head_data    (head_data[LANES*die +: LANES]),
      .head_valid   (head_valid[LANES*die +: LANES]),
      .fill         (fill[die]),
      .toggle_raw   (toggle_raw[die]),
      .live_raw     (live_raw[die]),
      .overflow_raw (overflow_raw[die])
    );

    rwv_domain_ctrl u_domain_ctrl (
      .clk          (clk),
      .rst_n        (rst_n),
      .cmd_stop     (cmd_stop[die]),
      .cmd_start    (cmd_start[die]),
      .lock_raw     (die_lock[die]),
      .toggle_raw   (toggle_raw[die]),
      .live_raw     (live_raw[die]),
      .overflow_raw (overflow_raw[die]),
      .gate_en      (gate_en[die]),
      .domain_run   (domain_run[die]),
      .fifo_clear   (fifo_clear[die]),
      .read_enable  (read_enable[die]),
      .stopped      (stopped[die]),
      .stop_pulse   (stop_pulse[die]),
      .state        (domain_state[die]),
      .last_cause   (last_cause[die])
    );
  end

  // ===========================================================================
  // Register ring and core registers
  // ===========================================================================

  logic                 ring_wr_req;
  logic [7:0]           ring_wr_addr;
  logic [31:0]          ring_wr_data;
  logic                 core_wr_ack;
  logic                 snap_req;
  logic [SNAP_BITS-1:0] snap_data;
  logic                 snap_ack;
  logic [7:0]           sym_limit;
  logic [8:0]           burst_limit;
  logic [7:0]           warn_limit;
  logic                 rec_fire;
  logic [4:0]           rec_cause;

  logic                 grade_valid;
  logic [3:0]           grade_track;
  logic [1:0]           grade_slot;
  logic [2:0]           grade_cause;
  logic                 grade_warn;

  rwv_ring_node #(
    .RING_NODE (RING_NODE)
  ) u_ring_node (
    .clk_ring       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .core_rst_n_raw (rst_core_n),
    .wr_req         (ring_wr_req),
    .wr_addr        (ring_wr_addr),
    .wr_data        (ring_wr_data),
    .wr_ack_raw     (core_wr_ack),
    .snap_req_raw   (snap_req),
    .snap_data      (snap_data),
    .snap_ack       (snap_ack)
  );

  rwv_core_regs u_core_regs (
    .clk          (clk),
    .rst_n        (rst_n),
    .wr_req_raw   (ring_wr_req),
    .wr_addr      (ring_wr_addr),
    .wr_data      (ring_wr_data),
    .wr_ack       (core_wr_ack),
    .snap_req     (snap_req),
    .snap_data    (snap_data),
    .snap_ack_raw (snap_ack),
    .sym_limit    (sym_limit),
    .burst_limit  (burst_limit),
    .warn_limit   (warn_limit),
    .cmd_stop_a   (cmd_stop[0]),
    .cmd_start_a  (cmd_start[0]),
    .cmd_stop_b   (cmd_stop[1]),
    .cmd_start_b  (cmd_start[1]),
    .state_a      (domain_state[0]),
    .state_b      (domain_state[1]),
    .cause_a      (last_cause[0]),
    .cause_b      (last_cause[1]),
    .fill_a       (fill[0]),
    .fill_b       (fill[1]),
    .rec_fire     (rec_fire),
    .rec_cause    (rec_cause),
    .grade_fire   (grade_valid),
    .grade_warn   (grade_warn)
  );

  // ===========================================================================
  // Reference buffer, slots and records
  // ===========================================================================

  logic [TRACKS-1:0]       stop_track;
  logic [TRACKS-1:0]       pair_begin;
  logic [TRACKS-1:0]       pair_last;
  logic [TRACKS-1:0][1:0]  rd_slot;
  logic [TRACKS-1:0]       rd_slot_valid;
  logic [TRACKS-1:0]       word_next;
  logic [TRACKS-1:0][63:0] ref_word;
  logic [TRACKS-1:0]       ref_word_valid;

  assign stop_track = {{LANES{stop_pulse[1]}}, {LANES{stop_pulse[0]}}};

  logic [3:0]              intake_track;
  logic [TRACKS-1:0][1:0]  track_slot;
  logic [TRACKS-1:0]       track_open;
  logic [TRACKS-1:0]       track_receiving;
  logic [TRACKS-1:0][15:0] track_pair;
  logic                    intake_alloc;
  logic                    intake_unread;
  logic [15:0]             intake_new_pair;
  logic                    intake_finish;
  logic                    intake_abort;

  logic        record_room;
  logic        record_push;
  logic [3:0]  record_track;
  logic [15:0] record_pair;
  logic [4:0]  record_cause;

  rwv_ref_buffer u_ref_buffer (
    .clk              (clk),
    .rst_n            (rst_n),
    .fmt_ref_valid    (fmt_ref_valid),
    .fmt_ref_ready    (fmt_ref_ready),
    .fmt_ref_data     (fmt_ref_data),
    .fmt_ref_track    (fmt_ref_track),
    .fmt_ref_pair     (fmt_ref_pair),
    .stopped          (stopped),
    .intake_track     (intake_track),
    .track_slot       (track_slot),
    .track_open       (track_open),
    .track_receiving  (track_receiving),
    .track_pair       (track_pair),
    .intake_alloc     (intake_alloc),
    .intake_unread    (intake_unread),
    .intake_new_pair  (intake_new_pair),
    .intake_finish    (intake_finish),
    .intake_abort     (intake_abort),
    .stop_track       (stop_track),
    .rd_slot          (rd_slot),
    .rd_slot_valid    (rd_slot_valid),
    .word_next        (word_next),
    .ref_word         (ref_word),
    .ref_word_valid   (ref_word_valid)
  );

  rwv_slot_table u_slot_table (
    .clk              (clk),
    .rst_n            (rst_n),
    .test_enable      (scan_en),
    .intake_track     (intake_track),
    .track_slot       (track_slot),
    .track_open       (track_open),
    .track_receiving  (track_receiving),
    .track_pair       (track_pair),
    .intake_alloc     (intake_alloc),
    .intake_unread    (intake_unread),
    .intake_new_pair  (intake_new_pair),
    .intake_finish    (intake_finish),
    .intake_abort     (intake_abort),
    .stop_pulse       (stop_pulse),
    .pair_begin       (pair_begin),
    .pair_last        (pair_last),
    .rd_slot          (rd_slot),
    .rd_slot_valid    (rd_slot_valid),
    .grade_valid      (grade_valid),
    .grade_track      (grade_track),
    .grade_slot       (grade_slot),
    .grade_cause      (grade_cause),
    .record_room      (record_room),
    .record_push      (record_push),
    .record_track     (record_track),
    .record_pair      (record_pair),
    .record_cause     (record_cause)
  );

  rwv_record_queue u_record_queue (
    .clk           (clk),
    .rst_n         (rst_n),
    .push          (record_push),
    .push_track    (record_track),
    .push_pair     (record_pair),
    .push_cause    (record_cause),
    .room          (record_room),
    .fmt_rec_valid (fmt_rec_valid),
    .fmt_rec_ready (fmt_rec_ready),
    .fmt_rec_data  (fmt_rec_data),
    .rec_fire      (rec_fire),
    .rec_cause     (rec_cause)
  );

  // ===========================================================================
  // Tracks
  // ===========================================================================

  logic [TRACKS-1:0]        engine_turn;
  logic [TRACKS-1:0]        byte_valid;
  logic [TRACKS-1:0][7:0]   byte_data;
  logic [TRACKS-1:0]        byte_cw;
  logic [TRACKS-1:0]        byte_first;
  syndrome_t [TRACKS-1:0]   syn0;
  syndrome_t [TRACKS-1:0]   syn1;

  logic [TRACKS-1:0]        req_valid;
  logic [TRACKS-1:0][1:0]   req_slot;
  syndrome_t [TRACKS-1:0]   req_syn0;
  syndrome_t [TRACKS-1:0]   req_syn1;
  cmp_result_t [TRACKS-1:0] req_cmp;
  logic [TRACKS-1:0]        req_grant;

  for (genvar track = 0; track < TRACKS; track++) begin : g_track
    localparam int DIE = track / LANES;

    rwv_track #(
      .TRACK (track)
    ) u_track (
      .clk            (clk),
      .rst_n          (rst_n),
      .head_valid     (head_valid[track]),
      .head_data      (head_data[track]),
      .pop            (pop[track]),
      .read_enable    (read_enable[DIE]),
      .stop_pulse     (stop_pulse[DIE]),
      .rd_slot_valid  (rd_slot_valid[track]),
      .rd_slot        (rd_slot[track]),
      .pair_begin     (pair_begin[track]),
      .pair_last      (pair_last[track]),
      .ref_word       (ref_word[track]),
      .ref_word_valid (ref_word_valid[track]),
      .word_next      (word_next[track]),
      .engine_turn    (engine_turn[track]),
      .byte_valid     (byte_valid[track]),
      .byte_data      (byte_data[track]),
      .byte_cw        (byte_cw[track]),
      .byte_first     (byte_first[track]),
      .syn0           (syn0[track]),
      .syn1           (syn1[track]),
      .req_valid      (req_valid[track]),
      .req_slot       (req_slot[track]),
      .req_syn0       (req_syn0[track]),
      .req_syn1       (req_syn1[track]),
      .req_cmp        (req_cmp[track]),
      .req_grant      (req_grant[track])
    );
  end

  // ===========================================================================
  // Syndrome engines
  // ===========================================================================

  for (genvar engine = 0; engine < SHARED_ENGINES; engine++) begin : g_shared_engine
    rwv_syndrome_engine #(
      .SHARED (1'b1)
    ) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .turn       (engine_turn[2*engine +: 2]),
      .byte_valid (byte_valid[2*engine +: 2]),
      .byte_data  (byte_data[2*engine +: 2]),
      .byte_cw    (byte_cw[2*engine +: 2]),
      .byte_first (byte_first[2*engine +: 2]),
      .syn0       (syn0[2*engine +: 2]),
      .syn1       (syn1[2*engine +: 2])
    );
  end

  for (genvar engine = SHARED_ENGINES; engine < SYNDROME_ENGINES; engine++) begin : g_single_engine
    localparam int TRACK = SHARED_ENGINES + engine;

    // Lane 1 of a single engine is idle
    /* verilator lint_off UNUSEDSIGNAL */
    logic [1:0]       turn;
    syndrome_t [1:0]  lane_syn0;
    syndrome_t [1:0]  lane_syn1;
    /* verilator lint_on UNUSEDSIGNAL */

    rwv_syndrome_engine #(
      .SHARED (1'b0)
    ) u_engine (
      .clk        (clk),
      .rst_n      (rst_n),
      .turn       (turn),
      .byte_valid ({1'b0, byte_valid[TRACK]}),
      .byte_data  ({8'd0, byte_data[TRACK]}),
      .byte_cw    ({1'b0, byte_cw[TRACK]}),
      .byte_first ({1'b0, byte_first[TRACK]}),
      .syn0       (lane_syn0),
      .syn1       (lane_syn1)
    );

    assign engine_turn[TRACK] = turn[0];
    assign syn0[TRACK]        = lane_syn0[0];
    assign syn1[TRACK]        = lane_syn1[0];
  end

  // ===========================================================================
  // Locator and grader
  // ===========================================================================

  logic [1:0]            half_valid;
  logic [1:0]            half_cw;
  logic [1:0][2:0]       half_lane;
  logic [1:0][1:0]       half_slot;
  syndrome_t [1:0]       half_syn;
  logic [1:0][7:0]       half_count;
  logic [1:0][7:0]       half_first;
  logic [1:0][7:0]       half_second;
  logic [1:0][8:0]       half_burst;
  logic [1:0]            half_take;

  for (genvar die = 0; die < 2; die++) begin : g_half
    rwv_locator_arbiter u_arbiter (
      .clk        (clk),
      .rst_n      (rst_n),
      .req_valid  (req_valid[LANES*die +: LANES]),
      .req_slot   (req_slot[LANES*die +: LANES]),
      .req_syn0   (req_syn0[LANES*die +: LANES]),
      .req_syn1   (req_syn1[LANES*die +: LANES]),
      .req_cmp    (req_cmp[LANES*die +: LANES]),
      .req_grant  (req_grant[LANES*die +: LANES]),
      .out_valid  (half_valid[die]),
      .out_cw     (half_cw[die]),
      .out_lane   (half_lane[die]),
      .out_slot   (half_slot[die]),
      .out_syn    (half_syn[die]),
      .out_count  (half_count[die]),
      .out_first  (half_first[die]),
      .out_second (half_second[die]),
      .out_burst  (half_burst[die]),
      .out_take   (half_take[die])
    );
  end

  logic       result_valid;
  logic       result_cw;
  logic [3:0] result_track;
  logic [1:0] result_slot;
  logic       result_agree;
  logic [7:0] result_count;
  logic [8:0] result_burst;

  // Locator outputs that the grader does not use
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0] result_outcome;
  logic [7:0] result_position0;
  logic [7:0] result_position1;
  /* verilator lint_on UNUSEDSIGNAL */

  rwv_locator u_locator (
    .clk              (clk),
    .rst_n            (rst_n),
    .half_valid       (half_valid),
    .half_cw          (half_cw),
    .half_lane        (half_lane),
    .half_slot        (half_slot),
    .half_syn         (half_syn),
    .half_count       (half_count),
    .half_first       (half_first),
    .half_second      (half_second),
    .half_burst       (half_burst),
    .half_take        (half_take),
    .result_valid     (result_valid),
    .result_cw        (result_cw),
    .result_track     (result_track),
    .result_slot      (result_slot),
    .result_outcome   (result_outcome),
    .result_position0 (result_position0),
    .result_position1 (result_position1),
    .result_agree     (result_agree),
    .result_count     (result_count),
    .result_burst     (result_burst)
  );

  rwv_grader u_grader (
    .clk          (clk),
    .rst_n        (rst_n),
    .sym_limit    (sym_limit),
    .burst_limit  (burst_limit),
    .warn_limit   (warn_limit),
    .result_valid (result_valid),
    .result_cw    (result_cw),
    .result_track (result_track),
    .result_slot  (result_slot),
    .result_agree (result_agree),
    .result_count (result_count),
    .result_burst (result_burst),
    .grade_valid  (grade_valid),
    .grade_track  (grade_track),
    .grade_slot   (grade_slot),
    .grade_cause  (grade_cause),
    .grade_warn   (grade_warn)
  );

endmodule
