// =============================================================================
// dibang_rwv_tb.sv  -  Dibang-RWV top-level self-checking testbench
// =============================================================================

`timescale 1ns / 1ps

module dibang_rwv_tb;

  import rwv_tb_code_pkg::*;
  import rwv_tb_pairs_pkg::*;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real DRIVE_DELAY      = 1.0;
  localparam real RING_PERIOD      = 40.0;
  localparam real READ_CORE_CYCLES = 2.94;
  localparam real SLOW_READ_PERIOD = 100.0;
  localparam real SCAN_PERIOD      = 40.0;

  localparam int  FIFO_DEPTH        = 32;
  localparam int  TRACK_SLOTS       = 4;
  localparam int  DRAIN_CYCLES      = 150;
  localparam int  LOCK_STOP_CYCLES  = 8;
  localparam int  CLOCK_LOSS_CYCLES = 32;
  localparam int  WRITE_DONE_BEATS  = 16;
  // A write reaches the core within five beats of its last data beat, and a
  // read shows a value at most 24 beats old
  localparam int  WRITE_SEEN_BEATS  = 5 + 24 + 1;
  localparam int  ISOLATION_CYCLES  = 4;
  localparam int  CONTENDED_BOUND   = 44;
  localparam int  RECORD_LATENCY    = 12;
  localparam int  HOLD_STRETCH      = 60;
  localparam int  UNREAD_RECORD_CYCLES = 100;

  localparam logic [3:0]  NODE     = 4'h3;
  localparam logic [31:0] ID_VALUE = 32'h5257_0001;

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_CONTROL     = 8'h01;
  localparam logic [7:0] REG_STATUS      = 8'h02;
  localparam logic [7:0] REG_SYM_LIMIT   = 8'h03;
  localparam logic [7:0] REG_BURST_LIMIT = 8'h04;
  localparam logic [7:0] REG_RECORDS     = 8'h05;
  localparam logic [7:0] REG_PAIRS       = 8'h06;
  localparam logic [7:0] REG_CUTS        = 8'h07;
  localparam logic [7:0] REG_PEAK_FILL   = 8'h08;
  localparam logic [7:0] REG_DISAGREE    = 8'h09;
  localparam logic [7:0] REG_WARN_LIMIT  = 8'h0A;
  localparam logic [7:0] REG_WARN_PAIRS  = 8'h0B;
  localparam logic [7:0] REG_UNUSED      = 8'h41;

  localparam int DOMAIN_RUNNING = 2;

  // Bench view of a die
  localparam int PHASE_STOPPED  = 0;
  localparam int PHASE_STARTING = 1;
  localparam int PHASE_RUNNING  = 2;
  localparam int PHASE_STOPPING = 3;

  localparam int STOP_COMMAND  = 1;
  localparam int STOP_LOCK     = 2;
  localparam int STOP_OVERFLOW = 3;
  localparam int STOP_CLOCK    = 4;

  // ---------------------------------------------------------------------------
  // Ports and design
  // ---------------------------------------------------------------------------

  logic        clk_core;
  logic        rst_core_n;
  logic        fmt_ref_valid;
  logic        fmt_ref_ready;
  logic [63:0] fmt_ref_data;
  logic [3:0]  fmt_ref_track;
  logic [15:0] fmt_ref_pair;
  logic        fmt_rec_valid;
  logic        fmt_rec_ready;
  logic [31:0] fmt_rec_data;
  logic        clk_ring;
  logic        rst_ring_n;
  logic        ring_in_valid;
  logic [15:0] ring_in_data;
  logic        ring_out_valid;
  logic [15:0] ring_out_data;
  logic        clk_scan;
  logic        test_mode;
  logic        scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  logic [1:0]       read_clock;
  logic [1:0]       read_lock;
  logic [1:0][63:0] read_data;
  logic [1:0][7:0]  read_valid;

  dibang_rwv dut (
    .clk_rda        (read_clock[0]),
    .rda_data       (read_data[0]),
    .rda_valid      (read_valid[0]),
    .rda_lock       (read_lock[0]),
    .clk_rdb        (read_clock[1]),
    .rdb_data       (read_data[1]),
    .rdb_valid      (read_valid[1]),
    .rdb_lock       (read_lock[1]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .fmt_ref_valid  (fmt_ref_valid),
    .fmt_ref_ready  (fmt_ref_ready),
    .fmt_ref_data   (fmt_ref_data),
    .fmt_ref_track  (fmt_ref_track),
    .fmt_ref_pair   (fmt_ref_pair),
    .fmt_rec_valid  (fmt_rec_valid),
    .fmt_rec_ready  (fmt_rec_ready),
    .fmt_rec_data   (fmt_rec_data),
    .clk_ring       (clk_ring),
    .rst_ring_n     (rst_ring_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .clk_scan       (clk_scan),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ---------------------------------------------------------------------------
  // Run control and reports
  // ---------------------------------------------------------------------------

  string  test_name;
  int     seed;
  real    core_period;
  int     errors;
  string  first_error;
  bit     x_armed;
  bit     core_in_reset;

  function automatic void fail(string message);
    errors++;
    if (errors <= 25) $display("%t ERROR %s", $realtime, message);
    if (errors == 1)  first_error = message;
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  function automatic string beats(longint count);
    if (count == 1 || count == -1) return "1 beat";
    return $sformatf("%0d beats", count < 0 ? -count : count);
  endfunction

  function automatic string acknowledged(bit acked);
    if (acked) return "acknowledged";
    return "not acknowledged";
  endfunction

  task automatic finish_run();
    summary();
    if (errors == 0) $display("BENCH PASS");
    else             $display("BENCH FAIL %0d errors, first: %s", errors, first_error);
    $finish;
  endtask

  task automatic watchdog(longint limit_cycles);
    #(limit_cycles * core_period);
    fail($sformatf("watchdog: test %s still running after %0d clock cycles", test_name, limit_cycles));
    finish_run();
  endtask

  // ---------------------------------------------------------------------------
  // Clocks
  // ---------------------------------------------------------------------------

  longint cycle;
  real    read_top_period;
  real    core_next_rise;
  bit     core_next_live;
  bit     core_held;
  int     core_stretch;
  real    read_period   [2];
  real    read_phase    [2];
  bit     read_run      [2];
  bit     read_parked   [2];
  longint read_edges    [2];
  real    read_last_edge[2];
  longint ring_edge;

  // Edges that the bench acts on: the functional clocks, or clk_scan for all
  // of them in test mode. Two-state, so that no falling edge is seen at time
  // zero.
  bit       core_tick;
  bit       ring_tick;
  bit [1:0] read_tick;

  // Edges on an absolute grid, so that rounding to the time precision never
  // accumulates into the period. A held clock skips its rising edges, and a
  // stretched one keeps every core_stretch-th.
  task automatic core_clock();
    real start;
    start = $realtime + 0.731;
    for (longint j = 1; ; j++) begin
      core_next_rise = start + j * core_period;
      core_next_live = j % core_stretch == 0;
      #(core_next_rise - $realtime);
      if (!core_held && core_next_live) begin
        clk_core  = 1;
        core_tick = 1;
        cycle++;
      end
      #(start + (j + 0.5) * core_period - $realtime);
      clk_core  = 0;
      core_tick = 0;
    end
  endtask

  task automatic ring_clock();
    real start;
    start = $realtime + 3.17;
    for (longint j = 1; ; j++) begin
      #(start + j * RING_PERIOD - $realtime);
      clk_ring  = 1;
      ring_tick = 1;
      #(start + (j + 0.5) * RING_PERIOD - $realtime);
      clk_ring  = 0;
      ring_tick = 0;
    end
  endtask

  // Periods of whole picoseconds, so relative delays keep the period exact
  task automatic read_clock_run(int die);
    forever begin
      read_clock[die]  = 0;
      read_tick[die]   = 0;
      read_parked[die] = 1;
      wait (read_run[die]);
      read_parked[die] = 0;
      #(read_phase[die]);
      while (read_run[die]) begin
        read_clock[die] = 1;
        read_tick[die]  = 1;
        #(read_period[die] / 2.0);
        read_clock[die] = 0;
        read_tick[die]  = 0;
        #(read_period[die] / 2.0);
      end
    end
  endtask

  // Test mode, with the functional clocks held low
  task automatic scan_clock();
    real start;
    start = $realtime + 0.731;
    for (longint j = 1; ; j++) begin
      core_next_rise = start + j * SCAN_PERIOD;
      #(core_next_rise - $realtime);
      clk_scan  = 1;
      core_tick = 1;
      ring_tick = 1;
      read_tick = '1;
      cycle++;
      #(start + (j + 0.5) * SCAN_PERIOD - $realtime);
      clk_scan  = 0;
      core_tick = 0;
      ring_tick = 0;
      read_tick = '0;
    end
  endtask

  // Core edges so far, counting one that falls at this very instant
  function automatic longint cycle_now();
    if (core_next_rise <= $realtime + 0.0005 && core_tick == 0 && !core_held && core_next_live) return cycle + 1;
    return cycle;
  endfunction

  task automatic wait_cycles(int count);
    repeat (count) @(posedge core_tick);
  endtask

  // ---------------------------------------------------------------------------
  // Thresholds and pair generation
  // ---------------------------------------------------------------------------

  typedef enum logic [3:0] {
    PLAN_RANDOM  = 4'd0,
    PLAN_CLEAN   = 4'd1,
    PLAN_SCATTER = 4'd2,
    PLAN_BURST   = 4'd3,
    PLAN_CORRUPT = 4'd4,
    PLAN_MIXED   = 4'd5,
    PLAN_FAILING = 4'd6,
    PLAN_PASSING = 4'd7,
    PLAN_TWO     = 4'd8,
    PLAN_SHORT   = 4'd9
  } plan_kind_t;

  typedef struct packed {
    plan_kind_t kind;
    logic [9:0] first;
    logic [9:0] second;
  } plan_t;

  int    sym_limit;
  int    burst_limit;
  int    failing_percent;
  bit    stable_plans;
  plan_t plans [TRACKS][$];
  int    short_words [MAX_PAIRS];

  function automatic plan_t plan(plan_kind_t kind, int first = 0, int second = 0);
    return '{kind: kind, first: 10'(first), second: 10'(second)};
  endfunction

  function automatic pair_data_t scatter(pair_data_t bytes, int codeword, int count);
    bit taken [CW_BYTES];
    int position;
    for (int n = 0; n < CW_BYTES; n++) taken[n] = 0;
    for (int i = 0; i < count && i < CW_BYTES; i++) begin
      do position = random_range(0, CW_BYTES - 1); while (taken[position]);
      taken[position] = 1;
      bytes[2 * position + codeword] = bytes[2 * position + codeword] ^ random_nonzero();
    end
    return bytes;
  endfunction

  // Stable plans give outcomes that no threshold write of the run can change
  function automatic plan_t random_plan();
    if (stable_plans) begin
      if (random_chance(failing_percent)) return plan(PLAN_CORRUPT, random_range(1, 2), 0);
      return plan(PLAN_SCATTER, random_range(0, 1), random_range(0, 1));
    end
    if (random_chance(failing_percent)) begin
      case (random_range(0, 7))
        0:       return plan(PLAN_SCATTER, 3, random_range(0, 2));
        1:       return plan(PLAN_SCATTER, random_range(0, 6), random_range(3, 6));
        2:       return plan(PLAN_BURST, random_range(0, 470), random_range(5, 10));
        3:       return plan(PLAN_CORRUPT, 1, 0);
        4:       return plan(PLAN_CORRUPT, 0, random_range(1, 3));
        5:       return plan(PLAN_MIXED, random_range(1, 2), 1);
        6:       return plan(PLAN_SCATTER, random_range(7, 20), random_range(0, 2));
        default: return plan(PLAN_FAILING);
      endcase
    end
    return plan(PLAN_PASSING);
  endfunction

  // Reference and read-back bytes of a pair, and the cause it must get
  function automatic void make_pair(int index, plan_t recipe);
    codeword_t  word0, word1;
    pair_data_t written, reference, readback;
    int         first, second;

    for (int n = 0; n < DATA_BYTES; n++) begin
      word0[n] = 8'(random_word());
      word1[n] = 8'(random_word());
    end
    written   = pair_merge(rs_encode(word0), rs_encode(word1));
    reference = written;
    readback  = written;

    if (recipe.kind == PLAN_RANDOM) recipe = random_plan();
    first  = int'(recipe.first);
    second = int'(recipe.second);
    case (recipe.kind)
      PLAN_SCATTER: begin
        readback = scatter(readback, 0, first);
        readback = scatter(readback, 1, second);
      end
      PLAN_BURST: begin
        for (int b = first; b < first + second && b < PAIR_BYTES; b++)
          readback[b] = readback[b] ^ random_nonzero();
      end
      PLAN_CORRUPT: begin
        reference = scatter(reference, 0, first);
        reference = scatter(reference, 1, second);
      end
      PLAN_MIXED: begin
        readback  = scatter(readback, 0, first);
        reference = scatter(reference, 1, second);
      end
      PLAN_FAILING: begin
        readback = scatter(readback, random_range(0, 1), 3);
      end
      PLAN_TWO: begin
        // Two errors at given positions of codeword 0, mirrored in codeword 1
        readback[2 * first]                  = readback[2 * first] ^ random_nonzero();
        readback[2 * second]                 = readback[2 * second] ^ random_nonzero();
        readback[2 * (LAST_POS - first) + 1]  = readback[2 * (LAST_POS - first) + 1] ^ random_nonzero();
        readback[2 * (LAST_POS - second) + 1] = readback[2 * (LAST_POS - second) + 1] ^ random_nonzero();
      end
      PLAN_PASSING: begin
        case (random_range(0, 3))
          0: ;
          1: readback = scatter(readback, random_range(0, 1), 1);
          2: begin
            readback = scatter(readback, 0, random_range(0, 2));
            readback = scatter(readback, 1, random_range(0, 2));
          end
          default: readback = scatter(readback, 1, 2);
        endcase
      end
      default: ;
    endcase

    reference_data[index]     = reference;
    tape_data[index]          = readback;
    pairs[index].normal_cause = pair_cause(reference, readback, sym_limit, burst_limit);
    pairs[index].label        = int'(recipe.kind);
    short_words[index]        = first;
  endfunction

  // ---------------------------------------------------------------------------
  // Formatter reference stream
  // ---------------------------------------------------------------------------

  bit     format_enable;
  int     format_left    [TRACKS];
  int     format_index   [TRACKS];
  int     format_word    [TRACKS];
  int     format_number  [TRACKS];
  real    format_next    [TRACKS];
  int     format_pause   [TRACKS];
  bit     format_hold    [2];
  int     format_ahead;
  bit     full_reads;
  real    format_pace;
  int     format_burst_low;
  int     format_burst_high;
  int     format_track;
  int     format_burst;
  bit     presented;
  bit     begun_stopped [MAX_PAIRS];
  int     unread_pair [$];
  longint unread_due  [$];
  int     unread_worst;
  int     present_track;
  int     present_index;
  int     present_word;
  int     stall_run;
  int     stall_longest;
  real    tape_delay;
  int     die_phase [2];
  int     probe_track [2];
  bit     reset_armed;
  int     reset_word;
  longint core_reset_from;
  longint core_reset_to;
  int     core_reset_reading;
  int     core_reset_track;
  int     core_reset_index;

  // Directed stream: the track of each word in order, and the first cycle
  // in which it may be offered
  bit     script_on;
  int     script_track [$];
  longint script_from  [$];
  longint stall_cycle  [$];

  // Pairs of a track that are to be read back and are not yet fully read
  function automatic int pending_reads(int track, bit only_complete);
    int count, total;
    count = 0;
    total = track_pairs[track].size();
    for (int i = total - 1; i >= 0 && i >= total - RECENT; i--) begin
      int index;
      index = track_recent[track][i % RECENT];
      if (pairs[index].dropped || !pairs[index].readable) continue;
      if (pairs[index].captured >= PAIR_BYTES) continue;
      if (only_complete && pairs[index].words < PAIR_WORDS) continue;
      count++;
    end
    return count;
  endfunction

  // The count of pending reads is taken last, because it is the costly term
  // and the formatter asks for it on every track in every free cycle
  function automatic bit may_begin(int track);
    if (!format_enable || format_left[track] == 0 || $realtime < format_next[track]) return 0;
    if (format_hold[track / 8] && track != probe_track[track / 8]) return 0;
    return pending_reads(track, 0) < format_ahead;
  endfunction

  // A pair may be held before one of its words
  function automatic bit has_work(int track);
    if (format_index[track] >= 0) return format_word[track] != format_pause[track];
    return may_begin(track);
  endfunction

  function automatic bit urgent(int track);
    if (die_phase[track / 8] != PHASE_RUNNING) return 0;
    return pending_reads(track, 1) < (full_reads ? TRACK_SLOTS : 1);
  endfunction

  function automatic void begin_pair(int track);
    int    index;
    plan_t recipe;
    index = pair_new(track, format_number[track]);
    format_number[track] = (format_number[track] + 1) & 'hFFFF;
    recipe = plans[track].size() > 0 ? plans[track].pop_front() : plan(PLAN_RANDOM);
    make_pair(index, recipe);
    format_index[track] = index;
    format_word[track]  = 0;
    format_next[track]  = $realtime + format_pace;
    if (format_left[track] > 0) format_left[track]--;
  endfunction

  function automatic int pick_track();
    bit work [TRACKS];
    for (int die = 0; die < 2; die++)
      if (probe_track[die] >= 0 && has_work(probe_track[die])) begin
        format_track = probe_track[die];
        format_burst = 0;
        return probe_track[die];
      end
    if (format_track >= 0 && format_burst > 0 && has_work(format_track)) begin
      format_burst--;
      return format_track;
    end
    for (int pass = 0; pass < 2; pass++) begin
      for (int k = 1; k <= TRACKS; k++) begin
        int track;
        track = (format_track + k + TRACKS) % TRACKS;
        if (pass == 0) work[track] = has_work(track);
        if (!work[track]) continue;
        if (pass == 0) begin
          if (!urgent(track)) continue;
        end
        format_track = track;
        format_burst = random_range(format_burst_low, format_burst_high) - 1;
        return track;
      end
    end
    return -1;
  endfunction

  function automatic void format_accept();
    int track, index;
    track = present_track;
    index = present_index;
    if (pairs[index].words == 0) begin
      pairs[index].first_word  = present_word;
      pairs[index].begin_cycle = cycle - 1;

      // A pair resumed in mid-pair is ended early by the next pair number
      case (present_word != 0 ? PHASE_STOPPED : die_phase[track / 8])
        PHASE_RUNNING: pairs[index].readable = 1;
        PHASE_STARTING: begin
          // Probe pairs of the start window: decided later by their record
          pairs[index].readable = 0;
          pairs[index].allowed  = 3'b101;
          pairs[index].label    = -1;
        end
        default: begin
          pairs[index].readable = 0;
          pairs[index].allowed  = 3'b100;
        end
      endcase
      begun_stopped[index] = present_word == 0 && die_phase[track / 8] == PHASE_STOPPED;
      if (pairs[index].label == int'(PLAN_SHORT)) begin
        pairs[index].readable = 0;
        pairs[index].allowed  = 3'b100;
      end
    end
    pairs[index].words++;
    format_word[track] = present_word + 1;
    if (present_word == PAIR_WORDS - 1 ||
        (pairs[index].label == int'(PLAN_SHORT) && pairs[index].words == short_words[index])) begin
      pairs[index].done_time = $realtime;
      format_index[track]    = -1;
    end
    if (present_word == PAIR_WORDS - 1 && begun_stopped[index]) begin
      unread_pair.push_back(index);
      unread_due.push_back(cycle + UNREAD_RECORD_CYCLES);
    end
    presented = 0;
  endfunction

  function automatic void format_choose();
    int track;
    if (script_on) begin
      if (script_track.size() == 0 || cycle < script_from[0]) return;
      track = script_track.pop_front();
      void'(script_from.pop_front());
    end else begin
      track = pick_track();
      if (track < 0) return;
    end
    if (format_index[track] < 0) begin_pair(track);
    presented     = 1;
    present_track = track;
    present_index = format_index[track];
    present_word  = format_word[track];
  endfunction

  always @(posedge core_tick) begin
    if (fmt_ref_valid && fmt_ref_ready === 1'b1) begin
      format_accept();
      stall_run = 0;
    end else if (fmt_ref_valid) begin
      if (script_on) stall_cycle.push_back(cycle - 1);
      stall_run++;
      if (stall_run > stall_longest) stall_longest = stall_run;
    end
    if (!rst_core_n && core_in_reset && fmt_ref_ready !== 1'b0)
      fail("fmt_ref_ready high while rst_core_n is low");
    core_in_reset = !rst_core_n;
  end

  // Inputs are driven at the falling edge of their clock, which shares its
  // time step with the edge and so costs the simulator no step of its own.
  // Every process of the ports waits on one edge only, so the simulator
  // schedules it statically and none of them runs as a coroutine.
  always @(negedge core_tick) begin
    if (!presented) format_choose();

    // Core reset with this word offered but not yet taken
    if (reset_armed && presented && present_word == reset_word) begin
      rst_core_n  = 0;
      reset_armed = 0;
    end

    fmt_ref_valid <= presented;
    if (presented) begin
      for (int k = 0; k < 8; k++)
        fmt_ref_data[8 * k +: 8] <= reference_data[present_index][8 * present_word + k];
      fmt_ref_track <= 4'(present_track);
      fmt_ref_pair  <= 16'(pairs[present_index].number);
    end else begin
      fmt_ref_data  <= {random_word(), random_word()};
      fmt_ref_track <= 4'(random_word());
      fmt_ref_pair  <= 16'(random_word());
    end
  end

  // ---------------------------------------------------------------------------
  // Record port and scoreboard
  // ---------------------------------------------------------------------------

  int          ready_percent;
  logic [31:0] deferred_data  [$];
  longint      deferred_cycle [$];
  int     record_total;
  int     record_graded;
  int     record_cut;
  int     record_unread;
  int     record_disagree;
  int     record_misgraded;
  longint last_record_cycle;

  function automatic void record_take(logic [31:0] data, longint at);
    int          track, number, index;
    logic [11:0] cause;
    string       problem;

    track  = int'(data[31:28]);
    number = int'(data[27:12]);
    cause  = data[11:0];
    last_record_cycle = at;

    // Outcomes of a die being stopped are known only once its window closes
    if (die_phase[track / 8] == PHASE_STOPPING) begin
      deferred_data.push_back(data);
      deferred_cycle.push_back(at);
      return;
    end

    record_total++;
    if (cause == 12'(1 << CAUSE_CUT))         record_cut++;
    else if (cause == 12'(1 << CAUSE_UNREAD)) record_unread++;
    else                                      record_graded++;
    if (cause[CAUSE_DISAGREE]) record_disagree++;

    if (cause[11:5] != 0 || cause == 0 ||
        (cause[4:3] != 0 && cause[2:0] != 0) || cause[4:3] == 2'b11) begin
      record_misgraded++;
      fail($sformatf("malformed record %08h", data));
      return;
    end
    index = pair_find(track, number);
    if (index < 0) begin
      record_misgraded++;
      fail($sformatf("record for track %0d pair %04h, which is not outstanding (cause %03h)",
                     track, number, cause));
      return;
    end
    problem = record_check(index, cause);
    if (problem != "") begin
      record_misgraded++;
      fail($sformatf("record for track %0d pair %04h at cycle %0d: %s", track, number, at, problem));
    end
    pairs[index].resolved     = 1;
    pairs[index].seen_cause   = cause;
    pairs[index].record_cycle = at;
  endfunction

  always @(posedge core_tick) begin
    if (fmt_rec_valid === 1'b1 && fmt_rec_ready) record_take(fmt_rec_data, cycle - 1);
    if (x_armed) begin
      if ($isunknown(fmt_ref_ready)) fail("fmt_ref_ready is unknown");
      if ($isunknown(fmt_rec_valid)) fail("fmt_rec_valid is unknown");
      if ($isunknown(scan_out))      fail("scan_out is unknown");
      if (fmt_rec_valid === 1'b1 && $isunknown(fmt_rec_data)) fail("fmt_rec_data is unknown while valid");
    end
    if (!rst_core_n && fmt_rec_valid === 1'b1) fail("fmt_rec_valid high while rst_core_n is low");
  end

  always @(negedge core_tick) fmt_rec_ready <= random_chance(ready_percent);

  // UNREAD records of pairs begun while stopped
  function automatic bit deferred_record(int index);
    foreach (deferred_data[k])
      if (deferred_data[k][31:12] == {4'(pairs[index].track), 16'(pairs[index].number)}) return 1;
    return 0;
  endfunction

  // A pair begun while its die is stopped is graded when its word 59 is
  // taken, so its record waits only for the scanner and the queue, at most
  // 63 other slots and 16 entries at one a cycle. The bound holds only while
  // every record is taken at once.
  always @(posedge core_tick) begin
    if (ready_percent != 100 || !rst_core_n) begin
      unread_pair.delete();
      unread_due.delete();
    end
    while (unread_due.size() > 0 && unread_due[0] <= cycle) begin
      int index;
      index = unread_pair.pop_front();
      void'(unread_due.pop_front());
      if (pairs[index].dropped) continue;
      if (pairs[index].resolved) begin
        if (pairs[index].record_cycle - (cycle - UNREAD_RECORD_CYCLES) > unread_worst)
          unread_worst = int'(pairs[index].record_cycle - (cycle - UNREAD_RECORD_CYCLES));
      end else if (!deferred_record(index)) begin
        fail($sformatf("track %0d pair %04h, begun while its die was stopped, has no UNREAD record %0d cycles after its word 59",
                       pairs[index].track, pairs[index].number, UNREAD_RECORD_CYCLES));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read channels
  // ---------------------------------------------------------------------------

  bit     read_live     [2];
  int     gap_percent   [2];
  int     pause_at      [TRACKS];
  bit     hold_next     [TRACKS];
  real    start_after   [TRACKS];
  int     read_index    [TRACKS];
  int     read_position [TRACKS];
  int     read_count    [TRACKS];
  real    last_capture  [TRACKS];
  bit     drive_valid   [TRACKS];
  int     drive_index   [TRACKS];
  int     drive_position[TRACKS];
  int     write_index   [TRACKS];
  int     read_scan     [TRACKS];
  bit     garbage       [TRACKS];
  int     first_index   [TRACKS];
  longint start_cycle   [MAX_PAIRS];

  // Tracks with a pair being read back
  function automatic int reading_tracks(int die = -1);
    int count;
    count = 0;
    for (int track = 0; track < TRACKS; track++)
      if ((die < 0 || track / 8 == die) && read_index[track] >= 0 && read_position[track] > 0) count++;
    return count;
  endfunction

  // Every slot of the track holds a complete reference, or no more will come
  function automatic bit slots_full(int track);
    if (pending_reads(track, 1) >= TRACK_SLOTS) return 1;
    return !format_enable || (format_left[track] == 0 && format_index[track] < 0);
  endfunction

  // Oldest pair of the track still to be read, once it is on tape
  function automatic int next_readable(int track);
    for (int i = read_scan[track]; i < track_pairs[track].size(); i++) begin
      int  index;
      bit  undecided;
      index     = track_pairs[track][i];
      undecided = pairs[index].label == -1 && !pairs[index].resolved && !pairs[index].dropped;
      if (undecided) return -1;
      if (i == read_scan[track] && (pairs[index].dropped || pairs[index].start_count >= 0 ||
          (pairs[index].words > 0 && !pairs[index].readable)))
        read_scan[track]++;
      if (pairs[index].dropped || !pairs[index].readable || pairs[index].start_count >= 0) continue;
      if (pairs[index].words < PAIR_WORDS || $realtime < pairs[index].done_time + tape_delay) return -1;
      if (full_reads && !slots_full(track)) return -1;
      return index;
    end
    return -1;
  endfunction

  function automatic void read_capture(int track);
    int index, position;
    index    = drive_index[track];
    position = drive_position[track];
    if (index < 0) return;
    if (position == 0) begin
      pairs[index].start_count = read_count[track];
      pairs[index].start_time  = $realtime;
      first_index[track]       = index;
    end
    pairs[index].captured = position + 1;
    read_count[track]++;
    last_capture[track] = $realtime;
    if (position == PAIR_BYTES - 1) begin
      pairs[index].end_time = $realtime;
      write_index[track]    = index;
    end
  endfunction

  function automatic logic [8:0] read_next(int track);
    int die;
    die = track / 8;
    drive_valid[track] = 0;
    drive_index[track] = -1;
    if (garbage[track]) return {1'b1, 8'(random_word())};
    if (!read_live[die]) return {1'b0, 8'(random_word())};
    if (read_index[track] >= 0 && read_position[track] >= PAIR_BYTES) read_index[track] = -1;
    if (read_index[track] < 0 && !hold_next[track] && $realtime >= start_after[track]) begin
      read_index[track]    = next_readable(track);
      read_position[track] = 0;
    end
    if (read_index[track] < 0 || read_position[track] == pause_at[track] ||
        random_chance(gap_percent[die]))
      return {1'b0, 8'(random_word())};
    drive_valid[track]    = 1;
    drive_index[track]    = read_index[track];
    drive_position[track] = read_position[track];
    read_position[track]++;
    return {1'b1, tape_data[drive_index[track]][drive_position[track]]};
  endfunction

  for (genvar die = 0; die < 2; die++) begin : g_read
    always @(posedge read_tick[die]) begin
      read_edges[die]++;
      read_last_edge[die] = $realtime;

      // The byte registered at the pins on the previous edge enters its FIFO now
      for (int lane = 0; lane < 8; lane++) begin
        int track;
        track = 8 * die + lane;
        if (write_index[track] >= 0) begin
          pairs[write_index[track]].end_cycle = cycle_now();
          write_index[track] = -1;
        end
        if (first_index[track] >= 0) begin
          start_cycle[first_index[track]] = cycle_now();
          first_index[track] = -1;
        end
        if (drive_valid[track]) read_capture(track);
      end
    end

    always @(negedge read_tick[die]) begin
      logic [8:0] beat;
      for (int lane = 0; lane < 8; lane++) begin
        beat = read_next(8 * die + lane);
        read_valid[die][lane]          = beat[8];
        read_data[die][8 * lane +: 8]  = beat[7:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Register ring
  // ---------------------------------------------------------------------------

  localparam int FRAMES  = 8192;
  localparam int HISTORY = 512;

  logic [15:0] frame_header   [FRAMES];
  logic [31:0] frame_value    [FRAMES];
  int          frame_length   [FRAMES];
  longint      frame_first    [FRAMES];
  real         frame_end_time [FRAMES];
  bit          frame_done     [FRAMES];
  bit          frame_acked    [FRAMES];
  int          frame_passed   [FRAMES];
  logic [31:0] frame_read     [FRAMES];
  int          frame_reset_at [FRAMES];
  int          frame_reset_for[FRAMES];
  int          frame_next;
  int          ring_queue [$];
  int          ring_flight [$];
  bit          ring_background;

  bit          beat_valid [HISTORY];
  logic [15:0] beat_data  [HISTORY];
  int          beat_frame [HISTORY];
  int          beat_slot  [HISTORY];
  bit          beat_core_reset [HISTORY];

  int          ring_sending;
  int          ring_position;
  int          ring_gap;
  longint      ring_reset_from;
  longint      ring_reset_until;
  bit          ring_reset_level;
  longint      reset_assert  [$];
  longint      reset_release [$];
  longint      reset_idle_early [$];
  longint      reset_idle_late  [$];
  int          ring_frames_dropped;
  int          ring_frames_cut;
  longint      ring_reset_cycles [2];
  int          ring_reset_reading;

  function automatic int frame_new(logic [15:0] header, logic [31:0] value, int length = 3);
    int id;
    id = frame_next;
    frame_next = (frame_next + 1) % FRAMES;
    frame_header[id]    = header;
    frame_value[id]     = value;
    frame_length[id]    = length;
    frame_first[id]     = -1;
    frame_done[id]      = 0;
    frame_acked[id]     = 0;
    frame_passed[id]    = 0;
    frame_read[id]      = '0;
    frame_end_time[id]  = -1.0;
    frame_reset_at[id]  = -1;
    frame_reset_for[id] = 0;
    return id;
  endfunction

  function automatic logic [15:0] header_of(bit write, logic [7:0] address, logic [3:0] node = NODE,
                                            bit acknowledge = 0);
    return {node, write, acknowledge, 2'b00, address};
  endfunction

  function automatic int background_frame();
    logic [3:0] node;
    case (random_range(0, 9))
      0, 1, 2, 3: begin
        do node = 4'(random_word()); while (node == NODE);
        return frame_new(header_of(random_chance(50), 8'(random_word()), node), random_word());
      end
      4:       return frame_new(header_of(random_chance(50), 8'(random_range(0, 9)), NODE, 1), random_word());
      5, 6:    return frame_new(header_of(0, REG_ID), random_word());
      7:       return frame_new(header_of(0, REG_UNUSED), random_word());
      default: return frame_new(header_of(1, REG_UNUSED), random_word());
    endcase
  endfunction

  // Reset state of a source beat: 0 forwarded, 1 never forwarded, 2 either
  function automatic int blocked(longint n);
    int state;
    state = 0;
    for (int e = reset_assert.size() - 1; e >= 0 && e >= reset_assert.size() - 6; e--) begin
      if (reset_assert[e] - 1 > n) continue;
      if (reset_release[e] < 0 || reset_idle_early[e] < 0 || n <= reset_idle_early[e]) return 1;
      if (reset_idle_late[e] < 0 || n <= reset_idle_late[e]) state = 2;
    end
    return state;
  endfunction

  // A frame may lose all its beats to a ring reset, or the beats from the
  // one the reset caught in the output register
  function automatic bit cut_by_reset(longint first, longint last, int passed);
    for (int e = 0; e < reset_assert.size(); e++) begin
      if (reset_assert[e] - 1 > last) continue;
      if (reset_idle_late[e] >= 0 && reset_idle_late[e] < first) continue;
      if (passed == 0) return 1;
      if (reset_assert[e] - 1 > first && longint'(passed) == reset_assert[e] - 1 - first) return 1;
    end
    return 0;
  endfunction

  function automatic void ring_drive();
    longint n;
    int     h, slot, frame;
    bit     valid;
    logic [15:0] data;

    n = ring_edge;
    h = int'(n % longint'(HISTORY));

    if (ring_sending < 0 && ring_gap == 0) begin
      if (ring_queue.size() > 0) begin
        ring_sending = ring_queue.pop_front();
      end else if (ring_background) begin
        ring_sending = background_frame();
      end
      if (ring_sending >= 0) begin
        ring_position = 0;
        frame_first[ring_sending] = n;
        ring_flight.push_back(ring_sending);
        if (frame_reset_at[ring_sending] >= 0) begin
          ring_reset_from  = n + longint'(frame_reset_at[ring_sending]);
          ring_reset_until = ring_reset_from + longint'(frame_reset_for[ring_sending]);
        end
      end
    end

    // Reset pin, with its events for the forwarding check
    rst_ring_n = !(n >= ring_reset_from && n < ring_reset_until);
    if (ring_reset_level && !rst_ring_n) begin
      reset_assert.push_back(n);
      reset_release.push_back(-1);
      reset_idle_early.push_back(-1);
      reset_idle_late.push_back(-1);
      ring_reset_cycles[0] = cycle;
      ring_reset_reading   = reading_tracks();
    end
    if (!ring_reset_level && rst_ring_n) begin
      reset_release[reset_release.size() - 1] = n;
      ring_reset_cycles[1] = cycle;
    end
    ring_reset_level = rst_ring_n;

    valid = 0;
    data  = 16'(random_word());
    frame = -1;
    slot  = 0;
    if (ring_sending >= 0) begin
      valid = 1;
      frame = ring_sending;
      slot  = ring_position;
      case (slot)
        0:       data = frame_header[frame];
        1:       data = frame_value[frame][31:16];
        default: data = frame_value[frame][15:0];
      endcase
      ring_position++;
      if (ring_position >= frame_length[frame]) begin
        frame_end_time[frame] = $realtime;
        ring_sending = -1;
        ring_gap     = 1;
      end
    end else if (ring_gap > 0) begin
      ring_gap--;
    end

    // The release takes two edges, give it one more either way
    if (!valid) begin
      for (int e = 0; e < reset_release.size(); e++) begin
        if (reset_release[e] < 0) continue;
        if (reset_idle_early[e] < 0 && n >= reset_release[e] + 1) reset_idle_early[e] = n;
        if (reset_idle_late[e]  < 0 && n >= reset_release[e] + 3) reset_idle_late[e]  = n;
      end
    end

    ring_in_valid        = valid;
    ring_in_data         = data;
    beat_valid[h]        = valid;
    beat_data[h]         = data;
    beat_frame[h]        = frame;
    beat_slot[h]         = slot;
    beat_core_reset[h]   = !rst_core_n;
  endfunction

  function automatic void ring_check_beat(longint n, logic out_valid, logic [15:0] out_data);
    int h, frame, slot, state;
    logic [15:0] header, source;
    bit served;

    h      = int'(n % longint'(HISTORY));
    state  = blocked(n);
    frame  = beat_frame[h];
    slot   = beat_slot[h];
    source = beat_data[h];
    if (out_valid !== 1'b1) return;
    if (state == 1) begin
      fail($sformatf("ring_out_valid for beat %0d, which lies in a ring reset before the first idle beat", n));
      return;
    end
    if (!beat_valid[h]) begin
      fail($sformatf("ring_out_valid for beat %0d, which was idle", n));
      return;
    end
    frame_passed[frame]++;
    header = frame_header[frame];
    served = header[15:12] == NODE && !header[10];
    if (slot == 0) begin
      if (served && out_data == (source | 16'h0400)) begin
        frame_acked[frame] = 1;
        if (beat_core_reset[h] && beat_core_reset[(h + HISTORY - 1) % HISTORY] &&
            beat_core_reset[(h + HISTORY - 2) % HISTORY] && beat_core_reset[(h + HISTORY - 3) % HISTORY])
          fail($sformatf("ring access to %02h acknowledged while the core is in reset", header[7:0]));
      end else if (out_data != source) begin
        fail($sformatf("ring header %04h came out as %04h", source, out_data));
      end
    end else if (served && !header[11] && frame_acked[frame]) begin
      if (slot == 1) frame_read[frame][31:16] = out_data;
      else           frame_read[frame][15:0]  = out_data;
    end else if (out_data != source) begin
      fail($sformatf("ring data beat %04h of frame %04h came out as %04h", source, header, out_data));
    end
  endfunction

  function automatic void ring_finish_frames(longint n);
    while (ring_flight.size() > 0) begin
      int     frame;
      longint first, last;
      bit     open_reset;
      frame = ring_flight[0];
      first = frame_first[frame];
      last  = first + longint'(frame_length[frame]) - 1;

      // Judged two beats after its last beat came out, by when any ring reset
      // that can cut it has been asserted
      if (last > n - 2) return;
      open_reset = 0;
      for (int e = 0; e < reset_assert.size(); e++)
        if (reset_assert[e] - 1 <= last && reset_idle_late[e] < 0) open_reset = 1;
      if (open_reset) return;
      void'(ring_flight.pop_front());

      if (frame_passed[frame] != frame_length[frame]) begin
        if (!cut_by_reset(first, last, frame_passed[frame]))
          fail($sformatf("ring frame %04h at beat %0d: %0d of %0d beats forwarded",
                         frame_header[frame], first, frame_passed[frame], frame_length[frame]));
        else if (frame_passed[frame] == 0) ring_frames_dropped++;
        else                               ring_frames_cut++;
        frame_acked[frame] = 0;
      end
      if (frame_acked[frame] && !frame_header[frame][11] && frame_length[frame] == 3) begin
        if (frame_header[frame][7:0] == REG_ID && frame_read[frame] != ID_VALUE)
          fail($sformatf("ID read as %08h", frame_read[frame]));
        if (frame_header[frame][7:0] == REG_UNUSED && frame_read[frame] != 0)
          fail($sformatf("unlisted address read as %08h", frame_read[frame]));
      end
      frame_done[frame] = 1;
    end
  endfunction

  always @(posedge ring_tick) begin
    logic        out_valid;
    logic [15:0] out_data;
    out_valid = ring_out_valid;
    out_data  = ring_out_data;
    ring_edge++;
    if (x_armed && rst_ring_n && $isunknown(out_valid)) fail("ring_out_valid is unknown");
    if (x_armed && out_valid === 1'b1 && $isunknown(out_data)) fail("ring_out_data is unknown while valid");
    if (ring_edge >= 2) begin
      ring_check_beat(ring_edge - 2, out_valid, out_data);
      ring_finish_frames(ring_edge - 2);
    end
  end

  always @(negedge ring_tick) ring_drive();

  // One access to a register of this node, as sent once
  task automatic ring_access(input bit write, input logic [7:0] address, input logic [31:0] value,
                             output bit acked, output logic [31:0] data, output real end_time);
    int frame;
    frame = frame_new(header_of(write, address), write ? value : random_word());
    ring_queue.push_back(frame);
    while (!frame_done[frame]) @(posedge ring_tick);
    acked    = frame_acked[frame];
    data     = frame_read[frame];
    end_time = frame_end_time[frame];
  endtask

  task automatic ring_read(input logic [7:0] address, output logic [31:0] data);
    bit  acked;
    real end_time;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(0, address, 0, acked, data, end_time);
      if (acked) return;
      repeat (4) @(posedge ring_tick);
    end
    fail($sformatf("read of register %02h never acknowledged", address));
    data = '0;
  endtask

  task automatic ring_write(input logic [7:0] address, input logic [31:0] value, output real end_time);
    bit          acked;
    logic [31:0] data;
    for (int attempt = 0; attempt < 400; attempt++) begin
      ring_access(1, address, value, acked, data, end_time);
      if (acked) return;
      repeat (4) @(posedge ring_tick);
    end
    fail($sformatf("write of register %02h never acknowledged", address));
  endtask

  task automatic ring_write_simple(input logic [7:0] address, input logic [31:0] value);
    real end_time;
    ring_write(address, value, end_time);
  endtask

  // ---------------------------------------------------------------------------
  // Domain control
  // ---------------------------------------------------------------------------

  int  starts_done [2];
  int  last_cause  [2];
  int  stops_done  [2];
  int  overflow_lane [2];
  int  probes_read;
  int  probes_unread;

  function automatic int status_state(logic [31:0] status, int die);
    return die == 0 ? int'(status[1:0]) : int'(status[3:2]);
  endfunction

  function automatic int status_cause(logic [31:0] status, int die);
    return die == 0 ? int'(status[6:4]) : int'(status[10:8]);
  endfunction

  function automatic string die_name(int die);
    return die == 0 ? "A" : "B";
  endfunction

  // Polls STATUS until the die is in one of the wanted states (a bit per state)
  task automatic wait_state(input int die, input bit [2:0] wanted, output logic [31:0] status);
    for (int attempt = 0; attempt < 200; attempt++) begin
      ring_read(REG_STATUS, status);
      if (wanted[status_state(status, die)]) return;
    end
    fail($sformatf("die %s never reached state mask %b (STATUS %08h)", die_name(die), wanted, status));
  endtask

  task automatic restore_read_clock(int die, real period);
    longint edges;
    read_period[die] = period;
    read_lock[die]   = 1;
    if (!read_run[die]) begin
      read_phase[die] = random_range(1000, int'(1000.0 * read_top_period) - 4500) / 1000.0;
      read_run[die]   = 1;
    end
    edges = read_edges[die];
    while (read_edges[die] < edges + 4) @(posedge core_tick);
  endtask

  task automatic hold_die(int die);
    format_hold[die] = 1;
    die_phase[die]   = PHASE_STOPPED;
    while (presented && present_word == 0 && present_track / 8 == die) @(posedge core_tick);
  endtask

  task automatic release_die(int die);
    logic [31:0] status;
    wait_state(die, 3'b110, status);
    die_phase[die]   = PHASE_RUNNING;
    format_hold[die] = 0;
    for (int lane = 0; lane < 8; lane++) format_next[8 * die + lane] = $realtime;
    wait_state(die, 3'b100, status);
    read_live[die] = 1;
    starts_done[die]++;
  endtask

  // The controller's start: hold new pairs, start, see the start taken, release
  task automatic die_start(int die);
    real end_time;
    hold_die(die);
    ring_write(REG_CONTROL, die == 0 ? 32'h2 : 32'h8, end_time);
    release_die(die);
  endtask

  // A start whose window sees word 0 of one pair on each lane, spread from
  // the last beat of the command over the time in which the write must be
  // performed. A pair begun before the start is taken is reported UNREAD at
  // its last word, and every pair begun after it must be read back.
  task automatic die_start_probed(int die);
    real    spacing, moment;
    int     frame;
    int     probe [8];
    longint latest;

    hold_die(die);
    for (int lane = 0; lane < 8; lane++)
      while (format_index[8 * die + lane] >= 0) @(posedge core_tick);
    frame = frame_new(header_of(1, REG_CONTROL), die == 0 ? 32'h2 : 32'h8);
    ring_queue.push_back(frame);
    while (frame_end_time[frame] < 0.0) @(posedge core_tick);
    die_phase[die] = PHASE_STARTING;
    spacing = (WRITE_DONE_BEATS + 2) * RING_PERIOD / 8.0;
    for (int lane = 0; lane < 8; lane++) probe[lane] = -1;
    for (int step = 0; step < 8; step++) begin
      int track;
      moment = frame_end_time[frame] + step * spacing;
      if (moment > $realtime) #(moment - $realtime);
      track = -1;
      for (int lane = 0; lane < 8; lane++)
        if (track < 0 && probe[lane] < 0 && format_index[8 * die + lane] < 0 && format_left[8 * die + lane] != 0)
          track = 8 * die + lane;
      if (!format_enable || track < 0) continue;
      format_next[track] = $realtime;
      probe_track[die] = track;
      while (format_index[track] < 0) @(posedge core_tick);
      probe[track % 8] = format_index[track];
      while (pairs[probe[track % 8]].words == 0) @(posedge core_tick);
      probe_track[die] = -1;
    end

    // Each probe is decided by its record
    for (int lane = 0; lane < 8; lane++)
      if (probe[lane] >= 0) while (pairs[probe[lane]].words < PAIR_WORDS) @(posedge core_tick);
    while (!frame_done[frame]) @(posedge core_tick);
    wait_cycles(64);
    latest = -1;
    for (int lane = 0; lane < 8; lane++) begin
      int index;
      index = probe[lane];
      if (index < 0) continue;
      if (pairs[index].resolved) begin
        probes_unread++;
        if (latest >= 0 && pairs[index].begin_cycle > latest)
          fail($sformatf("track %0d pair %04h begun at cycle %0d is UNREAD, but a pair begun at cycle %0d was not",
                         pairs[index].track, pairs[index].number, pairs[index].begin_cycle, latest));
      end else begin
        probes_read++;
        pairs[index].readable = 1;
        pairs[index].allowed  = 3'b001;
        if (latest < 0 || pairs[index].begin_cycle < latest) latest = pairs[index].begin_cycle;
      end
      pairs[index].label = int'(PLAN_RANDOM);
    end

    // A start that was not acknowledged was not performed: start again
    if (!frame_acked[frame]) begin
      if (latest >= 0) fail("a pair was compared although the start was not acknowledged");
      die_start(die);
      return;
    end
    release_die(die);
  endtask

  // Bytes of each lane taken at the pins, and whether its FIFO has surely
  // emptied by the given time
  function automatic void snapshot(int die, real moment, output int count [8], output bit drained [8]);
    for (int lane = 0; lane < 8; lane++) begin
      count[lane]   = read_count[8 * die + lane];
      drained[lane] = moment - last_capture[8 * die + lane] >= DRAIN_CYCLES * core_period;
    end
  endfunction

  function automatic void take_deferred(int die);
    for (int k = 0; k < deferred_data.size(); k++) begin
      if (deferred_data[k][31:28] / 8 != 4'(die)) continue;
      record_take(deferred_data[k], deferred_cycle[k]);
      deferred_data.delete(k);
      deferred_cycle.delete(k);
      k--;
    end
  endfunction

  // A stop of one die, with the window in which it can take effect
  task automatic die_stop(input int die, input int cause);
    int          count_start [8];
    bit          drained     [8];
    real         window_start, window_end, end_time;

    die_phase[die] = PHASE_STOPPING;
    window_start   = $realtime;
    snapshot(die, window_start, count_start, drained);
    case (cause)
      STOP_COMMAND: begin
        ring_write(REG_CONTROL, die == 0 ? 32'h1 : 32'h4, end_time);
        window_end = end_time + (WRITE_DONE_BEATS + 1) * RING_PERIOD + 4 * core_period;
      end
      STOP_LOCK: begin
        read_lock[die] = 0;
        window_end = $realtime + LOCK_STOP_CYCLES * core_period;
      end
      STOP_OVERFLOW: begin
        garbage[8 * die + overflow_lane[die]] = 1;
        window_end = $realtime + (FIFO_DEPTH + 8) * read_period[die] + 8 * core_period;
      end
      default: begin
        read_run[die] = 0;
        while (!read_parked[die]) @(posedge core_tick);
        window_start = read_last_edge[die] + (CLOCK_LOSS_CYCLES - 2) * core_period;
        window_end   = read_last_edge[die] + (CLOCK_LOSS_CYCLES + 8) * core_period;
        snapshot(die, window_start, count_start, drained);
      end
    endcase

    if (window_end > $realtime) #(window_end - $realtime);
    die_stopped(die, count_start, drained);
    expect_stopped(die, cause);
  endtask

  // Outcomes of the die's pairs once its stop window has closed
  function automatic void die_stopped(int die, int count_start [8], bit drained [8]);
    read_live[die] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      int track, low;
      track = 8 * die + lane;
      drive_valid[track]    = 0;
      garbage[track]        = 0;
      read_valid[die][lane] = 0;
      low = drained[lane] ? count_start[lane] : count_start[lane] - EXIT_LAG_BYTES;
      settle_stop(track, low < 0 ? 0 : low, read_count[track]);
      read_index[track]  = -1;
      pause_at[track]    = -1;
      hold_next[track]   = 0;
    end
    die_phase[die] = PHASE_STOPPED;
    stops_done[die]++;
    take_deferred(die);
  endfunction

  task automatic expect_stopped(int die, int cause);
    logic [31:0] status;
    wait_state(die, 3'b001, status);
    if (status_cause(status, die) != cause)
      fail($sformatf("die %s stopped with cause %0d, expected %0d", die_name(die),
                     status_cause(status, die), cause));
    last_cause[die] = cause;
  endtask

  // Both dies stopped by one CONTROL write, so that their slots are marked
  // in one cycle
  task automatic dies_stop_together();
    int  count_start [2][8];
    bit  drained     [2][8];
    real window_end, end_time;

    for (int die = 0; die < 2; die++) begin
      die_phase[die] = PHASE_STOPPING;
      snapshot(die, $realtime, count_start[die], drained[die]);
    end
    ring_write(REG_CONTROL, 32'h5, end_time);
    window_end = end_time + (WRITE_DONE_BEATS + 1) * RING_PERIOD + 4 * core_period;
    if (window_end > $realtime) #(window_end - $realtime);
    for (int die = 0; die < 2; die++) die_stopped(die, count_start[die], drained[die]);
    for (int die = 0; die < 2; die++) expect_stopped(die, STOP_COMMAND);
  endtask

  // ---------------------------------------------------------------------------
  // Core reset
  // ---------------------------------------------------------------------------

  // fmt_ref_ready stays low until the core reset is released at the second
  // core edge, then rises with every slot free. The release is checked in
  // functional mode only.
  task automatic expect_ready_rise(bit check_release);
    for (int edge_count = 1; edge_count <= 16; edge_count++) begin
      @(posedge core_tick);
      if (fmt_ref_ready !== 1'b1) continue;
      if (check_release && edge_count <= 3)
        fail($sformatf("fmt_ref_ready high %0d core edges after rst_core_n rose", edge_count - 1));
      return;
    end
    fail("fmt_ref_ready still low 16 core edges after the core reset");
  endtask

  // Called with rst_core_n just pulled low. The formatter resumes every pair
  // where it stood, so each one under way starts again as a new entry.
  task automatic core_reset_hold(int length);
    drop_all();
    for (int track = 0; track < TRACKS; track++) begin
      int old, index;
      old = format_index[track];
      if (old < 0) continue;
      index = pair_new(track, pairs[old].number);
      reference_data[index]     = reference_data[old];
      tape_data[index]          = tape_data[old];
      pairs[index].normal_cause = pairs[old].normal_cause;
      format_index[track] = index;
      if (presented && present_track == track) present_index = index;
    end
    for (int die = 0; die < 2; die++) begin
      die_phase[die]  = PHASE_STOPPED;
      read_live[die]  = 0;
      last_cause[die] = 0;
      for (int lane = 0; lane < 8; lane++) begin
        read_index[8 * die + lane]  = -1;
        drive_valid[8 * die + lane] = 0;
        read_valid[die][lane]       = 0;
      end
    end
    record_total    = 0;
    record_graded   = 0;
    record_cut      = 0;
    record_unread   = 0;
    record_disagree = 0;
    sym_limit       = 2;
    burst_limit     = 4;
    wait_cycles(length);
    #(DRIVE_DELAY);
    rst_core_n = 1;
    fork
      expect_ready_rise(!test_mode);
    join_none
  endtask

  // Core reset while a word of this number is offered
  task automatic core_reset_at_word(int word, int length);
    reset_word  = word;
    reset_armed = 1;
    while (rst_core_n) @(posedge core_tick or negedge rst_core_n);
    core_reset_from    = cycle;
    core_reset_reading = reading_tracks();
    core_reset_hold(length);
    core_reset_to    = cycle;
    core_reset_track = present_track;
    core_reset_index = present_index;
  endtask

  // The reset as seen at the ports, and the word offered across it
  function automatic string core_reset_text();
    return $sformatf("core reset in cycles %0d to %0d with %0d tracks reading and word %0d of track %0d offered, taken in cycle %0d",
                     core_reset_from, core_reset_to, core_reset_reading, reset_word, core_reset_track,
                     pairs[core_reset_index].begin_cycle);
  endfunction

  // ---------------------------------------------------------------------------
  // Ending a phase and accounting
  // ---------------------------------------------------------------------------

  // Lets the counted pairs begin, stops new pairs, lets every pair on tape
  // come back and the records drain
  task automatic quiesce();
    bit busy, scanned;
    int unread [$];
    do begin
      @(posedge core_tick);
      busy = 0;
      for (int track = 0; track < TRACKS; track++) if (format_left[track] > 0) busy = 1;
    end while (busy && format_enable);
    format_enable = 0;
    do begin
      @(posedge core_tick);
      busy = presented;
      for (int track = 0; track < TRACKS; track++) if (format_index[track] >= 0) busy = 1;
    end while (busy);
    // No pair becomes readable while the formatter is idle, so only the pairs
    // found unread by the first scan are watched
    do begin
      @(posedge core_tick);
      if (!scanned) begin
        for (int index = 0; index < pair_count; index++)
          if (!pairs[index].dropped && pairs[index].readable && pairs[index].captured < PAIR_BYTES)
            unread.push_back(index);
        scanned = 1;
      end
      for (int k = unread.size() - 1; k >= 0; k--)
        if (pairs[unread[k]].dropped || !pairs[unread[k]].readable || pairs[unread[k]].captured >= PAIR_BYTES)
          unread.delete(k);
    end while (unread.size() > 0);
    wait_cycles(120);
    while (cycle - last_record_cycle < 120) @(posedge core_tick);
  endtask

  function automatic int count_passes();
    int passes;
    passes = 0;
    for (int index = 0; index < pair_count; index++) begin
      if (pairs[index].dropped || pairs[index].resolved) continue;
      if (pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0) passes++;
    end
    return passes;
  endfunction

  // A pair resumed in mid-pair stays receiving until its track's next pair
  function automatic int later_pair(int index);
    for (int other = index + 1; other < pair_count; other++)
      if (pairs[other].track == pairs[index].track && !pairs[other].dropped && pairs[other].words > 0)
        return other;
    return -1;
  endfunction

  // Every pair has its outcome, and the counters agree with the records seen
  task automatic account();
    logic [31:0] value;
    int          passes;

    // The record of a partial pair waits for the track's next word 0
    for (int index = 0; index < pair_count; index++) begin
      int next;
      if (pairs[index].dropped || !pairs[index].resolved) continue;
      if (pairs[index].first_word == 0 && pairs[index].label != int'(PLAN_SHORT)) continue;
      next = later_pair(index);
      if (next < 0 || pairs[index].record_cycle <= pairs[next].begin_cycle)
        fail($sformatf("track %0d partial pair %04h sent its record at cycle %0d, before the next word 0",
                       pairs[index].track, pairs[index].number, pairs[index].record_cycle));
    end

    passes = 0;
    for (int index = 0; index < pair_count; index++) begin
      if (pairs[index].dropped || pairs[index].resolved) continue;
      if (pairs[index].first_word > 0 && later_pair(index) < 0) continue;
      if (pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0) begin
        passes++;
      end else begin
        fail($sformatf("track %0d pair %04h got no record, expected %s (words %0d, bytes read %0d)",
                       pairs[index].track, pairs[index].number, outcome_text(index),
                       pairs[index].words, pairs[index].captured));
      end
    end

    wait_cycles(40 * 5);
    ring_read(REG_RECORDS, value);
    if (value != record_total) fail($sformatf("RECORDS reads %0d, %0d records seen", value, record_total));
    ring_read(REG_PAIRS, value);
    if (value != record_graded + passes)
      fail($sformatf("PAIRS reads %0d, expected %0d graded records and %0d passes", value, record_graded, passes));
    ring_read(REG_CUTS, value);
    if (value[15:0] != 16'(record_cut) || value[31:16] != 16'(record_unread))
      fail($sformatf("CUTS reads %0d cut and %0d unread, seen %0d and %0d",
                     value[15:0], value[31:16], record_cut, record_unread));
    ring_read(REG_DISAGREE, value);
    if (value[15:0] != 16'(record_disagree))
      fail($sformatf("DISAGREE reads %0d, %0d seen", value[15:0], record_disagree));
    note($sformatf("pairs %0d, records %0d (cut %0d, unread %0d, disagree %0d), passes %0d",
                   pair_count, record_total, record_cut, record_unread, record_disagree, passes));
  endtask

  localparam int TALLY_PASSED  = 0;
  localparam int TALLY_FAILED  = 1;
  localparam int TALLY_CUT     = 2;
  localparam int TALLY_UNREAD  = 3;
  localparam int TALLY_WAITING = 4;
  localparam int TALLY_MISSING = 5;

  // Outcomes of the pairs dropped from the table by a run that recycles it
  int carried [6];

  // Outcomes of the pairs in the table, added to counts
  function automatic void tally_outcomes(inout int counts [6]);
    for (int index = 0; index < pair_count; index++) begin
      if (pairs[index].dropped) continue;
      if (pairs[index].resolved) begin
        if (pairs[index].seen_cause == 12'(1 << CAUSE_CUT))         counts[TALLY_CUT]++;
        else if (pairs[index].seen_cause == 12'(1 << CAUSE_UNREAD)) counts[TALLY_UNREAD]++;
        else                                                        counts[TALLY_FAILED]++;
      end else if (pairs[index].first_word > 0 && later_pair(index) < 0) begin
        counts[TALLY_WAITING]++;
      end else if (pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0) begin
        counts[TALLY_PASSED]++;
      end else begin
        counts[TALLY_MISSING]++;
      end
    end
  endfunction

  // Totals of the run. A pair is misgraded when its record differs from the
  // outcome that the bench expects, or when it expects a record and none came.
  function automatic void summary();
    int counts [6];
    int passed, failed, cut, unread, waiting, missing;
    counts = carried;
    tally_outcomes(counts);
    passed  = counts[TALLY_PASSED];
    failed  = counts[TALLY_FAILED];
    cut     = counts[TALLY_CUT];
    unread  = counts[TALLY_UNREAD];
    waiting = counts[TALLY_WAITING];
    missing = counts[TALLY_MISSING];
    note($sformatf("summary: die A %0d stops and %0d starts, die B %0d stops and %0d starts", stops_done[0],
                   starts_done[0], stops_done[1], starts_done[1]));
    note($sformatf("summary: %0d pairs graded (%0d passed, %0d failed, %0d CUT, %0d UNREAD), %0d partial pairs waiting",
                   passed + failed + cut + unread, passed, failed, cut, unread, waiting));
    note($sformatf("summary: %0d pairs misgraded (%0d records against the expected outcome, %0d pairs without their record)",
                   record_misgraded + missing, record_misgraded, missing));
    if (unread_worst >= 0)
      note($sformatf("summary: UNREAD records of pairs begun while stopped came at most %0d cycles after word 59",
                     unread_worst));
  endfunction

  // Running, with no stop since the last one that the bench made
  task automatic expect_running();
    logic [31:0] status;
    ring_read(REG_STATUS, status);
    for (int die = 0; die < 2; die++)
      if (status_state(status, die) != DOMAIN_RUNNING || status_cause(status, die) != last_cause[die])
        fail($sformatf("die %s has stopped: STATUS %08h", die_name(die), status));
  endtask

  // Largest latency from the synchronized arrival of byte 479 to the record
  function automatic int latency_of(int index);
    return int'(pairs[index].record_cycle - (pairs[index].end_cycle + 3));
  endfunction

  function automatic bit isolated(int index);
    for (int other = 0; other < pair_count; other++) begin
      if (other == index || pairs[other].end_cycle < 0) continue;
      if (pairs[other].end_cycle >= pairs[index].end_cycle - longint'(ISOLATION_CYCLES) &&
          pairs[other].end_cycle <= pairs[index].end_cycle + longint'(ISOLATION_CYCLES))
        return 0;
    end
    return 1;
  endfunction

  // The uncontended latency, counted from the cycle in which byte 479 is
  // popped, is exactly RECORD_LATENCY. Byte 479 can be popped at the earliest
  // in the cycle that begins two core edges after its FIFO write, when the
  // synchronized write pointer shows it. A shared engine gives the two tracks
  // of its bank alternate cycles, so the pop then comes in that cycle or in
  // the next, by the parity of the pair end against the turn of its track.
  // Within a bank, pair ends of one turn phase have the same delay. The
  // phase whose counts are lower pops at the earliest, and the other one
  // cycle later, so every pair of a bank with both phases seen is checked
  // exactly. A bank with one phase alone leaves its pairs unchecked.
  task automatic exact_latency();
    int  lowest [TRACKS / 2][2];
    int  seen   [TRACKS / 2][2];
    int  bank, phase, counted, latency, checked, unchecked;

    for (int b = 0; b < TRACKS / 2; b++)
      for (int p = 0; p < 2; p++) begin
        lowest[b][p] = -1;
        seen[b][p]   = 0;
      end
    for (int index = 0; index < pair_count; index++) begin
      if (!pairs[index].resolved || pairs[index].end_cycle < 0) continue;
      if (pairs[index].seen_cause[4:3] != 0 || !isolated(index)) continue;
      bank    = pairs[index].track / 2;
      phase   = int'((pairs[index].end_cycle + pairs[index].track) % 2);
      counted = int'(pairs[index].record_cycle - (pairs[index].end_cycle + 2));
      seen[bank][phase]++;
      if (lowest[bank][phase] < 0 || counted < lowest[bank][phase]) lowest[bank][phase] = counted;
    end

    checked   = 0;
    unchecked = 0;
    for (int index = 0; index < pair_count; index++) begin
      if (!pairs[index].resolved || pairs[index].end_cycle < 0) continue;
      if (pairs[index].seen_cause[4:3] != 0 || !isolated(index)) continue;
      bank  = pairs[index].track / 2;
      phase = int'((pairs[index].end_cycle + pairs[index].track) % 2);
      if (seen[bank][0] == 0 || seen[bank][1] == 0) begin
        unchecked++;
        continue;
      end
      latency = int'(pairs[index].record_cycle - (pairs[index].end_cycle + 2));
      if (lowest[bank][phase] > lowest[bank][1 - phase]) latency--;
      checked++;
      if (latency != RECORD_LATENCY)
        fail($sformatf("track %0d pair %04h: record latency %0d cycles, specified %0d", pairs[index].track,
                       pairs[index].number, latency, RECORD_LATENCY));
    end
    note($sformatf("exact record latency checked on %0d isolated pair ends, %0d left in banks with one turn phase",
                   checked, unchecked));
    if (checked == 0) fail("no isolated pair end in a bank with both turn phases");
  endtask

  // ---------------------------------------------------------------------------
  // Code checks against the reference model's vectors
  // ---------------------------------------------------------------------------

  logic [7:0]  vector_codewords [0:1919];
  logic [99:0] vector_locator   [0:262];
  logic [63:0] vector_grading   [0:61 * 122 - 1];

  task automatic check_code();
    codeword_t   word;
    locate_t     found;
    pair_data_t  reference, readback;
    compare_t    figures;
    logic [63:0] results;
    logic [11:0] cause;

    $readmemh("tests/cases/rs_codewords.hex", vector_codewords);
    $readmemh("tests/cases/locator_cases.hex", vector_locator);
    $readmemh("tests/cases/grading_cases.hex", vector_grading);

    for (int k = 0; k < 8; k++) begin
      for (int n = 0; n < CW_BYTES; n++) word[n] = vector_codewords[CW_BYTES * k + n];
      if (rs_encode(word) != word || rs_syndromes(word) != '0)
        fail($sformatf("encoder differs from codeword %0d of the vectors", k));
    end

    for (int k = 0; k < 263; k++) begin
      found = rs_locate(syndromes_t'(vector_locator[k][79:0]));
      if (int'(found.kind) != int'(vector_locator[k][99:96]) ||
          (found.kind inside {LOC_ONE, LOC_TWO} && found.pos0 != vector_locator[k][95:88]) ||
          (found.kind == LOC_TWO && found.pos1 != vector_locator[k][87:80]))
        fail($sformatf("locator case %0d: outcome %0d at %0d, %0d", k, found.kind, found.pos0, found.pos1));
    end

    for (int k = 0; k < 61; k++) begin
      for (int w = 0; w < PAIR_WORDS; w++)
        for (int b = 0; b < 8; b++) begin
          reference[8 * w + b] = vector_grading[122 * k + w][8 * b +: 8];
          readback[8 * w + b]  = vector_grading[122 * k + 60 + w][8 * b +: 8];
        end
      results = vector_grading[122 * k + 120];
      figures = pair_compare(reference, readback);
      cause   = pair_cause(reference, readback, 2, 4);
      if (57'(figures) != results[56:0] ||
          int'(rs_locate(rs_syndromes(pair_codeword(readback, 0))).kind) != int'(results[61:60]) ||
          int'(rs_locate(rs_syndromes(pair_codeword(readback, 1))).kind) != int'(results[63:62]) ||
          cause != vector_grading[122 * k + 121][11:0])
        fail($sformatf("grading case %0d: cause %03h", k, cause));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Bring-up
  // ---------------------------------------------------------------------------

  task automatic initialize();
    cycle           = 0;
    ring_edge       = 0;
    errors          = 0;
    x_armed         = 0;
    core_in_reset   = 0;
    clk_core        = 0;
    clk_ring        = 0;
    clk_scan        = 0;
    core_tick       = 0;
    ring_tick       = 0;
    read_tick       = '0;
    core_held       = 0;
    core_stretch    = 1;
    core_next_live  = 1;
    test_mode       = test_name == "testclock";
    scan_en         = 0;
    scan_in         = '0;
    rst_core_n      = 0;
    rst_ring_n      = 0;
    fmt_ref_valid   = 0;
    fmt_ref_data    = '0;
    fmt_ref_track   = '0;
    fmt_ref_pair    = '0;
    fmt_rec_ready   = 0;
    ring_in_valid   = 0;
    ring_in_data    = '0;
    read_clock      = '0;
    read_lock       = '0;
    read_data       = '0;
    read_valid      = '0;
    core_next_rise  = 0.0;

    sym_limit       = 2;
    burst_limit     = 4;
    failing_percent = 40;
    format_enable   = 0;
    format_ahead    = 2;
    full_reads      = 0;
    unread_worst    = -1;
    format_pace     = 0.0;
    format_burst_low  = 1;
    format_burst_high = 60;
    format_track    = -1;
    format_burst    = 0;
    presented       = 0;
    present_track   = 0;
    present_index   = 0;
    present_word    = 0;
    stall_run       = 0;
    stall_longest   = 0;
    tape_delay      = 48 * core_period;
    ready_percent   = 100;
    record_total    = 0;
    record_graded   = 0;
    record_cut      = 0;
    record_unread   = 0;
    record_disagree = 0;
    last_record_cycle = 0;
    record_misgraded  = 0;
    probes_read     = 0;
    probes_unread   = 0;
    probe_track     = '{-1, -1};
    overflow_lane   = '{0, 0};
    reset_armed     = 0;
    reset_word      = 0;
    stable_plans    = 0;
    script_on       = 0;
    pairs_clear();

    for (int track = 0; track < TRACKS; track++) begin
      format_left[track]    = -1;
      format_index[track]   = -1;
      format_word[track]    = 0;
      format_number[track]  = (int'(random_word()) & 'hFFC0) + track;
      format_next[track]    = 0.0;
      format_pause[track]   = -1;
      pause_at[track]       = -1;
      hold_next[track]      = 0;
      start_after[track]    = 0.0;
      read_index[track]     = -1;
      read_position[track]  = 0;
      read_count[track]     = 0;
      last_capture[track]   = 0.0;
      drive_valid[track]    = 0;
      drive_index[track]    = -1;
      drive_position[track] = 0;
      write_index[track]    = -1;
      first_index[track]    = -1;
      read_scan[track]      = 0;
      garbage[track]        = 0;
      plans[track].delete();
    end
    for (int die = 0; die < 2; die++) begin
      read_period[die]    = read_top_period;
      read_phase[die]     = random_range(1000, int'(1000.0 * read_top_period) - 500) / 1000.0;
      read_run[die]       = 1;
      read_parked[die]    = 1;
      read_edges[die]     = 0;
      read_last_edge[die] = 0.0;
      read_live[die]      = 0;
      gap_percent[die]    = 0;
      format_hold[die]    = 0;
      die_phase[die]      = PHASE_STOPPED;
      starts_done[die]    = 0;
      last_cause[die]     = 0;
      stops_done[die]     = 0;
    end

    frame_next             = 0;
    ring_background        = 0;
    ring_sending           = -1;
    ring_position          = 0;
    ring_gap               = 0;
    ring_reset_from        = 0;
    ring_reset_until       = 8;
    ring_reset_level       = 0;
    ring_frames_dropped    = 0;
    ring_frames_cut        = 0;
    reset_assert.push_back(0);
    reset_release.push_back(-1);
    reset_idle_early.push_back(-1);
    reset_idle_late.push_back(-1);
    for (int h = 0; h < HISTORY; h++) begin
      beat_valid[h] = 0;
      beat_frame[h] = -1;
      beat_core_reset[h] = 1;
    end
  endtask

  // Resets, register reset values and both domains running
  task automatic bring_up(input bit start_domains = 1);
    logic [31:0] value;

    wait_cycles(12);
    #(DRIVE_DELAY + 0.3);
    rst_core_n = 1;
    expect_ready_rise(!test_mode);
    while (ring_edge < ring_reset_until + 2) @(posedge core_tick);
    wait_cycles(4);
    x_armed = 1;

    ring_read(REG_ID, value);
    if (value != ID_VALUE) fail($sformatf("ID reads %08h", value));
    ring_read(REG_STATUS, value);
    if (value != 32'h0001_0000) fail($sformatf("STATUS reads %08h after reset", value));
    ring_read(REG_SYM_LIMIT, value);
    if (value != 2) fail($sformatf("SYM_LIMIT reads %0d after reset", value));
    ring_read(REG_BURST_LIMIT, value);
    if (value != 4) fail($sformatf("BURST_LIMIT reads %0d after reset", value));

    read_lock = 2'b11;
    if (start_domains) begin
      fork
        die_start(0);
        die_start(1);
      join
    end
  endtask

  task automatic set_limits(int symbols, int burst);
    logic [31:0] value;
    ring_write_simple(REG_SYM_LIMIT, symbols);
    ring_write_simple(REG_BURST_LIMIT, burst);
    ring_read(REG_SYM_LIMIT, value);
    if (value != symbols) fail($sformatf("SYM_LIMIT reads %0d after a write of %0d", value, symbols));
    ring_read(REG_BURST_LIMIT, value);
    if (value != burst) fail($sformatf("BURST_LIMIT reads %0d after a write of %0d", value, burst));
    sym_limit   = symbols;
    burst_limit = burst;
  endtask

  // Waits for the first pair of every active track, then releases read-back
  // with the given spacing in beats per track
  task automatic start_reading(int spacing [TRACKS]);
    bit  waiting;
    real origin;
    for (int track = 0; track < TRACKS; track++) start_after[track] = 1.0e12;
    do begin
      @(posedge core_tick);
      waiting = 0;
      for (int track = 0; track < TRACKS; track++)
        if (format_left[track] != 0 && (track_pairs[track].size() == 0 ||
            pairs[track_pairs[track][0]].words < PAIR_WORDS))
          waiting = 1;
    end while (waiting);
    origin = $realtime + tape_delay + 6 * core_period;
    for (int track = 0; track < TRACKS; track++)
      start_after[track] = origin + spacing[track] * read_period[track / 8];
  endtask

  // ---------------------------------------------------------------------------
  // test=workload
  // ---------------------------------------------------------------------------

  // Eight pairs per track by default. The throughput figure is steady from
  // four on, but the power of the whole run still rises with its length, so
  // the default stays that of the recorded figure.
  int workload_pairs;

  task automatic test_workload();
    int          spacing [TRACKS];
    real         worst_rate, rate;
    real         sustained_start, sustained_end;
    int          worst_track, latency, worst_latency, samples;
    logic [31:0] value;

    if (workload_pairs < 4) begin
      fail($sformatf("%0d pairs per track leave no sustained window, at least 4 are needed", workload_pairs));
      return;
    end
    bring_up();
    failing_percent = 40;
    format_burst_low  = 4;
    format_burst_high = 24;
    for (int track = 0; track < TRACKS; track++) begin
      format_left[track] = workload_pairs;
      // Die B starts one beat later again, so that no two tracks end within two beats
      spacing[track] = track < 8 ? 2 * track : 2 * track + 1;
      for (int k = 0; k < workload_pairs; k++)
        plans[track].push_back(k == 1 || k == workload_pairs - 2 ? plan(PLAN_FAILING) : plan(PLAN_RANDOM));
    end
    ring_write_simple(REG_PEAK_FILL, 0);
    format_enable = 1;
    start_reading(spacing);
    quiesce();
    account();
    expect_running();

    // Sustained rate, from the records of the second and the last but one pair
    worst_rate  = 0.0;
    worst_track = -1;
    for (int track = 0; track < TRACKS; track++) begin
      int first, last;
      first = track_pairs[track][1];
      last  = track_pairs[track][workload_pairs - 2];
      if (!pairs[first].resolved || !pairs[last].resolved) begin
        fail($sformatf("track %0d: no record for a pair that bounds the sustained window", track));
        continue;
      end
      rate = real'(pairs[last].record_cycle - pairs[first].record_cycle) /
             real'((workload_pairs - 3) * PAIR_BYTES);
      if (rate > worst_rate) begin
        worst_rate  = rate;
        worst_track = track;
      end
    end
    note($sformatf("slowest track %0d", worst_track));
    $display("FIGURE cycles_per_track_byte %0.4f", worst_rate);
    if (worst_rate > 3.0) fail($sformatf("%0.4f core cycles per track byte, over 3.0", worst_rate));

    // Sustained traffic, from byte 0 of the last track to begin reading to
    // byte 479 of the first track to run out of pairs
    sustained_start = 0.0;
    sustained_end   = 1.0e12;
    for (int track = 0; track < TRACKS; track++) begin
      int first, last;
      first = track_pairs[track][0];
      last  = track_pairs[track][workload_pairs - 1];
      if (pairs[first].start_time > sustained_start) sustained_start = pairs[first].start_time;
      if (pairs[last].end_time < sustained_end)      sustained_end   = pairs[last].end_time;
    end
    $display("FIGURE sustained_start_ns %0d", longint'($ceil(sustained_start)));
    $display("FIGURE sustained_end_ns %0d", longint'($floor(sustained_end)));
    if (sustained_end <= sustained_start)
      fail($sformatf("no sustained traffic: the last track began reading at %0.1f ns, the first ended at %0.1f ns",
                     sustained_start, sustained_end));

    // Counted from the third core edge after the FIFO write, the earliest
    // edge that can register the pop of byte 479. That is one cycle short of
    // the latency for a pop at the earliest and the latency itself for a pop
    // one turn later, so exact_latency checks the latency proper.
    worst_latency = -1;
    samples = 0;
    for (int index = 0; index < pair_count; index++) begin
      if (!pairs[index].resolved || pairs[index].end_cycle < 0) continue;
      if (pairs[index].seen_cause[4:3] != 0 || !isolated(index)) continue;
      latency = latency_of(index);
      samples++;
      if (latency > worst_latency) worst_latency = latency;
    end
    note($sformatf("record latency from %0d isolated pair ends", samples));
    if (samples == 0) fail("no isolated pair end with a record");
    $display("FIGURE record_latency_cycles %0d", worst_latency);
    if (worst_latency > 13) fail($sformatf("record latency of %0d cycles, over 13", worst_latency));
    exact_latency();

    ring_read(REG_PEAK_FILL, value);
    note($sformatf("PEAK_FILL die A %0d, die B %0d", value[5:0], value[13:8]));
  endtask

  // ---------------------------------------------------------------------------
  // test=instep
  // ---------------------------------------------------------------------------

  // A repeated write of SYM_LIMIT with the FIFOs idle leaves PEAK_FILL as read
  task automatic peak_kept(logic [31:0] earlier);
    logic [31:0] later;
    ring_write_simple(REG_SYM_LIMIT, sym_limit);
    repeat (WRITE_SEEN_BEATS) @(posedge ring_tick);
    ring_read(REG_PEAK_FILL, later);
    if (later != earlier)
      fail($sformatf("PEAK_FILL reads %08h after a write of SYM_LIMIT, %08h before it", later, earlier));
  endtask

  // Pairs of one round, by the place of the round in each track's order
  function automatic bit round_reached(int round, bit want_end);
    for (int track = 0; track < TRACKS; track++) begin
      int index;
      if (track_pairs[track].size() <= round) return 0;
      index = track_pairs[track][round];
      if (want_end ? pairs[index].end_cycle < 0 : pairs[index].start_count < 0) return 0;
    end
    return 1;
  endfunction

  function automatic bit rounds_written(int first, int count);
    for (int track = 0; track < TRACKS; track++) begin
      if (track_pairs[track].size() < first + count) return 0;
      for (int round = first; round < first + count; round++)
        if (pairs[track_pairs[track][round]].words < PAIR_WORDS) return 0;
    end
    return 1;
  endfunction

  // Every slot graded UNREAD by one stop of both dies. The records must leave
  // one per cycle, because the scanner moves one per cycle while the queue
  // has room (interface specification, section 8.2).
  task automatic full_table_stop(int first_round);
    longint earliest, latest;
    int     sent;

    dies_stop_together();
    for (int wait_count = 0; wait_count < 4 * TRACKS * TRACK_SLOTS; wait_count++) begin
      sent = 0;
      for (int track = 0; track < TRACKS; track++)
        for (int round = first_round; round < first_round + TRACK_SLOTS; round++)
          if (pairs[track_pairs[track][round]].resolved) sent++;
      if (sent == TRACKS * TRACK_SLOTS) break;
      @(posedge core_tick);
    end

    earliest = -1;
    latest   = -1;
    for (int track = 0; track < TRACKS; track++)
      for (int round = first_round; round < first_round + TRACK_SLOTS; round++) begin
        int index;
        index = track_pairs[track][round];
        if (!pairs[index].resolved) continue;
        if (earliest < 0 || pairs[index].record_cycle < earliest) earliest = pairs[index].record_cycle;
        if (pairs[index].record_cycle > latest) latest = pairs[index].record_cycle;
      end
    note($sformatf("full slot table: %0d of %0d UNREAD records, cycles %0d to %0d",
                   sent, TRACKS * TRACK_SLOTS, earliest, latest));
    if (sent != TRACKS * TRACK_SLOTS)
      fail($sformatf("only %0d of %0d slots sent their UNREAD record after both dies stopped",
                     sent, TRACKS * TRACK_SLOTS));
    else if (latest - earliest != TRACKS * TRACK_SLOTS - 1)
      fail($sformatf("%0d UNREAD records of a full slot table took %0d cycles, not one per cycle",
                     sent, latest - earliest + 1));
  endtask

  // Rounds one to four fail on every track. The scanner takes graded slots in
  // rotating order (specification, section 3.8), but where its search starts
  // is not seen at the ports. Taken as a round robin that starts after the
  // slot it took last, these rounds start one search after each of the 64
  // slots, since a track's four pairs take its four slots in turn (section
  // 3.4). Round five sends records from half the tracks and releases the
  // other slots without one. Four more pairs per track then fill every slot,
  // and one stop grades all 64 together, so that the search start passes
  // every slot again with all of them waiting.
  task automatic test_instep();
    localparam int PAIRS_PER_TRACK = 4;
    localparam int RELEASE_ROUND   = PAIRS_PER_TRACK;
    localparam int FILL_ROUND      = RELEASE_ROUND + 1;
    int          spacing [TRACKS];
    int          latency, worst, passes;
    longint      last_end;
    logic [31:0] value;

    bring_up();
    failing_percent = 100;
    format_ahead    = TRACK_SLOTS;
    for (int track = 0; track < TRACKS; track++) begin
      format_left[track] = FILL_ROUND + TRACK_SLOTS;
      spacing[track]     = 0;
      for (int round = 0; round < PAIRS_PER_TRACK; round++) plans[track].push_back(plan(PLAN_RANDOM));
      plans[track].push_back(track % 2 == 0 ? plan(PLAN_PASSING) : plan(PLAN_FAILING));
      for (int round = 0; round < TRACK_SLOTS; round++) plans[track].push_back(plan(PLAN_CLEAN));
    end
    ring_write_simple(REG_PEAK_FILL, 0);
    format_enable = 1;
    start_reading(spacing);

    // Release round, the pairs behind it held on tape
    while (!round_reached(RELEASE_ROUND, 0)) @(posedge core_tick);
    for (int track = 0; track < TRACKS; track++) start_after[track] = 1.0e12;
    while (!round_reached(RELEASE_ROUND, 1)) @(posedge core_tick);
    last_end = -1;
    for (int track = 0; track < TRACKS; track++)
      if (pairs[track_pairs[track][RELEASE_ROUND]].end_cycle > last_end)
        last_end = pairs[track_pairs[track][RELEASE_ROUND]].end_cycle;
    while (cycle <= last_end + 3 + CONTENDED_BOUND) @(posedge core_tick);
    passes = 0;
    for (int track = 0; track < TRACKS; track++)
      if (pairs[track_pairs[track][RELEASE_ROUND]].normal_cause == 0) passes++;
    note($sformatf("release round: %0d of %0d pairs pass", passes, TRACKS));
    if (passes == 0 || passes == TRACKS) fail("release round without both passing and failing pairs");

    ring_read(REG_PEAK_FILL, value);
    $display("PEAK_FILL die A %0d, die B %0d of %0d entries", value[5:0], value[13:8], FIFO_DEPTH);
    if (int'(value[5:0]) >= FIFO_DEPTH || int'(value[13:8]) >= FIFO_DEPTH)
      fail($sformatf("a FIFO ran full: PEAK_FILL %08h", value));
    if (value[5:0] == 0 || value[13:8] == 0)
      fail($sformatf("PEAK_FILL shows no occupancy: %08h", value));

    // Only a write to PEAK_FILL clears it
    peak_kept(value);

    // Full slot table
    while (!rounds_written(FILL_ROUND, TRACK_SLOTS)) @(posedge core_tick);
    full_table_stop(FILL_ROUND);
    fork
      die_start(0);
      die_start(1);
    join

    quiesce();
    account();
    expect_running();

    worst = -1;
    for (int index = 0; index < pair_count; index++) begin
      if (!pairs[index].resolved || pairs[index].end_cycle < 0) continue;
      latency = latency_of(index);
      if (latency > worst) worst = latency;
      if (latency > CONTENDED_BOUND)
        fail($sformatf("track %0d pair %04h: record %0d cycles after its pair end, bound %0d",
                       pairs[index].track, pairs[index].number, latency, CONTENDED_BOUND));
    end
    note($sformatf("largest in-step record latency %0d cycles (bound %0d)", worst, CONTENDED_BOUND));
  endtask

  // ---------------------------------------------------------------------------
  // test=errors
  // ---------------------------------------------------------------------------

  // Every track gets the common recipes in order, then a share of the rest
  task automatic error_phase(int symbols, int burst, plan_t common [$], plan_t recipes [$]);
    int track;
    set_limits(symbols, burst);
    for (int t = 0; t < TRACKS; t++) begin
      format_left[t] = common.size();
      foreach (common[i]) plans[t].push_back(common[i]);
    end
    track = 0;
    foreach (recipes[i]) begin
      plans[track].push_back(recipes[i]);
      format_left[track]++;
      track = (track + 1) % TRACKS;
    end
    for (int t = 0; t < TRACKS; t++) format_next[t] = $realtime;
    format_enable = 1;
    quiesce();
  endtask

  // Clean pairs on both tracks of one bank, with word 59 of the second track
  // taken the given number of cycles after that of the first. Both word
  // fetches start from idle, so their reads meet at the bank and one of them
  // must wait. The bank must be idle, and the pairs are left to be read back.
  task automatic bank_read_meeting(int bank, int first_lane, int delay);
    int  track [2];
    int  index [2];
    real taken [2];

    track[0] = 2 * bank + first_lane;
    track[1] = 2 * bank + 1 - first_lane;
    for (int k = 0; k < 2; k++) begin
      plans[track[k]].push_back(plan(PLAN_CLEAN));
      format_left[track[k]]  = 1;
      format_pause[track[k]] = PAIR_WORDS - 1;
      format_next[track[k]]  = $realtime;
      start_after[track[k]]  = 1.0e12;
    end
    format_enable = 1;
    for (int k = 0; k < 2; k++) begin
      while (format_index[track[k]] < 0 || format_word[track[k]] != PAIR_WORDS - 1) @(posedge core_tick);
      index[k] = format_index[track[k]];
    end
    while (presented) @(posedge core_tick);

    @(posedge core_tick);
    format_pause[track[0]] = -1;
    repeat (delay) @(posedge core_tick);
    format_pause[track[1]] = -1;
    for (int k = 0; k < 2; k++) begin
      while (pairs[index[k]].words < PAIR_WORDS) @(posedge core_tick);
      taken[k] = pairs[index[k]].done_time;
      start_after[track[k]] = $realtime;
    end
    note($sformatf("bank %0d: word 59 of track %0d taken %0.0f cycles after that of track %0d", bank,
                   track[1], (taken[1] - taken[0]) / core_period, track[0]));
  endtask

  task automatic test_errors();
    plan_t recipes [$];
    plan_t common  [$];

    bring_up();
    tape_delay     = 24 * core_period;
    gap_percent[0] = 5;
    gap_percent[1] = 5;

    // Counts, bursts and corrupted references at the reset limits
    for (int c0 = 0; c0 <= 6; c0++)
      for (int c1 = 0; c1 <= 6; c1 += 3)
        recipes.push_back(plan(PLAN_SCATTER, c0, c1));
    recipes.push_back(plan(PLAN_SCATTER, 2, 2));
    recipes.push_back(plan(PLAN_SCATTER, 1, 2));
    recipes.push_back(plan(PLAN_SCATTER, 5, 4));
    for (int length = 2; length <= 12; length++) begin
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200), length));
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200) + 1, length));
    end
    recipes.push_back(plan(PLAN_BURST, 0, 5));
    recipes.push_back(plan(PLAN_BURST, 475, 5));
    recipes.push_back(plan(PLAN_CORRUPT, 1, 0));
    recipes.push_back(plan(PLAN_CORRUPT, 0, 1));
    recipes.push_back(plan(PLAN_CORRUPT, 2, 0));
    recipes.push_back(plan(PLAN_CORRUPT, 1, 1));
    recipes.push_back(plan(PLAN_CORRUPT, 3, 0));
    recipes.push_back(plan(PLAN_MIXED, 1, 1));
    recipes.push_back(plan(PLAN_MIXED, 2, 1));
    recipes.push_back(plan(PLAN_SCATTER, 9, 0));
    recipes.push_back(plan(PLAN_SCATTER, 12, 11));
    // Four pairs ended early by the next pair number, one in each slot
    for (int k = 0; k < TRACK_SLOTS; k++) common.push_back(plan(PLAN_SHORT, random_range(1, 8)));
    // Two errors per codeword at positions whose every bit is seen at 0 and
    // at 1, and a burst at the end of one pair followed by errors at the
    // start of the next, which must not join it
    common.push_back(plan(PLAN_TWO, 13, 60));
    common.push_back(plan(PLAN_BURST, 476, 4));
    common.push_back(plan(PLAN_BURST, 0, 2));
    common.push_back(plan(PLAN_TWO, 87, 171));
    common.push_back(plan(PLAN_TWO, 184, 212));

    // Each pair read with the three slots after it ready
    full_reads   = 1;
    format_ahead = TRACK_SLOTS;
    error_phase(2, 4, common, recipes);
    full_reads   = 0;
    format_ahead = 2;
    common.delete();

    // Threshold edges: at the limit and one above
    recipes.delete();
    for (int k = 0; k < 2; k++) begin
      recipes.push_back(plan(PLAN_SCATTER, 4, 0));
      recipes.push_back(plan(PLAN_SCATTER, 0, 4));
      recipes.push_back(plan(PLAN_SCATTER, 5, 0));
      recipes.push_back(plan(PLAN_SCATTER, 0, 5));
      recipes.push_back(plan(PLAN_SCATTER, 4, 4));
      recipes.push_back(plan(PLAN_SCATTER, 3, 3));
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200), 6));
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200) + 1, 6));
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200), 7));
      recipes.push_back(plan(PLAN_BURST, 2 * random_range(0, 200) + 1, 7));
      recipes.push_back(plan(PLAN_BURST, 473, 7));
      recipes.push_back(plan(PLAN_BURST, 0, 6));
      recipes.push_back(plan(PLAN_CLEAN));
      recipes.push_back(plan(PLAN_SCATTER, 1, 1));
      recipes.push_back(plan(PLAN_CORRUPT, 1, 0));
      recipes.push_back(plan(PLAN_SCATTER, 2, 2));
    end
    error_phase(4, 6, common, recipes);

    recipes.delete();
    for (int k = 0; k < 4; k++) begin
      recipes.push_back(plan(PLAN_CLEAN));
      recipes.push_back(plan(PLAN_SCATTER, 1, 0));
      recipes.push_back(plan(PLAN_SCATTER, 0, 1));
      recipes.push_back(plan(PLAN_BURST, random_range(0, 470), 1));
    end
    error_phase(0, 0, common, recipes);

    recipes.delete();
    for (int k = 0; k < 4; k++) begin
      recipes.push_back(plan(PLAN_SCATTER, random_range(20, 60), random_range(3, 40)));
      recipes.push_back(plan(PLAN_BURST, random_range(0, 200), random_range(100, 250)));
      recipes.push_back(plan(PLAN_CORRUPT, 1, 0));
      recipes.push_back(plan(PLAN_SCATTER, 2, 1));
    end
    error_phase(255, 511, common, recipes);

    // Long bursts on every track against a limit of 64, one at the limit
    recipes.delete();
    for (int track = 0; track < TRACKS; track++) begin
      int length;
      length = track == TRACKS - 1 ? 64 : 65 + 25 * track;
      recipes.push_back(plan(PLAN_BURST, random_range(0, PAIR_BYTES - length), length));
    end
    error_phase(255, 64, common, recipes);

    set_limits(2, 4);
    // Reference reads of the two tracks of a bank in one cycle. The meetings
    // on bank 3 follow one another, each from an idle bank, and the one on
    // bank 7 is read back beside the first.
    quiesce();
    bank_read_meeting(3, 0, 2);
    bank_read_meeting(7, 1, 3);
    quiesce();
    for (int delay = 3; delay <= 4; delay++) begin
      bank_read_meeting(3, 0, delay);
      quiesce();
    end
    account();
    expect_running();
  endtask

  // ---------------------------------------------------------------------------
  // test=restart
  // ---------------------------------------------------------------------------

  localparam int AIM_RANDOM  = 0;
  localparam int AIM_BYTES   = 1;
  localparam int AIM_LOCATOR = 2;

  int aim_count     [3];
  int cause_count   [5];
  int mid_reference;
  int locator_window_stops;

  // Track of the die whose current pair is the furthest from its end, if
  // asked for one whose pair will send a record
  function automatic int reading_track(int die, bit with_record);
    int best, room;
    best = -1;
    room = -1;
    for (int lane = 0; lane < 8; lane++) begin
      int track;
      track = 8 * die + lane;
      if (read_index[track] >= 0 && PAIR_BYTES - read_position[track] > room &&
          (!with_record || pairs[read_index[track]].normal_cause != 0)) begin
        best = track;
        room = PAIR_BYTES - read_position[track];
      end
    end
    return best;
  endfunction

  task automatic restart_die(int die, longint deadline);
    int     aim, cause, target, index;
    longint stop_cycle;

    while (starts_done[die] <= 20 && cycle < deadline) begin
      // Run, then aim the stop
      aim   = read_period[die] == SLOW_READ_PERIOD ? AIM_RANDOM : random_range(0, 2);
      cause = random_chance(40) ? STOP_COMMAND : random_chance(65) ? STOP_LOCK : STOP_CLOCK;
      target = -1;
      index  = -1;
      if (aim == AIM_RANDOM) begin
        wait_cycles(random_range(100, 1300));
      end else begin
        for (int count = 0; target < 0 && count < 3000; count++) begin
          @(posedge core_tick);
          target = reading_track(die, aim == AIM_LOCATOR);
          if (target >= 0 && read_position[target] > 440) target = -1;
        end
        if (target < 0) begin
          aim = AIM_RANDOM;
        end else if (aim == AIM_BYTES) begin
          // Part of bytes 470 to 479 out of the FIFO, the rest not sent
          pause_at[target] = random_range(470, 479);
          while (read_index[target] >= 0 && read_position[target] < pause_at[target]) @(posedge core_tick);
          if (random_chance(50)) wait_cycles(DRAIN_CYCLES + 10);
        end else begin
          // After byte 479 has left the FIFO, before the record is out
          index = read_index[target];
          hold_next[target] = 1;
          while (pairs[index].end_cycle < 0 && read_index[target] == index) @(posedge core_tick);
          if (pairs[index].end_cycle >= 0) begin
            while (cycle < pairs[index].end_cycle + 3 + longint'(random_range(0, 7))) @(posedge core_tick);
            cause = STOP_LOCK;
          end
        end
      end
      aim_count[aim]++;
      cause_count[cause]++;
      for (int lane = 0; lane < 8; lane++)
        if (format_index[8 * die + lane] >= 0 && format_word[8 * die + lane] > 0) begin
          mid_reference++;
          break;
        end

      stop_cycle = cycle;
      die_stop(die, cause);
      if (aim == AIM_LOCATOR && index >= 0 && pairs[index].resolved &&
          pairs[index].seen_cause[4:3] == 0 && pairs[index].record_cycle > stop_cycle)
        locator_window_stops++;

      // Stopped, maybe with the clock gone and lock low as at a wrap turn
      if (random_chance(50)) read_lock[die] = 0;
      if (random_chance(50)) begin
        read_run[die] = 0;
        wait_cycles(random_range(20, 200));
      end
      wait_cycles(random_range(20, 120));
      restore_read_clock(die, random_chance(15) ? SLOW_READ_PERIOD : read_top_period);
      if (read_period[die] == SLOW_READ_PERIOD && random_chance(70)) die_start_probed(die);
      else                                                           die_start(die);
    end
  endtask

  // Read clock of three core periods, rising midway between core edges, so
  // that every lane of the die pops at the same phase
  task automatic lock_read_phase(int die);
    longint edges;
    read_run[die] = 0;
    while (!read_parked[die]) @(posedge core_tick);
    @(posedge core_tick);
    // Rounded down to whole pairs of picoseconds, so that both half periods
    // are exact and the phase drifts by no more than 1 ps a beat
    read_period[die] = $floor(1500.0 * core_period) / 500.0;
    read_lock[die]   = 1;
    read_phase[die]  = core_next_rise + core_period / 2.0 - $realtime;
    read_run[die]    = 1;
    edges = read_edges[die];
    while (read_edges[die] < edges + 4) @(posedge core_tick);
  endtask

  // Stops around the pop of byte 479. The eight lanes of the die end three
  // core cycles apart, so one stop finds the first lanes past byte 479 and
  // the last ones still reading. Each stop comes one cycle later than the one
  // before. Where a lane goes from cut to graded, the later stop has its
  // first cycle of STOPPED one cycle after that lane's pop of byte 479.
  task automatic stop_after_last_byte(int die);
    int last_boundary, moves;

    last_boundary = -1;
    moves         = 0;
    die_stop(die, STOP_COMMAND);
    for (int delay = 2; delay <= 6; delay++) begin
      int    base  [8];
      int    index [8];
      int    normal, boundary;
      real   origin;
      string outcome;

      lock_read_phase(die);
      die_start(die);
      for (int lane = 0; lane < 8; lane++) begin
        int track;
        track = 8 * die + lane;
        base[lane]         = track_pairs[track].size();
        format_left[track] = 1;
        format_next[track] = $realtime;
        start_after[track] = 1.0e12;
        plans[track].push_back(plan(PLAN_BURST, 470, 10));
      end
      format_enable = 1;
      for (int lane = 0; lane < 8; lane++) begin
        int track;
        track = 8 * die + lane;
        while (track_pairs[track].size() <= base[lane] ||
               pairs[track_pairs[track][base[lane]]].words < PAIR_WORDS)
          @(posedge core_tick);
        index[lane] = track_pairs[track][base[lane]];
      end
      origin = $realtime + tape_delay + 0.37;
      for (int lane = 0; lane < 8; lane++) start_after[8 * die + lane] = origin + lane * read_period[die];

      while (pairs[index[2]].end_cycle < 0) @(posedge core_tick);
      while (cycle < pairs[index[2]].end_cycle + delay) @(posedge core_tick);
      #(DRIVE_DELAY);
      die_stop(die, STOP_LOCK);
      wait_cycles(100);

      // Lanes that end earlier are graded, the rest are cut
      normal   = 0;
      boundary = -1;
      outcome  = "";
      for (int lane = 0; lane < 8; lane++) begin
        outcome = {outcome, $sformatf(" %03h", pairs[index[lane]].seen_cause)};
        if (!pairs[index[lane]].resolved) continue;
        if (pairs[index[lane]].seen_cause == 12'(1 << CAUSE_CUT)) begin
          if (boundary < 0) boundary = lane;
        end else if (boundary >= 0) begin
          fail($sformatf("stop %0d: lane %0d graded normally after lane %0d was cut", delay, lane, boundary));
        end else begin
          normal++;
        end
      end
      note($sformatf("lock low %0d cycles after byte 479 of lane 2 reached its FIFO, records by lane:%s",
                     delay, outcome));
      if (normal == 0 || boundary < 0) fail($sformatf("stop %0d missed the pair ends of the lanes", delay));
      if (last_boundary >= 0 && (boundary < last_boundary || boundary > last_boundary + 1))
        fail($sformatf("stop %0d: cut from lane %0d, one cycle earlier from lane %0d", delay, boundary,
                       last_boundary));
      if (last_boundary >= 0 && boundary == last_boundary + 1) begin
        moves++;
        note($sformatf("lane %0d graded normally with the stop one cycle after its byte 479", last_boundary));
      end
      last_boundary = boundary;
    end
    if (moves == 0) fail("no stop fell one cycle after a pop of byte 479");

    restore_read_clock(die, read_top_period);
    die_start(die);
  endtask

  // Word 0 of a pair taken while the die is stopped and its last word after
  // the start, then four pairs taken with read-back held back, so that the
  // last of them can want the first one's slot. Read-back must find each of
  // the four against its own reference.
  task automatic unread_slot_reuse(int track);
    int die, base, last;

    die = track / 8;
    die_stop(die, STOP_COMMAND);
    restore_read_clock(die, read_top_period);
    base = track_pairs[track].size();
    plans[track].push_back(plan(PLAN_CLEAN));
    plans[track].push_back(plan(PLAN_SCATTER, 1, 0));
    plans[track].push_back(plan(PLAN_BURST, 100, 6));
    plans[track].push_back(plan(PLAN_CLEAN));
    plans[track].push_back(plan(PLAN_SCATTER, 0, 3));
    format_left[track]  = 5;
    format_ahead        = 5;
    format_pause[track] = 30;
    format_next[track]  = $realtime;
    start_after[track]  = 1.0e12;
    format_enable       = 1;
    while (track_pairs[track].size() <= base || pairs[track_pairs[track][base]].words < 30)
      @(posedge core_tick);

    die_start(die);
    format_pause[track] = -1;
    while (track_pairs[track].size() < base + 5) @(posedge core_tick);
    last = track_pairs[track][base + 4];
    for (int k = 0; k < 3000 && pairs[last].words < PAIR_WORDS; k++) @(posedge core_tick);
    note($sformatf("track %0d: %0d words of the fifth pair taken before read-back", track, pairs[last].words));
    start_after[track] = $realtime;
    format_ahead       = 2;
  endtask

  task automatic test_restart();
    longint deadline;

    bring_up();
    failing_percent   = 55;
    tape_delay        = 18 * core_period;
    format_burst_low  = 20;
    format_burst_high = 60;
    format_pace       = 700.0 * core_period;
    gap_percent[0]    = 3;
    gap_percent[1]    = 3;
    mid_reference     = 0;
    locator_window_stops = 0;
    for (int k = 0; k < 3; k++) aim_count[k] = 0;
    for (int k = 0; k < 5; k++) cause_count[k] = 0;
    format_enable = 1;

    deadline = cycle + 50000;
    fork
      restart_die(0, deadline);
      restart_die(1, deadline);
    join
    for (int die = 0; die < 2; die++) begin
      note($sformatf("die %s: %0d stops and %0d restarts by cycle %0d", die_name(die),
                     stops_done[die], starts_done[die] - 1, cycle));
      if (starts_done[die] - 1 < 20)
        fail($sformatf("die %s restarted only %0d times within 50,000 core cycles", die_name(die),
                       starts_done[die] - 1));
    end
    note($sformatf("records by cycle %0d: %0d CUT, %0d UNREAD, %0d others, %0d against the expected outcome",
                   cycle, record_cut, record_unread, record_graded, record_misgraded));
    note($sformatf("stops: %0d random, %0d at bytes 470 to 479, %0d at a pair end (%0d seen inside the locator window)",
                   aim_count[AIM_RANDOM], aim_count[AIM_BYTES], aim_count[AIM_LOCATOR], locator_window_stops));
    note($sformatf("causes: %0d command, %0d lock, %0d clock; %0d stops with a reference pair in mid-transfer; probes %0d read, %0d unread",
                   cause_count[STOP_COMMAND], cause_count[STOP_LOCK], cause_count[STOP_CLOCK],
                   mid_reference, probes_read, probes_unread));

    // A die that its last restart left at 10 MHz is stopped and started again
    // at the top rate, so that the pairs on its tape are not drained at 10 MHz
    for (int die = 0; die < 2; die++)
      if (read_period[die] == SLOW_READ_PERIOD) begin
        die_stop(die, STOP_COMMAND);
        restore_read_clock(die, read_top_period);
        die_start(die);
      end

    // Directed stops and restarts on die A, and the slot reuse case on die B
    // at the same time
    quiesce();
    for (int track = 0; track < TRACKS; track++) format_left[track] = 0;
    format_pace    = 0.0;
    gap_percent[0] = 0;
    gap_percent[1] = 0;
    restore_read_clock(0, read_top_period);
    fork
      stop_after_last_byte(0);
      unread_slot_reuse(11);
    join
    quiesce();
    account();
  endtask

  // ---------------------------------------------------------------------------
  // test=backpressure
  // ---------------------------------------------------------------------------

  // Die A stopped, so that each pair begun on its tracks sends an UNREAD
  // record, and records taken about one in a hundred cycles. A failing pair
  // of track 15 is graded behind a full queue and a full set of these
  // records. Graded slots are served in rotating order (specification,
  // section 3.8), so no more than the other 63 slots and the 16 queue
  // entries can go ahead of its record.
  task automatic record_rotation();
    localparam int UNREAD_PAIRS = 11;
    localparam int AHEAD_BOUND  = 63 + 16;
    int track, base, index, ahead, taken;

    track = 15;
    die_stop(0, STOP_COMMAND);
    for (int t = 0; t < TRACKS; t++) format_left[t] = 0;
    plans[track].push_back(plan(PLAN_FAILING));
    format_left[track] = 1;
    format_next[track] = $realtime;
    start_after[track] = 1.0e12;
    base = track_pairs[track].size();
    format_enable = 1;
    while (track_pairs[track].size() <= base || pairs[track_pairs[track][base]].words < PAIR_WORDS)
      @(posedge core_tick);
    index = track_pairs[track][base];

    ready_percent = 0;
    start_after[track] = $realtime;
    for (int lane = 0; lane < 8; lane++) begin
      format_left[lane] = UNREAD_PAIRS;
      format_next[lane] = $realtime;
    end
    while (pairs[index].end_cycle < 0 || stall_run < 100) @(posedge core_tick);
    wait_cycles(40);

    taken = record_total;
    ready_percent = 1;
    while (!pairs[index].resolved && record_total - taken <= AHEAD_BOUND) @(posedge core_tick);
    ahead = record_total - taken - (pairs[index].resolved ? 1 : 0);
    ready_percent = 100;
    for (int lane = 0; lane < 8; lane++) format_left[lane] = 0;
    if (pairs[index].resolved)
      note($sformatf("track %0d pair %04h: %0d records sent ahead of its own", track, pairs[index].number, ahead));
    else
      fail($sformatf("track %0d pair %04h still waits after %0d other records", track, pairs[index].number, ahead));
    quiesce();
    die_start(0);
  endtask

  task automatic test_backpressure();
    longint hold_start;

    bring_up();
    failing_percent = 100;
    tape_delay      = 24 * core_period;
    format_enable   = 1;
    wait_cycles(3000);

    // Records held for five pair times: the queue and then the slots fill,
    // and the stream stalls for the last of them
    ready_percent = 0;
    stall_longest = 0;
    hold_start    = cycle;
    wait_cycles(5 * 1411);
    ready_percent = 100;
    note($sformatf("fmt_rec_ready low for %0d cycles, longest fmt_ref_ready stall %0d cycles",
                   cycle - hold_start, stall_longest));
    if (stall_longest < 1411) fail($sformatf("reference stream stalled only %0d cycles", stall_longest));
    quiesce();
    record_rotation();

    // Slowest read clocks, with records taken at random
    for (int die = 0; die < 2; die++) read_period[die] = SLOW_READ_PERIOD;
    for (int track = 0; track < TRACKS; track++) format_left[track] = 2;
    failing_percent = 60;
    ready_percent   = 30;
    format_enable   = 1;
    quiesce();
    ready_percent = 100;
    account();
    expect_running();
  endtask

  // ---------------------------------------------------------------------------
  // test=ringreset
  // ---------------------------------------------------------------------------

  // Ring reset at one beat of a frame of a kind, then a read and a write in
  // the first frames after it
  task automatic ring_reset_case(int kind, int offset, int length);
    int          frame, first, second;
    logic [31:0] value;
    longint      distance;
    string       sent;
    string       kind_name [3] = '{"a write to an unlisted address", "a read of ID", "a write for node 9"};

    case (kind)
      0:       frame = frame_new(header_of(1, REG_UNUSED), random_word());
      1:       frame = frame_new(header_of(0, REG_ID), 0);
      default: frame = frame_new(header_of(1, REG_SYM_LIMIT, 4'h9), random_word());
    endcase
    frame_reset_at[frame]  = offset;
    frame_reset_for[frame] = length;
    ring_queue.push_back(frame);
    while (frame_first[frame] < 0) @(posedge ring_tick);
    while (ring_edge < ring_reset_until - 3) @(posedge ring_tick);

    first  = frame_new(header_of(0, REG_STATUS), 0);
    second = frame_new(header_of(1, REG_SYM_LIMIT), 2);
    ring_queue.push_front(second);
    ring_queue.push_front(first);
    while (!frame_done[second]) @(posedge ring_tick);
    if (frame_acked[first] && frame_read[first][16] != 1)
      fail($sformatf("STATUS acknowledged with SHADOW_VALID low: %08h", frame_read[first]));
    ring_read(REG_SYM_LIMIT, value);
    distance = frame_first[first] - reset_release[reset_release.size() - 1];
    if (distance < 0) sent = {beats(distance), " before"};
    else              sent = {beats(distance), " after"};
    note($sformatf("ring reset in cycles %0d to %0d at beat %0d of %s, %0d tracks reading; STATUS read sent %s the release %s, SYM_LIMIT write after it %s, SYM_LIMIT then reads %0d",
                   ring_reset_cycles[0], ring_reset_cycles[1], offset, kind_name[kind], ring_reset_reading, sent,
                   acknowledged(frame_acked[first]), acknowledged(frame_acked[second]), value));
    if (value != 2) fail($sformatf("SYM_LIMIT reads %0d after a ring reset", value));
  endtask

  task automatic test_ringreset();
    logic [31:0] value, written;
    int          frame;

    bring_up();
    failing_percent = 30;
    stable_plans    = 1;
    format_enable   = 1;
    ring_background = 1;

    // Reset at each beat of each kind of frame, and in the idle beat after it
    for (int kind = 0; kind < 3; kind++)
      for (int offset = 0; offset <= 3; offset++)
        ring_reset_case(kind, offset, 1 + (offset + kind) % 3);

    // Reset in each cycle of a write handshake
    for (int delay = 0; delay <= 20; delay++) begin
      written = delay % 2 != 0 ? 32'h5A : 32'h2;
      ring_read(REG_SYM_LIMIT, value);
      frame = frame_new(header_of(1, REG_SYM_LIMIT), written);
      frame_reset_at[frame]  = 2 + delay;
      frame_reset_for[frame] = 2;
      ring_queue.push_back(frame);
      while (!frame_done[frame]) @(posedge ring_tick);
      repeat (40) @(posedge ring_tick);
      begin
        logic [31:0] after;
        ring_read(REG_SYM_LIMIT, after);
        if (after != value && after != written)
          fail($sformatf("SYM_LIMIT reads %02h after a ring reset during a write of %02h over %02h",
                         after, written, value));
        else if (frame_acked[frame] && delay >= 3 && after != written)
          fail($sformatf("acknowledged write of %02h lost to a ring reset %0d beats after its last data beat",
                         written, delay));
        else if (!frame_acked[frame] && frame_passed[frame] == 3 && after != value)
          fail($sformatf("write of %02h performed without acknowledge", written));
      end
    end
    ring_write_simple(REG_SYM_LIMIT, 2);

    // A write cut short by an idle beat is not performed
    frame = frame_new(header_of(1, REG_SYM_LIMIT), 32'h77, 2);
    ring_queue.push_back(frame);
    while (!frame_done[frame]) @(posedge ring_tick);
    repeat (30) @(posedge ring_tick);
    ring_read(REG_SYM_LIMIT, value);
    if (value != 2) fail($sformatf("a write of two beats changed SYM_LIMIT to %0d", value));

    ring_background = 0;
    note($sformatf("ring resets dropped %0d frames and cut %0d", ring_frames_dropped, ring_frames_cut));
    quiesce();
    account();
    expect_running();
  endtask

  // ---------------------------------------------------------------------------
  // test=resets
  // ---------------------------------------------------------------------------

  // STATUS once the shadows have surely seen the last command
  task automatic expect_state(int die, int state, int cause, string event_name);
    logic [31:0] status;
    repeat (45) @(posedge ring_tick);
    ring_read(REG_STATUS, status);
    if (status_state(status, die) != state || (cause >= 0 && status_cause(status, die) != cause))
      fail($sformatf("%s: die %s in state %0d with cause %0d, expected state %0d and cause %0d",
                     event_name, die_name(die), status_state(status, die), status_cause(status, die),
                     state, cause));
  endtask

  // The byte that finds a FIFO full comes one read edge after the FIFO took
  // its last entry, so the core has seen the lane full, or at most two bytes
  // short of it, before the stop
  task automatic expect_full_peak(int lane);
    logic [31:0] peak;
    ring_read(REG_PEAK_FILL, peak);
    for (int die = 0; die < 2; die++) begin
      int full;
      full = int'(peak[8 * die +: 6]);
      if (full < FIFO_DEPTH - 2 || full > FIFO_DEPTH)
        fail($sformatf("overflow of lane %0d: PEAK_FILL %08h, expected %0d to %0d for die %s", lane, peak,
                       FIFO_DEPTH - 2, FIFO_DEPTH, die_name(die)));
    end
  endtask

  // Each lane's FIFO run full by bytes with no reference, on both dies at once
  task automatic overflow_sweep();
    quiesce();
    for (int lane = 0; lane < 8; lane++) begin
      overflow_lane = '{lane, lane};
      ring_write_simple(REG_PEAK_FILL, 0);
      fork
        die_stop(0, STOP_OVERFLOW);
        die_stop(1, STOP_OVERFLOW);
      join
      expect_full_peak(lane);
      fork
        die_start(0);
        die_start(1);
      join
    end
    format_enable = 1;
  endtask

  // Domain commands in each state, on die A with no pair under way
  task automatic command_cases();
    real         end_time;
    int          while_starting;
    logic [31:0] status;

    quiesce();
    hold_die(0);
    die_stop(0, STOP_LOCK);
    ring_write(REG_CONTROL, 32'h1, end_time);
    expect_state(0, 0, STOP_LOCK, "stop while stopped");
    ring_write(REG_CONTROL, 32'h2, end_time);
    expect_state(0, 0, STOP_LOCK, "start with lock low");
    read_lock[0] = 1;
    read_run[0]  = 0;
    while (!read_parked[0]) @(posedge core_tick);
    wait_cycles(2 * CLOCK_LOSS_CYCLES);
    ring_write(REG_CONTROL, 32'h2, end_time);
    expect_state(0, 0, STOP_LOCK, "start with the clock stopped");
    restore_read_clock(0, read_top_period);
    ring_write(REG_CONTROL, 32'h3, end_time);
    wait_state(0, 3'b100, status);
    ring_write(REG_CONTROL, 32'h2, end_time);
    expect_state(0, DOMAIN_RUNNING, STOP_LOCK, "start while running");
    ring_write(REG_CONTROL, 32'h3, end_time);
    expect_state(0, 0, STOP_COMMAND, "start and stop together while running");

    // Lock lost at several moments after a start at the slowest read clock.
    // A start taken before lock falls ends with cause 2, one taken after it
    // was never taken and leaves cause 1.
    while_starting = 0;
    for (int step = 0; step < 4; step++) begin
      int frame;
      restore_read_clock(0, SLOW_READ_PERIOD);
      if (step > 0) begin
        ring_write(REG_CONTROL, 32'h2, end_time);
        wait_state(0, 3'b100, status);
        ring_write(REG_CONTROL, 32'h1, end_time);
        expect_state(0, 0, STOP_COMMAND, "stop by command");
      end
      frame = frame_new(header_of(1, REG_CONTROL), 32'h2);
      ring_queue.push_back(frame);
      while (frame_end_time[frame] < 0.0) @(posedge core_tick);
      #((1.5 + step) * SLOW_READ_PERIOD);
      read_lock[0] = 0;
      while (!frame_done[frame]) @(posedge ring_tick);
      repeat (45) @(posedge ring_tick);
      ring_read(REG_STATUS, status);
      if (status_state(status, 0) != 0 ||
          !(status_cause(status, 0) inside {STOP_COMMAND, STOP_LOCK}))
        fail($sformatf("lock lost %0.0f ns after a start: STATUS %08h", (1.5 + step) * SLOW_READ_PERIOD, status));
      if (status_cause(status, 0) == STOP_LOCK) while_starting++;
      read_lock[0] = 1;
    end
    note($sformatf("lock lost after a start: %0d of 4 starts taken first", while_starting));

    restore_read_clock(0, read_top_period);
    die_start(0);
    format_enable = 1;
  endtask

  // Byte 0 of a pair at the FIFO head in the cycle after byte 479 of the
  // pair before. The core clock is held while the read channel delivers the
  // last ten bytes of the first pair and the first ten of the second, and the
  // track then pops them back to back. Errors lie in the first pair only.
  task automatic pops_at_pair_boundary(int track);
    int die, base, first, second;

    die = track / 8;
    quiesce();
    for (int t = 0; t < TRACKS; t++) format_left[t] = 0;
    base = track_pairs[track].size();
    plans[track].push_back(plan(PLAN_BURST, 472, 8));
    plans[track].push_back(plan(PLAN_CLEAN));
    format_left[track] = 2;
    format_next[track] = $realtime;
    hold_next[track]   = 1;
    format_enable      = 1;
    while (track_pairs[track].size() < base + 2 || pairs[track_pairs[track][base + 1]].words < PAIR_WORDS)
      @(posedge core_tick);
    first  = track_pairs[track][base];
    second = track_pairs[track][base + 1];
    hold_next[track] = 0;

    while (read_index[track] != first || read_position[track] < PAIR_BYTES - 10) @(posedge core_tick);
    core_held = 1;
    while (read_index[track] != second || read_position[track] < 10) @(posedge read_tick[die]);
    core_held = 0;
    quiesce();
    if (pairs[second].start_time - pairs[first].end_time > 1.5 * read_period[die])
      fail("the read channel left a gap between the two pairs");
    note($sformatf("pairs popped back to back on track %0d: records %03h and %03h", track,
                   pairs[first].seen_cause, pairs[second].seen_cause));
    for (int t = 0; t < TRACKS; t++) format_left[t] = -1;
  endtask

  // Byte 478 of a pair lost to a full FIFO, with byte 479 and the next pair
  // right behind it. The core clock is held while bytes 446 to 477 fill the
  // FIFO and released once byte 477 is at the pins, so that the first pops
  // free an entry in time for byte 479. The pair must be cut before a byte
  // from behind the gap can complete it.
  task automatic overflow_at_end(int track);
    int          die, base, first, second;
    logic [31:0] status, peak;

    die = track / 8;
    quiesce();
    for (int t = 0; t < TRACKS; t++) format_left[t] = 0;
    base = track_pairs[track].size();
    plans[track].push_back(plan(PLAN_CLEAN));
    plans[track].push_back(plan(PLAN_CLEAN));
    format_left[track] = 2;
    format_next[track] = $realtime;
    pause_at[track]    = PAIR_BYTES - 34;
    format_enable      = 1;
    while (track_pairs[track].size() < base + 2 || pairs[track_pairs[track][base + 1]].words < PAIR_WORDS)
      @(posedge core_tick);
    first  = track_pairs[track][base];
    second = track_pairs[track][base + 1];
    while (read_index[track] != first || read_position[track] != pause_at[track]) @(posedge core_tick);
    ring_write_simple(REG_PEAK_FILL, 0);
    wait_cycles(120);

    die_phase[die] = PHASE_STOPPING;
    core_held      = 1;
    #(2 * core_period);
    pause_at[track] = -1;
    do begin
      @(posedge read_tick[die]);
      #0.5;
    end while (pairs[first].captured < PAIR_BYTES - 2);
    core_held = 0;
    wait_cycles(40);

    read_live[die] = 0;
    for (int lane = 0; lane < 8; lane++) begin
      drive_valid[8 * die + lane] = 0;
      read_valid[die][lane]       = 0;
      read_index[8 * die + lane]  = -1;
    end
    pairs[first].readable  = 0;
    pairs[first].allowed   = 3'b010;
    pairs[second].readable = 0;
    pairs[second].allowed  = 3'b100;
    die_phase[die] = PHASE_STOPPED;
    stops_done[die]++;
    take_deferred(die);
    wait_state(die, 3'b001, status);
    if (status_cause(status, die) != STOP_OVERFLOW)
      fail($sformatf("overflow at byte 478: die %s stopped with cause %0d", die_name(die),
                     status_cause(status, die)));

    ring_read(REG_PEAK_FILL, peak);
    note($sformatf("overflow at byte 478 of track %0d: PEAK_FILL %08h, records %03h and %03h", track, peak,
                   pairs[first].seen_cause, pairs[second].seen_cause));
    if (int'(peak[die * 8 +: 6]) < FIFO_DEPTH - 2)
      fail($sformatf("the FIFO of track %0d never ran full: PEAK_FILL %08h", track, peak));

    die_start(die);
    for (int t = 0; t < TRACKS; t++) format_left[t] = -1;
  endtask

  // A start taken while the read clock is held. STATUS can't show STARTING
  // within the 32 core cycles after which a held clock counts as lost, so the
  // core clock keeps one edge in HOLD_STRETCH (444 to 500 ns apart) during the
  // hold, and the read clock runs again only once STATUS shows STARTING. Two
  // edges then open the gate and two gated edges release the domain reset, so
  // bytes offered at the third and fourth edge must not be taken (interface
  // specification, section 9). The lane's next pair has three errors in
  // codeword 0 and must send its SYMBOLS record.
  task automatic start_with_clock_held(int die, int lane);
    logic [31:0] status;
    int          track, index, reads;
    longint      held_from, held_for, resumed, edges;

    track = 8 * die + lane;
    quiesce();
    die_stop(die, STOP_COMMAND);
    restore_read_clock(die, read_top_period);
    hold_die(die);

    // Hold, start, STARTING seen
    core_stretch  = HOLD_STRETCH;
    read_run[die] = 0;
    wait (read_parked[die]);
    held_from = cycle;
    ring_write_simple(REG_CONTROL, die == 0 ? 32'h2 : 32'h8);
    reads = 0;
    do begin
      ring_read(REG_STATUS, status);
      reads++;
    end while (status_state(status, die) == 0 && status_cause(status, die) == STOP_COMMAND && reads < 40);
    held_for     = cycle - held_from;
    core_stretch = 1;
    if (status_state(status, die) != 1) begin
      fail($sformatf("start with the read clock held on die %s: STATUS %08h after %0d reads in %0d core cycles",
                     die_name(die), status, reads, held_for));
      restore_read_clock(die, read_top_period);
      die_start(die);
      format_enable = 1;
      return;
    end

    // Resume, with bytes at the third and fourth edge
    read_phase[die] = random_range(1000, int'(1000.0 * read_top_period) - 4500) / 1000.0;
    read_run[die]   = 1;
    resumed = cycle;
    edges   = read_edges[die];
    do begin
      @(posedge read_tick[die]);
      #0.5;
    end while (read_edges[die] < edges + 2);
    garbage[track] = 1;
    do begin
      @(posedge read_tick[die]);
      #0.5;
    end while (read_edges[die] < edges + 4);
    garbage[track] = 0;
    release_die(die);

    // First pair after the start, read and graded before any later stop
    plans[track].push_front(plan(PLAN_SCATTER, 3, 0));
    index = -1;
    format_enable = 1;
    while (index < 0) begin
      @(posedge core_tick);
      for (int i = track_pairs[track].size() - 1; i >= 0; i--)
        if (pairs[track_pairs[track][i]].begin_cycle > resumed) index = track_pairs[track][i];
    end
    while (pairs[index].captured < PAIR_BYTES) @(posedge core_tick);
    for (int k = 0; k < 300 && !pairs[index].resolved; k++) @(posedge core_tick);
    if (!pairs[index].resolved)
      fail($sformatf("track %0d pair %04h, the first after a start with the read clock held, sent no record",
                     track, pairs[index].number));
    note($sformatf("start with the read clock held on die %s: STARTING seen after %0d STATUS reads, %0d core cycles into the hold; clock resumed at cycle %0d with bytes at its third and fourth edge; track %0d pair %04h record %03h, expected %03h",
                   die_name(die), reads, held_for, resumed, track, pairs[index].number, pairs[index].seen_cause,
                   pairs[index].normal_cause));
  endtask

  task automatic test_resets();
    logic [31:0] value;
    int          frame;
    longint      release_edge;

    bring_up();
    failing_percent = 30;
    stable_plans    = 1;
    tape_delay      = 24 * core_period;
    format_enable   = 1;
    while (reading_tracks() < TRACKS) @(posedge core_tick);

    // Ring reset alone in mid-traffic, frames at once after it
    ring_background = 1;
    ring_reset_case(2, 1, 3);
    ring_background = 0;
    wait_cycles(300);

    // Ring reset with a header lost: its data beats must not come out
    frame = frame_new(header_of(1, REG_SYM_LIMIT), 32'h3C);
    frame_reset_at[frame]  = 0;
    frame_reset_for[frame] = 1;
    ring_queue.push_back(frame);
    while (!frame_done[frame]) @(posedge ring_tick);
    if (frame_passed[frame] != 0) fail("a beat of a frame whose header was lost came out");
    repeat (30) @(posedge ring_tick);
    ring_read(REG_SYM_LIMIT, value);
    if (value != 2) fail($sformatf("SYM_LIMIT reads %0d after a write whose header was lost", value));

    // Ring reset during a register write
    for (int delay = 0; delay < 8; delay++) begin
      frame = frame_new(header_of(1, REG_BURST_LIMIT), delay % 2 != 0 ? 32'h1A5 : 32'h4);
      frame_reset_at[frame]  = 2 + delay;
      frame_reset_for[frame] = 1 + delay % 2;
      ring_queue.push_back(frame);
      while (!frame_done[frame]) @(posedge ring_tick);
      repeat (40) @(posedge ring_tick);
      ring_read(REG_BURST_LIMIT, value);
      if (value != 4 && value != 32'h1A5)
        fail($sformatf("BURST_LIMIT reads %03h after a ring reset during a write", value));
      ring_write_simple(REG_BURST_LIMIT, 4);
    end
    expect_running();
    stable_plans = 0;

    // Each read domain stopped as its reset. The probed start has references
    // ready, so byte 0 is offered at the first read edge after RUNNING shows.
    for (int die = 0; die < 2; die++) begin
      longint stop_sent, stopped, running;
      int     reading, first;
      real    running_time;
      string  outcome;

      stop_sent = cycle;
      reading   = reading_tracks(die);
      die_stop(die, STOP_COMMAND);
      stopped = cycle;
      wait_cycles(200);
      tape_delay = 0.0;
      die_start_probed(die);
      running      = cycle;
      running_time = $realtime;

      // First byte taken after the domain reset
      first = -1;
      while (first < 0) begin
        @(posedge core_tick);
        for (int index = 0; index < pair_count; index++)
          if (pairs[index].track / 8 == die && pairs[index].start_count >= 0 &&
              pairs[index].start_time > running_time &&
              (first < 0 || pairs[index].start_time < pairs[first].start_time))
            first = index;
      end
      while (pairs[first].captured < PAIR_BYTES) @(posedge core_tick);
      for (int k = 0; k < 300 && !pairs[first].resolved; k++) @(posedge core_tick);
      if (pairs[first].resolved)               outcome = $sformatf("record %03h", pairs[first].seen_cause);
      else if (pairs[first].normal_cause == 0) outcome = "passed";
      else                                     outcome = "no record yet";
      note($sformatf("domain reset of die %s: stop sent in cycle %0d with %0d tracks reading, STOPPED seen in cycle %0d, RUNNING seen in cycle %0d; byte 0 of track %0d pair %04h at the pins %0.0f ns later, %s",
                     die_name(die), stop_sent, reading, stopped, running, pairs[first].track,
                     pairs[first].number, pairs[first].start_time - running_time, outcome));
      tape_delay = 24 * core_period;
    end

    // Read clock stopped with lock high: the domain stops by clock loss
    wait_cycles(700);
    die_stop(1, STOP_CLOCK);
    wait_cycles(100);
    restore_read_clock(1, read_top_period);
    die_start(1);

    // Bytes on a lane with no reference fill its FIFO and stop the domain
    wait_cycles(700);
    overflow_sweep();
    command_cases();
    pops_at_pair_boundary(6);
    overflow_at_end(5);
    start_with_clock_held(0, 2);
    start_with_clock_held(1, 5);

    // References begun while the domain is starting, at a 10 MHz read clock
    wait_cycles(600);
    die_stop(0, STOP_LOCK);
    restore_read_clock(0, SLOW_READ_PERIOD);
    die_start_probed(0);
    note($sformatf("pairs begun in start windows: %0d compared, %0d unread", probes_read, probes_unread));
    if (probes_read == 0) fail("no pair begun in a start window was compared");
    while (reading_tracks() < TRACKS) @(posedge core_tick);

    // Core reset with word 23 of a pair offered, a ring write at once after it
    core_reset_at_word(23, 6);
    release_edge = ring_edge;
    frame = frame_new(header_of(1, REG_SYM_LIMIT), 32'h9);
    ring_queue.push_front(frame);
    while (!frame_done[frame]) @(posedge ring_tick);
    ring_read(REG_SYM_LIMIT, value);
    note($sformatf("%s; SYM_LIMIT write %s after the release %s, SYM_LIMIT then reads %0d",
                   core_reset_text(), beats(frame_first[frame] - release_edge), acknowledged(frame_acked[frame]),
                   value));
    if (value != (frame_acked[frame] ? 9 : 2))
      fail($sformatf("SYM_LIMIT reads %0d after a write at the end of a core reset (%s)",
                     value, frame_acked[frame] ? "acknowledged" : "not acknowledged"));
    ring_write_simple(REG_SYM_LIMIT, 2);
    ring_read(REG_STATUS, value);
    if (value != 32'h0001_0000) fail($sformatf("STATUS reads %08h after a core reset", value));

    // Die A, stopped by the reset, runs at full speed again
    restore_read_clock(0, read_top_period);
    wait_cycles(400);
    fork
      die_start(0);
      die_start(1);
    join
    wait_cycles(2000);

    quiesce();
    account();
    expect_running();
  endtask

  // ---------------------------------------------------------------------------
  // test=xcheck
  // ---------------------------------------------------------------------------

  // A start performed at once after a core reset, with both read clocks
  // stopped since well before it, must be ignored, because no toggle has been
  // seen. The toggle monitor must not carry the level at which its clock
  // stopped across the reset, so the case is run once after an even and once
  // after an odd number of edges of each clock.
  task automatic start_after_reset_without_clock();
    logic [31:0] status;
    int          frame;
    longint      release_edge;

    for (int round = 0; round < 2; round++) begin
      for (int die = 0; die < 2; die++) begin
        read_run[die] = 0;
        while (!read_parked[die]) @(posedge core_tick);
        if (read_edges[die] % 2 != round) begin
          read_run[die] = 1;
          @(posedge read_tick[die]);
          read_run[die] = 0;
          while (!read_parked[die]) @(posedge core_tick);
        end
      end
      wait_cycles(2 * CLOCK_LOSS_CYCLES);

      @(posedge core_tick);
      #(DRIVE_DELAY);
      rst_core_n = 0;
      core_reset_hold(6);
      release_edge = ring_edge;
      repeat (2) @(posedge ring_tick);
      frame = frame_new(header_of(1, REG_CONTROL), 32'hA);
      ring_queue.push_front(frame);
      while (!frame_done[frame]) @(posedge ring_tick);
      repeat (45) @(posedge ring_tick);
      ring_read(REG_STATUS, status);
      note($sformatf("start %0d beats after a core reset with the read clocks stopped after %0d and %0d edges %s, STATUS %08h",
                     frame_first[frame] - release_edge, read_edges[0], read_edges[1],
                     acknowledged(frame_acked[frame]), status));
      if (!frame_acked[frame]) fail("start after a core reset not acknowledged, so the case did not run");
      if (status != 32'h0001_0000)
        fail($sformatf("start after a core reset taken with the read clocks stopped: STATUS %08h", status));
    end
  endtask

  task automatic test_xcheck();
    logic [31:0] value;

    bring_up();
    ring_read(REG_PEAK_FILL, value);
    if (value != 0) fail($sformatf("PEAK_FILL reads %08h after the core reset, before any byte was sent", value));

    failing_percent = 50;
    tape_delay      = 24 * core_period;
    for (int track = 0; track < TRACKS; track++) format_left[track] = 2;
    format_enable = 1;
    wait_cycles(600);

    // Core reset in mid-pair, then a pair on every track after the restart
    core_reset_at_word(23, 4);
    for (int track = 0; track < TRACKS; track++) format_left[track] = 2;
    ring_write_simple(REG_SYM_LIMIT, 2);
    fork
      die_start(0);
      die_start(1);
    join
    note(core_reset_text());
    quiesce();
    account();
    expect_running();
    start_after_reset_without_clock();
  endtask

  // ---------------------------------------------------------------------------
  // test=intake
  // ---------------------------------------------------------------------------

  localparam int PASS_TRACK    = 0;
  localparam int RELEASE_TRACK = 2;
  localparam int ONTIME_TRACK  = 3;
  localparam int SKIP_TRACK    = 4;
  localparam int FILL_WORDS    = 8;
  localparam int BANK_WAIT     = 2;
  localparam int WAIT_LIMIT    = 400;

  int     fill_track;
  longint pass_stalls [$];

  // The simulator ends the run only at the end of the time step, so the
  // caller waits here instead of going on to checks that no longer apply
  task automatic stop_run();
    finish_run();
    @(posedge core_tick);
  endtask

  function automatic void offer(int track, int count, longint from = 0);
    for (int k = 0; k < count; k++) begin
      script_track.push_back(track);
      script_from.push_back(from);
    end
  endfunction

  // Words of the second pairs of die B, whose banks see no read while they
  // are offered, so they can wait only behind word 0
  function automatic void offer_fill(int count, longint from = 0);
    for (int k = 0; k < count; k++) begin
      offer(fill_track, 1, from);
      fill_track = fill_track == TRACKS - 1 ? TRACKS / 2 : fill_track + 1;
    end
  endfunction

  task automatic script_drain();
    while ((script_track.size() > 0 || presented) && stall_run < WAIT_LIMIT) @(posedge core_tick);
    if (stall_run >= WAIT_LIMIT) begin
      fail($sformatf("reference stream stopped: word of track %0d offered for %0d cycles", present_track,
                     WAIT_LIMIT));
      stop_run();
    end
  endtask

  function automatic longint stall_runs(output int longest);
    int run;
    longest = 0;
    run     = 0;
    foreach (stall_cycle[k]) begin
      run = k > 0 && stall_cycle[k] == stall_cycle[k - 1] + 1 ? run + 1 : 1;
      if (run > longest) longest = run;
    end
    return stall_cycle.size();
  endfunction

  function automatic void expect_no_stall(string phase);
    if (stall_cycle.size() > 0)
      fail($sformatf("%s: fmt_ref_ready low in cycle %0d with a free slot and no bank read (%0d cycles in all)",
                     phase, stall_cycle[0], stall_cycle.size()));
    stall_cycle.delete();
  endfunction

  // The stream stalls once, behind word 0 of the given pair, and takes its
  // next word in cycle resume_due, or by then when only a bound is known
  function automatic void expect_resume(string event_name, int index, longint resume_due, bit exact,
                                        longint stalls [$]);
    longint taken, first, last;
    taken = pairs[index].begin_cycle;
    if (stalls.size() == 0) begin
      if (exact) fail($sformatf("%s: word 0 of track %0d taken in cycle %0d did not wait for its slot",
                                event_name, pairs[index].track, taken));
      else note($sformatf("%s: word 0 of track %0d taken in cycle %0d without a wait (bound %0d)",
                          event_name, pairs[index].track, taken, resume_due));
      return;
    end
    first = stalls[0];
    last  = stalls[stalls.size() - 1];
    if (last - first + 1 != stalls.size() || first <= taken)
      fail($sformatf("%s: fmt_ref_ready low in cycles %0d to %0d apart from the wait of word 0 taken in cycle %0d",
                     event_name, first, last, taken));
    if (exact ? last + 1 != resume_due : last + 1 > resume_due)
      fail($sformatf("%s: stream moves again in cycle %0d behind word 0 of track %0d, due %s cycle %0d",
                     event_name, last + 1, pairs[index].track, exact ? "in" : "by", resume_due));
    note($sformatf("%s: word 0 of track %0d taken in cycle %0d, %0d words behind it, stalled %0d to %0d, due %0d",
                   event_name, pairs[index].track, taken, first - taken - 1, first, last, resume_due));
  endfunction

  // Byte 479 enters its FIFO in cycle end and is popped in cycle end + 2, or
  // a cycle later when that is not the track's engine turn. A shared engine
  // serves its two tracks on alternate cycles, so a graded record of the
  // track, valid 12 cycles after its pop, gives the parity of its turns.
  function automatic longint pop_cycle(longint end_cycle, longint turn);
    return (end_cycle + 2) % 2 == turn % 2 ? end_cycle + 2 : end_cycle + 3;
  endfunction

  function automatic longint turn_of(int index, string event_name);
    longint pop;
    pop = pairs[index].record_cycle - 12;
    if (!pairs[index].resolved || pop - pairs[index].end_cycle < 2 || pop - pairs[index].end_cycle > 3)
      fail($sformatf("%s: track %0d pair %04h record in cycle %0d after byte 479 in cycle %0d, not 14 or 15 cycles",
                     event_name, pairs[index].track, pairs[index].number, pairs[index].record_cycle,
                     pairs[index].end_cycle));
    return pop;
  endfunction

  // No other record queued ahead, so the record leaves its slot in the cycle
  // before it is valid
  function automatic void expect_alone(int index, string event_name);
    for (int other = 0; other < pair_count; other++)
      if (other != index && pairs[other].resolved &&
          pairs[other].record_cycle >= pairs[index].record_cycle - 16 &&
          pairs[other].record_cycle <= pairs[index].record_cycle)
        fail($sformatf("%s: record of track %0d in cycle %0d is not alone in the queue", event_name,
                       pairs[other].track, pairs[other].record_cycle));
  endfunction

  // A graded pair's record, which the waits below must see
  task automatic wait_record(int index, string event_name);
    for (int k = 0; k < WAIT_LIMIT && !pairs[index].resolved; k++) @(posedge core_tick);
    if (!pairs[index].resolved) begin
      fail($sformatf("%s: no record of track %0d pair %04h", event_name, pairs[index].track, pairs[index].number));
      stop_run();
    end
  endtask

  task automatic test_intake();
    int     skip_one, skip_next, release_first, release_next, ontime_first, ontime_next, pass_first, pass_next;
    longint due, pop, free_cycle, end_cycle;
    int     count, longest;

    bring_up();
    tape_delay = 12 * core_period;
    fill_track = TRACKS / 2;
    for (int track = 0; track < TRACKS; track++) begin
      start_after[track] = 1.0e12;
      plans[track].push_back(plan(PLAN_RANDOM));
      if (track >= TRACKS / 2) plans[track].push_back(plan(PLAN_RANDOM));
    end
    plans[PASS_TRACK]    = '{plan(PLAN_CLEAN), plan(PLAN_SHORT, 1), plan(PLAN_SHORT, 1), plan(PLAN_SHORT, 1),
                             plan(PLAN_FAILING)};
    plans[RELEASE_TRACK] = '{plan(PLAN_FAILING), plan(PLAN_SHORT, 1), plan(PLAN_SHORT, 1), plan(PLAN_CLEAN),
                             plan(PLAN_RANDOM)};
    plans[ONTIME_TRACK]  = '{plan(PLAN_FAILING), plan(PLAN_SHORT, 1), plan(PLAN_SHORT, 1), plan(PLAN_CLEAN),
                             plan(PLAN_RANDOM)};
    plans[SKIP_TRACK]    = '{plan(PLAN_SHORT, 2), plan(PLAN_CLEAN), plan(PLAN_SHORT, 1), plan(PLAN_SHORT, 1),
                             plan(PLAN_RANDOM)};
    script_on = 1;

    // Full rate on all 16 tracks, read-back held. Successive words go to
    // different banks, so a write that waits behind a read in its bank's
    // write register never holds up the next word.
    for (int word = 0; word < PAIR_WORDS; word++)
      for (int k = 0; k < TRACKS; k++) begin
        int track;
        track = 2 * (k % 8) + k / 8;
        if (track != SKIP_TRACK || word < 2) offer(track, 1);
      end
    script_drain();
    expect_no_stall("full rate, 16 tracks");
    for (int track = TRACKS / 2; track < TRACKS; track++) start_after[track] = $realtime;

    // Runs of one track, word 59 followed by word 0 into a free slot, until
    // the four slots of each track below are in use
    offer(SKIP_TRACK, PAIR_WORDS + 2);
    offer(PASS_TRACK, 3);
    offer(RELEASE_TRACK, 2 + PAIR_WORDS - 1);
    offer(ONTIME_TRACK, 2 + PAIR_WORDS - 1);
    script_drain();
    expect_no_stall("runs of one track");

    // Read-back of the first pairs, their ends spaced apart
    release_first = track_pairs[RELEASE_TRACK][0];
    ontime_first  = track_pairs[ONTIME_TRACK][0];
    pass_first    = track_pairs[PASS_TRACK][0];
    start_after[RELEASE_TRACK] = $realtime + 20 * read_period[0];
    start_after[ONTIME_TRACK]  = $realtime + 60 * read_period[0];
    start_after[PASS_TRACK]    = $realtime + 100 * read_period[0];

    // Word 0 behind an UNREAD slot, which frees once the read pointer skips it.
    // The skip must be done by the time the next pair's byte 0 can be popped,
    // at most three cycles after it enters its FIFO.
    for (int track = TRACKS / 2; track < TRACKS; track++)
      while (pairs[track_pairs[track][0]].captured < PAIR_BYTES) @(posedge core_tick);
    wait_cycles(FILL_WORDS);
    skip_one = track_pairs[SKIP_TRACK][1];
    start_cycle[skip_one] = -1;
    offer(SKIP_TRACK, 1);
    offer_fill(FILL_WORDS);
    wait_cycles(FILL_WORDS);
    start_after[SKIP_TRACK] = $realtime;
    for (int k = 0; k < WAIT_LIMIT && start_cycle[skip_one] < 0; k++) @(posedge core_tick);
    script_drain();
    skip_next = track_pairs[SKIP_TRACK][4];
    expect_resume("skip", skip_next, start_cycle[skip_one] + 3 + 2, 0, stall_cycle);
    stall_cycle.delete();

    // Word 59 and word 0 back to back into a full track, freed by the
    // scanner's release of a graded slot: the record moves into the queue in
    // the cycle before it is valid, and word 0 is taken in the next cycle
    while (pairs[release_first].captured < PAIR_BYTES - 10) @(posedge core_tick);
    offer(RELEASE_TRACK, 2);
    offer_fill(FILL_WORDS);
    wait_record(release_first, "release");
    script_drain();
    release_next = track_pairs[RELEASE_TRACK][4];
    expect_alone(release_first, "release");
    expect_resume("release", release_next, pairs[release_first].record_cycle + 1, 1, stall_cycle);
    stall_cycle.delete();
    pop = turn_of(release_first, "release");

    // Word 0 offered in the very cycle in which its slot is released. The
    // sibling track of the bank takes its turns on the other parity.
    for (int k = 0; k < 4 * PAIR_BYTES * 4 && pairs[ontime_first].end_cycle < 0; k++) @(posedge core_tick);
    end_cycle  = pairs[ontime_first].end_cycle;
    free_cycle = pop_cycle(end_cycle, pop + 1) + 11;
    offer(ONTIME_TRACK, 1, free_cycle - 1);
    offer(ONTIME_TRACK, 1, free_cycle);
    offer_fill(FILL_WORDS, free_cycle);
    wait_record(ontime_first, "on time");
    script_drain();
    ontime_next = track_pairs[ONTIME_TRACK][4];
    expect_alone(ontime_first, "on time");
    if (pairs[ontime_first].record_cycle != free_cycle + 1 || pairs[ontime_next].begin_cycle != free_cycle)
      fail($sformatf("on time: word 0 in cycle %0d, slot released in cycle %0d, not the same cycle",
                     pairs[ontime_next].begin_cycle, pairs[ontime_first].record_cycle - 1));
    expect_no_stall("word 0 as its slot frees");
    note($sformatf("on time: word 0 of track %0d taken in cycle %0d, as its slot is released", ONTIME_TRACK,
                   free_cycle));

    // Word 0 behind a pair that passes, so its slot frees at the grade, ten
    // cycles after the pop of byte 479
    for (int k = 0; k < 4 * PAIR_BYTES * 4 && pairs[pass_first].captured < PAIR_BYTES - 10; k++)
      @(posedge core_tick);
    offer(PASS_TRACK, 1);
    offer_fill(FILL_WORDS);
    for (int k = 0; k < 4 * PAIR_BYTES * 4 && pairs[pass_first].end_cycle < 0; k++) @(posedge core_tick);
    script_drain();
    pass_stalls = stall_cycle;
    stall_cycle.delete();

    // Every pair completed at full rate, with read-back running
    for (int track = 0; track < TRACKS; track++) begin
      int index;
      index = format_index[track];
      if (index >= 0) offer(track, PAIR_WORDS - pairs[index].words);
    end
    for (int track = TRACKS / 2; track < TRACKS; track++)
      if (track_pairs[track].size() < 2) offer(track, PAIR_WORDS);
    for (int track = 0; track < TRACKS; track++) start_after[track] = $realtime;
    script_drain();
    count = stall_runs(longest);
    note($sformatf("fmt_ref_ready low in %0d cycles of bank reads, at most %0d in a row", count, longest));
    if (longest > BANK_WAIT)
      fail($sformatf("fmt_ref_ready low for %0d cycles in a row with no word 0 waiting", longest));
    stall_cycle.delete();
    script_on = 0;
    quiesce();
    account();
    expect_running();

    // The pass, checked once the failing pair after it gives the turn parity
    pass_next = track_pairs[PASS_TRACK][4];
    pop = turn_of(pass_next, "pass");
    if (!isolated(pass_next)) fail("pass: the pair that gives the turn parity ended beside another");
    due = pop_cycle(pairs[pass_first].end_cycle, pop) + 10 + 2;
    expect_resume("pass", pass_next, due, 1, pass_stalls);
  endtask

  // ---------------------------------------------------------------------------
  // test=testclock
  // ---------------------------------------------------------------------------

  // Every pair counted out to the formatter has all of its words taken
  task automatic wait_references();
    bit waiting;
    do begin
      @(posedge core_tick);
      waiting = presented;
      for (int track = 0; track < TRACKS; track++)
        if (format_left[track] > 0 || format_index[track] >= 0) waiting = 1;
    end while (waiting);
  endtask

  // A domain started in test mode stays in STARTING, so the pairs are taken
  // with the domains stopped and checked through their UNREAD records
  task automatic test_testclock();
    logic [31:0] value;
    real         end_time;
    int          frame;

    bring_up(0);
    if (errors > 0) finish_run();
    set_limits(3, 4);

    // One pair per track taken while both domains are stopped
    for (int track = 0; track < TRACKS; track++) format_left[track] = 1;
    format_enable = 1;
    wait_references();
    wait_cycles(100);
    account();

    // A start needs toggles of each read root, a stop command ends it
    for (int die = 0; die < 2; die++) begin
      logic [31:0] status;
      hold_die(die);
      ring_write(REG_CONTROL, die == 0 ? 32'h2 : 32'h8, end_time);
      wait_state(die, 3'b110, status);
      expect_state(die, 1, -1, "start in test mode");
      ring_write(REG_CONTROL, die == 0 ? 32'h1 : 32'h4, end_time);
      expect_state(die, 0, STOP_COMMAND, "stop after a start in test mode");
      format_hold[die] = 0;
    end

    // Core reset in mid-traffic, a ring write at once after it
    for (int track = 0; track < TRACKS; track++) format_left[track] = 2;
    format_enable = 1;
    wait_cycles(300);
    core_reset_at_word(23, 4);
    frame = frame_new(header_of(1, REG_SYM_LIMIT), 32'h9);
    ring_queue.push_front(frame);
    while (!frame_done[frame]) @(posedge ring_tick);
    ring_read(REG_SYM_LIMIT, value);
    note($sformatf("%s; SYM_LIMIT write %s, SYM_LIMIT then reads %0d", core_reset_text(),
                   acknowledged(frame_acked[frame]), value));
    if (value != (frame_acked[frame] ? 9 : 2))
      fail($sformatf("SYM_LIMIT reads %0d after a write at the end of a core reset (%s)",
                     value, frame_acked[frame] ? "acknowledged" : "not acknowledged"));
    ring_write_simple(REG_SYM_LIMIT, 2);
    ring_read(REG_STATUS, value);
    if (value != 32'h0001_0000) fail($sformatf("STATUS reads %08h after a core reset", value));

    // The next pair of every track ends its partial pair
    for (int track = 0; track < TRACKS; track++) format_left[track] = 1;
    wait_references();
    wait_cycles(100);
    account();
  endtask

  // ---------------------------------------------------------------------------
  // test=margin, test=margin_resets and test=margin_wrap
  // ---------------------------------------------------------------------------

  // A write reaches the core within five beats of its last data beat, and a
  // shadow is at most 24 beats old when a read header arrives. One beat more
  // covers the node's input register.
  localparam int WRITE_VISIBLE_BEATS = 5 + 24 + 1;
  localparam int WARN_READS          = 12;

  int          warn_limit;
  int          margin_from;
  logic [31:0] warn_base;
  logic [31:0] pairs_base;
  longint      warn_total;

  function automatic int worst_count(int index);
    compare_t figures;
    figures = pair_compare(reference_data[index], tape_data[index]);
    return figures.count0 > figures.count1 ? int'(figures.count0) : int'(figures.count1);
  endfunction

  // A record that is neither CUT nor UNREAD, or a pass
  function automatic bit locator_graded(int index);
    if (pairs[index].dropped) return 0;
    if (pairs[index].resolved) return pairs[index].seen_cause[4:3] == 0;
    if (pairs[index].first_word > 0 && later_pair(index) < 0) return 0;
    return pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0;
  endfunction

  function automatic bit in_margin(int worst);
    return worst > warn_limit && worst <= sym_limit;
  endfunction

  // One pair whose larger codeword count is worst, with that count in either
  // codeword, in the reference (DISAGREE) or in a burst across both
  function automatic plan_t margin_plan(int kind, int worst);
    int other;
    if (worst < 0) worst = 0;
    other = random_range(0, worst);
    case (kind % 4)
      0:       return plan(PLAN_SCATTER, worst, other);
      1:       return plan(PLAN_SCATTER, other, worst);
      2:       return plan(PLAN_CORRUPT, worst, other);
      default: return plan(PLAN_BURST, 2 * random_range(0, 200), 2 * worst);
    endcase
  endfunction

  // Recipes dealt to the tracks in turn
  task automatic margin_traffic(plan_t recipes [$]);
    int track;
    track = 0;
    foreach (recipes[i]) begin
      plans[track].push_back(recipes[i]);
      format_left[track] = format_left[track] < 0 ? 1 : format_left[track] + 1;
      format_next[track] = $realtime;
      track = (track + 1) % TRACKS;
    end
    format_enable = 1;
  endtask

  // Write of WARN_LIMIT with a train of reads right behind it. A read may
  // still show the old value until the bound, and the new one from then on.
  task automatic warn_write(int value);
    int          write_frame, distance, shown, past;
    int          reads [WARN_READS];
    longint      last_beat;
    logic [31:0] seen;

    for (int attempt = 0; attempt < 20; attempt++) begin
      write_frame = frame_new(header_of(1, REG_WARN_LIMIT), 32'(value));
      ring_queue.push_back(write_frame);
      for (int k = 0; k < WARN_READS; k++) begin
        reads[k] = frame_new(header_of(0, REG_WARN_LIMIT), random_word());
        ring_queue.push_back(reads[k]);
      end
      while (!frame_done[reads[WARN_READS - 1]]) @(posedge ring_tick);

      // Not acknowledged, so not performed: the controller repeats it
      if (!frame_acked[write_frame] || frame_passed[write_frame] != 3) begin
        repeat (8) @(posedge ring_tick);
        continue;
      end

      last_beat = frame_first[write_frame] + 2;
      shown     = -1;
      past      = 0;
      for (int k = 0; k < WARN_READS; k++) begin
        if (!frame_acked[reads[k]]) continue;
        distance = int'(frame_first[reads[k]] - last_beat);
        seen     = frame_read[reads[k]];
        if ($isunknown(seen)) fail($sformatf("WARN_LIMIT reads %h after a write of %0d", seen, value));
        if (distance > WRITE_VISIBLE_BEATS) past++;
        if (seen == 32'(value)) begin
          if (shown < 0) shown = distance;
        end else if (seen != 32'(warn_limit)) begin
          fail($sformatf("WARN_LIMIT reads %08h %0d beats after a write of %0d over %0d",
                         seen, distance, value, warn_limit));
        end else if (shown >= 0) begin
          fail($sformatf("WARN_LIMIT back at %0d %0d beats after a write of %0d, which showed %0d beats after it",
                         warn_limit, distance, value, shown));
        end else if (distance > WRITE_VISIBLE_BEATS) begin
          fail($sformatf("WARN_LIMIT still reads %0d %0d beats after a write of %0d (bound %0d beats)",
                         warn_limit, distance, value, WRITE_VISIBLE_BEATS));
        end
      end
      if (past == 0)
        fail($sformatf("no acknowledged read of WARN_LIMIT more than %0d beats after a write of %0d",
                       WRITE_VISIBLE_BEATS, value));
      note($sformatf("WARN_LIMIT write of %0d over %0d: new value read from %0d beats after the last data beat",
                     value, warn_limit, shown));
      warn_limit = value;
      return;
    end
    fail($sformatf("write of %0d to WARN_LIMIT never acknowledged", value));
  endtask

  task automatic margin_limits(int symbols, int warn);
    logic [31:0] value;
    ring_write_simple(REG_SYM_LIMIT, symbols);
    warn_write(warn);
    ring_read(REG_SYM_LIMIT, value);
    if (value != symbols) fail($sformatf("SYM_LIMIT reads %0d after a write of %0d", value, symbols));
    sym_limit = symbols;
  endtask

  task automatic margin_open();
    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
    ring_read(REG_WARN_PAIRS, warn_base);
    ring_read(REG_PAIRS, pairs_base);
    margin_from = pair_count;
  endtask

  // Difference reads of WARN_PAIRS and PAIRS over the pairs begun since the
  // window opened, against the model. Every pair has been graded by now.
  task automatic margin_close(string phase);
    logic [31:0] warn_now, pairs_now;
    int          counted, graded, ungraded;

    counted  = 0;
    graded   = 0;
    ungraded = 0;
    for (int index = margin_from; index < pair_count; index++) begin
      if (pairs[index].dropped) continue;
      if (!locator_graded(index)) begin
        if (in_margin(worst_count(index))) ungraded++;
        continue;
      end
      graded++;
      if (in_margin(worst_count(index))) counted++;
    end

    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
    ring_read(REG_WARN_PAIRS, warn_now);
    ring_read(REG_PAIRS, pairs_now);
    if ($isunknown({warn_now, pairs_now})) fail($sformatf("%s: WARN_PAIRS %h, PAIRS %h", phase, warn_now, pairs_now));
    if (warn_now[31:16] != 0) fail($sformatf("WARN_PAIRS reads %08h, bits 31:16 set", warn_now));
    if (pairs_now - pairs_base != 32'(graded))
      fail($sformatf("%s: PAIRS moved by %0d, %0d pairs graded", phase, pairs_now - pairs_base, graded));
    if (16'(warn_now - warn_base) != 16'(counted))
      fail($sformatf("%s: WARN_PAIRS moved by %0d (%0d to %0d), %0d of %0d graded pairs with %0d < count <= %0d",
                     phase, 16'(warn_now - warn_base), warn_base, warn_now, counted, graded, warn_limit, sym_limit));
    note($sformatf("%s: %0d of %0d graded pairs with %0d < count <= %0d, WARN_PAIRS %0d to %0d, %0d CUT or UNREAD pairs in the margin",
                   phase, counted, graded, warn_limit, sym_limit, warn_base, warn_now, ungraded));
    warn_total += counted;
    warn_base   = warn_now;
    pairs_base  = pairs_now;
    margin_from = pair_count;
  endtask

  task automatic expect_warn_reset(string moment);
    logic [31:0] value;
    ring_read(REG_WARN_LIMIT, value);
    if (value !== 1) fail($sformatf("WARN_LIMIT reads %08h %s", value, moment));
    ring_read(REG_WARN_PAIRS, value);
    if (value !== 0) fail($sformatf("WARN_PAIRS reads %08h %s", value, moment));
    warn_limit = 1;
  endtask

  // Sustained traffic at one setting, with counts on both sides of each limit
  task automatic margin_setting(int symbols, int warn, bit write);
    plan_t recipes [$];
    int    counts [8];

    if (write) margin_limits(symbols, warn);
    counts = '{warn - 1, warn, warn + 1, (warn + symbols) / 2, symbols - 1, symbols, symbols + 1, symbols + 2};
    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k + k / 8, counts[k % 8]));
    margin_traffic(recipes);
    quiesce();
    margin_close($sformatf("SYM_LIMIT %0d, WARN_LIMIT %0d", symbols, warn));
  endtask

  // Round r of the in-step phase: whether the track's pair lies in the margin
  function automatic bit instep_inside(int round, int track);
    case (round)
      0:       return track % 2 == 0;
      1:       return track < 8;
      default: return track % 3 != 0;
    endcase
  endfunction

  // Every track's pairs taken before read-back, then read from one beat on
  // both dies, so that 16 pairs end together in each round and the grader
  // takes them back to back. WARN_LIMIT is written once before and again
  // between the rounds, as the controller repeats a write.
  task automatic margin_instep();
    localparam int ROUNDS = 3;
    int  base [TRACKS];
    int  inside_counts [3] = '{2, 3, 4};
    int  outside_counts [4] = '{0, 1, 5, 6};
    bit  waiting;
    real origin;

    ring_write_simple(REG_SYM_LIMIT, 4);
    sym_limit = 4;
    warn_write(5);
    warn_write(1);
    margin_open();
    format_ahead = ROUNDS;
    for (int track = 0; track < TRACKS; track++) begin
      start_after[track] = 1.0e12;
      base[track]        = track_pairs[track].size();
      for (int round = 0; round < ROUNDS; round++)
        plans[track].push_back(instep_inside(round, track) ?
                               margin_plan(track + round, inside_counts[(track + round) % 3]) :
                               margin_plan(track + round, outside_counts[(track + 2 * round) % 4]));
      format_left[track] = ROUNDS;
      format_next[track] = $realtime;
    end
    format_enable = 1;
    do begin
      @(posedge core_tick);
      waiting = 0;
      for (int track = 0; track < TRACKS; track++)
        if (track_pairs[track].size() < base[track] + ROUNDS ||
            pairs[track_pairs[track][base[track] + ROUNDS - 1]].words < PAIR_WORDS)
          waiting = 1;
    end while (waiting);
    origin = $realtime + 6 * core_period;
    for (int track = 0; track < TRACKS; track++) start_after[track] = origin;

    for (int round = 0; round < ROUNDS - 1; round++) begin
      real moment;
      moment = origin + (round + 1.5) * PAIR_BYTES * read_period[0];
      if (moment > $realtime) #(moment - $realtime);
      warn_write(1);
    end
    quiesce();

    for (int round = 0; round < ROUNDS; round++) begin
      longint first, last;
      first = -1;
      last  = -1;
      for (int track = 0; track < TRACKS; track++) begin
        longint ended;
        ended = pairs[track_pairs[track][base[track] + round]].end_cycle;
        if (first < 0 || ended < first) first = ended;
        if (ended > last) last = ended;
      end
      if (first < 0 || last - first > 2)
        fail($sformatf("in-step round %0d: pair ends spread over cycles %0d to %0d", round, first, last));
    end
    margin_close("16 pairs ending together, 3 rounds");
    format_ahead = 2;
  endtask

  task automatic test_margin();
    warn_limit = 1;
    warn_total = 0;
    bring_up();
    tape_delay = 24 * core_period;
    expect_warn_reset("after the core reset");
    margin_open();

    // Below, equal to and above SYM_LIMIT
    margin_setting(2, 1, 0);
    margin_setting(3, 3, 1);
    margin_setting(1, 4, 1);

    margin_instep();

    // Reads until a new value shows, for values at the ends of the field
    warn_write(255);
    warn_write(0);
    warn_write(128);
    account();
    expect_running();
  endtask

  // Counts that give one outcome under WARN_LIMIT 1 and 3 with SYM_LIMIT 6
  function automatic plan_t margin_plan_either(int kind);
    int counts [6] = '{0, 1, 4, 5, 6, 7};
    return margin_plan(kind, counts[random_range(0, 5)]);
  endfunction

  // Ring reset in mid-traffic, with reads of both registers in the first
  // frames after it
  task automatic margin_ring_reset(input int frame, input int reset_at, ref logic [31:0] seen [$]);
    int          first, second;
    logic [31:0] value;
    int          old;

    old = warn_limit;
    frame_reset_at[frame]  = reset_at;
    frame_reset_for[frame] = 2;
    ring_queue.push_back(frame);
    while (frame_first[frame] < 0) @(posedge ring_tick);
    while (ring_edge < ring_reset_until - 3) @(posedge ring_tick);
    first  = frame_new(header_of(0, REG_WARN_LIMIT), 0);
    second = frame_new(header_of(0, REG_WARN_PAIRS), 0);
    ring_queue.push_front(second);
    ring_queue.push_front(first);
    while (!frame_done[second]) @(posedge ring_tick);
    if (frame_acked[first] && frame_read[first] != 32'(old) &&
        !(frame_header[frame][11] && frame_read[first] == frame_value[frame]))
      fail($sformatf("WARN_LIMIT reads %08h in the first read after a ring reset, written %0d",
                     frame_read[first], old));
    if (frame_acked[second]) seen.push_back(frame_read[second]);
    note($sformatf("ring reset at beat %0d of a frame to %02h; first WARN_LIMIT read %s (%0d), first WARN_PAIRS read %s (%0d)",
                   reset_at, frame_header[frame][7:0], acknowledged(frame_acked[first]), frame_read[first],
                   acknowledged(frame_acked[second]), frame_read[second]));
    ring_read(REG_WARN_PAIRS, value);
    seen.push_back(value);
  endtask

  task automatic test_margin_resets();
    plan_t       recipes [$];
    logic [31:0] seen [$];
    logic [31:0] value;
    logic [31:0] window_base;
    int          first, second;

    warn_limit = 1;
    warn_total = 0;
    bring_up();
    tape_delay = 24 * core_period;
    expect_warn_reset("after the core reset");

    // Counter away from zero
    margin_limits(6, 1);
    margin_open();
    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k, 2 + k % 6));
    margin_traffic(recipes);
    quiesce();
    margin_close("before the ring resets");
    if (warn_base == 0) fail("WARN_PAIRS still 0 before the ring resets");

    // Ring reset alone during a read, then one that cuts a write of WARN_LIMIT
    // after it was performed, repeated as the controller does
    recipes.delete();
    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan_either(k));
    window_base = warn_base;
    margin_traffic(recipes);
    wait_cycles(1200);
    margin_ring_reset(frame_new(header_of(0, REG_WARN_PAIRS), 0), 1, seen);
    ring_read(REG_WARN_LIMIT, value);
    if (value != 1) fail($sformatf("WARN_LIMIT reads %0d after a ring reset", value));
    wait_cycles(600);
    margin_ring_reset(frame_new(header_of(1, REG_WARN_LIMIT), 3), 5, seen);
    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
    ring_read(REG_WARN_LIMIT, value);
    if (value != 3)
      fail($sformatf("WARN_LIMIT reads %0d after a ring reset three beats after the last data beat of a write of 3",
                     value));
    warn_write(3);
    quiesce();
    margin_close("two ring resets and a repeated write");
    foreach (seen[k])
      if (16'(seen[k] - window_base) > 16'(warn_base - window_base))
        fail($sformatf("WARN_PAIRS reads %0d after a ring reset, outside %0d to %0d", seen[k], window_base,
                       warn_base));
    expect_running();

    // A domain stop and start in mid-traffic: CUT and UNREAD pairs never count
    recipes.delete();
    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan(k, 3 + k % 5));
    margin_traffic(recipes);
    wait_cycles(1200);
    die_stop(0, STOP_COMMAND);
    wait_cycles(200);
    die_start(0);
    quiesce();
    margin_close("die A stopped and started");

    // Core reset in mid-traffic, reads of both registers in the first frames
    recipes.delete();
    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan(k, 4 + k % 3));
    margin_traffic(recipes);
    wait_cycles(1500);
    core_reset_at_word(23, 6);
    first  = frame_new(header_of(0, REG_WARN_LIMIT), 0);
    second = frame_new(header_of(0, REG_WARN_PAIRS), 0);
    ring_queue.push_front(second);
    ring_queue.push_front(first);
    format_enable = 0;
    while (!frame_done[second]) @(posedge ring_tick);
    if (frame_acked[first] && frame_read[first] != 1)
      fail($sformatf("WARN_LIMIT reads %08h in the first read after a core reset", frame_read[first]));
    if (frame_acked[second] && frame_read[second] != 0)
      fail($sformatf("WARN_PAIRS reads %08h in the first read after a core reset", frame_read[second]));
    note($sformatf("%s; first WARN_LIMIT read %s (%0d), first WARN_PAIRS read %s (%0d)", core_reset_text(),
                   acknowledged(frame_acked[first]), frame_read[first], acknowledged(frame_acked[second]),
                   frame_read[second]));
    expect_warn_reset("after a core reset in mid-traffic");

    // Counting from zero at the reset limits
    warn_base   = 0;
    pairs_base  = 0;
    margin_from = pair_count;
    for (int track = 0; track < TRACKS; track++) begin
      plans[track].delete();
      format_left[track] = 0;
    end
    fork
      die_start(0);
      die_start(1);
    join
    recipes.delete();
    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k, k % 5));
    margin_traffic(recipes);
    quiesce();
    margin_close("after the core reset");
    account();
    expect_running();
  endtask

  // Bench state of every pair dropped between chunks, so that a run can grade
  // more pairs than the pair table holds. The outcomes are carried into the
  // closing summary, and every pair must have its outcome by then.
  function automatic void pairs_recycle();
    int missing;
    missing = carried[TALLY_MISSING];
    tally_outcomes(carried);
    if (carried[TALLY_MISSING] != missing)
      fail($sformatf("%0d pairs without their record when the pair table was emptied",
                     carried[TALLY_MISSING] - missing));
    pairs_clear();
    for (int track = 0; track < TRACKS; track++) begin
      read_scan[track]   = 0;
      read_index[track]  = -1;
      drive_index[track] = -1;
      write_index[track] = -1;
    end
  endfunction

  // WARN_LIMIT 0 and SYM_LIMIT 255, so every graded pair with an error
  // counts, until WARN_PAIRS has wrapped. Each chunk is read by difference.
  task automatic test_margin_wrap();
    localparam int CHUNK_PAIRS = 96;
    localparam int CHUNKS      = 50;
    plan_t       recipes [$];
    logic [31:0] previous;
    int          wraps;

    warn_limit = 1;
    warn_total = 0;
    bring_up();
    tape_delay = 24 * core_period;
    expect_warn_reset("after the core reset");
    margin_limits(255, 0);
    margin_open();
    wraps = 0;
    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
      recipes.delete();
      for (int k = 0; k < CHUNK_PAIRS * TRACKS; k++)
        recipes.push_back(random_chance(10) ? plan(PLAN_CLEAN) : margin_plan(k, random_range(1, 4)));
      margin_traffic(recipes);
      quiesce();
      previous = warn_base;
      margin_close($sformatf("chunk %0d", chunk));
      if (warn_base < previous) wraps++;
      if (warn_base != {16'd0, 16'(warn_total)})
        fail($sformatf("WARN_PAIRS reads %0d after %0d counted pairs", warn_base, warn_total));
      pairs_recycle();
      margin_from = 0;
      if (errors > 0) break;
    end
    note($sformatf("%0d pairs counted, WARN_PAIRS wrapped %0d times", warn_total, wraps));
    if (wraps == 0) fail($sformatf("WARN_PAIRS never wrapped in %0d counted pairs", warn_total));
    expect_running();
  endtask

  // ---------------------------------------------------------------------------
  // Main
  // ---------------------------------------------------------------------------

  initial begin
    longint limit;

    $timeformat(-9, 1, " ns", 12);
    if (!$value$plusargs("test=%s", test_name))   test_name = "workload";
    if (!$value$plusargs("seed=%d", seed))        seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 8.333;
    if (!$value$plusargs("pairs_per_track=%d", workload_pairs)) workload_pairs = 8;
    random_seed(seed);
    code_setup();

    // Top read clock rate, rounded to 10 ps so that both half periods are
    // whole picoseconds
    read_top_period = $floor(100.0 * READ_CORE_CYCLES * core_period + 0.5) / 100.0;
    initialize();
    if (test_name == "instep" || test_name == "margin") read_phase[1] = read_phase[0];
    if (test_mode) begin
      core_period = SCAN_PERIOD;
      read_period = '{SCAN_PERIOD, SCAN_PERIOD};
    end
    check_code();
    note($sformatf("test %s, seed %0d, %s %0.3f ns, read clocks %0.2f ns", test_name, seed,
                   test_mode ? "clk_scan" : "clk_core", core_period, read_period[0]));

    case (test_name)
      "workload":     limit = 36_000 * (workload_pairs > 8 ? workload_pairs : 8) / 8;
      "restart":      limit = 96_000;
      "instep":       limit = 24_000;
      "errors":       limit = 72_000;
      "resets":       limit = 72_000;
      "ringreset":    limit = 48_000;
      "backpressure": limit = 108_000;
      "xcheck":       limit = 24_000;
      "testclock":    limit = 22_500;
      "intake":       limit = 24_000;
      "margin":        limit = 60_000;
      "margin_resets": limit = 60_000;
      "margin_wrap":   limit = 9_600_000;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_run();
      end
    endcase

    if (test_mode) begin
      fork
        scan_clock();
        watchdog(limit);
      join_none
    end else begin
      fork
        core_clock();
        ring_clock();
        read_clock_run(0);
        read_clock_run(1);
        watchdog(limit);
      join_none
    end

    case (test_name)
      "workload":     test_workload();
      "restart":      test_restart();
      "instep":       test_instep();
      "errors":       test_errors();
      "resets":       test_resets();
      "ringreset":    test_ringreset();
      "backpressure": test_backpressure();
      "testclock":    test_testclock();
      "intake":       test_intake();
      "margin":        test_margin();
      "margin_resets": test_margin_resets();
      "margin_wrap":   test_margin_wrap();
      default:        test_xcheck();
    endcase
    finish_run();
  end

endmodule
