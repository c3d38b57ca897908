// =============================================================================
// rwv_intake_tb.sv  -  reference intake and slot open flag unit testbench
// =============================================================================

`timescale 1ns / 1ps

module rwv_intake_tb;

  import rwv_pkg::TRACKS;
  import rwv_pkg::SLOTS;
  import rwv_pkg::LANES;
  import rwv_pkg::BANKS;
  import rwv_pkg::PAIR_WORDS;
  import rwv_pkg::CAUSE_SYMBOLS;
  import rwv_pkg::CAUSE_UNREAD;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam real PERIOD       = 7.407;
  localparam real DRIVE_DELAY  = 1.0;
  localparam real SCRIPT_DELAY = 0.5;
  localparam int  RESET_CYCLES = 4;
  localparam int  WAIT_LIMIT   = 200;
  localparam int  HOLD_CYCLES  = 6;
  localparam int  FILL_WORDS   = 6;
  localparam int  FOLLOW_WORDS = 3;
  localparam int  RESET_AFTER  = 1000;
  localparam int  LIMIT_CYCLES = 40_000;
  localparam int  ERROR_LINES  = 30;

  // Cycles from the port to the slot of a word that waits for no slot
  // of its own track
  localparam int  EARLIEST_DELAY = 2;
  localparam int  LATEST_DELAY   = 8;

  // The waiting cases use die A, whose stop marks their slots, and queue die
  // B words behind the waiting word
  localparam int  FIRST_TRACK    = 5;
  localparam int  GRADE_TRACK    = 1;
  localparam int  RELEASE_TRACK  = 2;
  localparam int  SKIP_TRACK     = 3;
  localparam int  HELD_TRACK     = 4;
  localparam int  BOUNDARY_TRACK = 6;
  localparam int  ABORT_TRACK    = 7;
  localparam int  FILL_TRACK     = 12;

  // Word 59 of a passing track's pair is taken right behind word 0 of a
  // blocked track whose four slots are in use
  localparam int  BLOCKED_TRACK  = 5;
  localparam int  PASSING_TRACK  = 7;

  // Both feeders of bank 4 read as often as they can while words for that
  // bank stream in, alone and mixed with words for bank 5
  localparam int  READ_BANK      = 4;
  localparam int  READ_TRACK     = 2 * READ_BANK;
  localparam int  MIX_TRACK      = 10;
  localparam int  READ_SERIES    = 12;
  localparam int  READ_PAIRS     = 6;
  localparam int  PRELOAD_PAIRS  = 3;
  localparam int  READ_INTERVAL  = 3;

  // ---------------------------------------------------------------------------
  // Reference buffer and slot table
  // ---------------------------------------------------------------------------

  logic                    clk;
  logic                    rst_n;

  logic                    fmt_ref_valid;
  logic                    fmt_ref_ready;
  logic [63:0]             fmt_ref_data;
  logic [3:0]              fmt_ref_track;
  logic [15:0]             fmt_ref_pair;

  logic [1:0]              stopped;
  logic [1:0]              stop_pulse;
  logic [TRACKS-1:0]       stop_track;

  logic [3:0]              intake_track;
  logic                    intake_alloc;
  logic                    intake_unread;
  logic [15:0]             intake_new_pair;
  logic                    intake_finish;
  logic                    intake_abort;
  logic [TRACKS-1:0][1:0]  track_slot;
  logic [TRACKS-1:0]       track_open;
  logic [TRACKS-1:0]       track_receiving;
  logic [TRACKS-1:0][15:0] track_pair;

  logic [TRACKS-1:0]       pair_begin;
  logic [TRACKS-1:0]       pair_last;
  logic [TRACKS-1:0][1:0]  rd_slot;
  logic [TRACKS-1:0]       rd_slot_valid;
  logic [TRACKS-1:0]       feeder_slot_valid;
  logic [TRACKS-1:0]       word_next;
  logic [TRACKS-1:0][63:0] ref_word;
  logic [TRACKS-1:0]       ref_word_valid;

  logic                    grade_valid;
  logic [3:0]              grade_track;
  logic [1:0]              grade_slot;
  logic [2:0]              grade_cause;

  logic                    record_room;
  logic                    record_push;
  logic [3:0]              record_track;
  logic [15:0]             record_pair;
  logic [4:0]              record_cause;

  assign stop_track = {{LANES{stop_pulse[1]}}, {LANES{stop_pulse[0]}}};

  // The word feeders are held idle outside the bank read phase, so that no
  // bank read meets a formatter write and every stall comes from the intake
  // itself. A reading track takes each word in the cycle in which it shows.
  logic [TRACKS-1:0]       feeder_on;

  assign feeder_slot_valid = rd_slot_valid & feeder_on;
  assign word_next         = ref_word_valid & feeder_on;

  rwv_ref_buffer u_ref_buffer (
    .clk             (clk),
    .rst_n           (rst_n),
    .fmt_ref_valid   (fmt_ref_valid),
    .fmt_ref_ready   (fmt_ref_ready),
    .fmt_ref_data    (fmt_ref_data),
    .fmt_ref_track   (fmt_ref_track),
    .fmt_ref_pair    (fmt_ref_pair),
    .stopped         (stopped),
    .intake_track    (intake_track),
    .track_slot      (track_slot),
    .track_open      (track_open),
    .track_receiving (track_receiving),
    .track_pair      (track_pair),
    .intake_alloc    (intake_alloc),
    .intake_unread   (intake_unread),
    .intake_new_pair (intake_new_pair),
    .intake_finish   (intake_finish),
    .intake_abort    (intake_abort),
    .stop_track      (stop_track),
    .rd_slot         (rd_slot),
    .rd_slot_valid   (feeder_slot_valid),
    .word_next       (word_next),
    .ref_word        (ref_word),
    .ref_word_valid  (ref_word_valid)
  );

  rwv_slot_table u_slot_table (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_enable     (1'b0),
    .intake_track    (intake_track),
    .track_slot      (track_slot),
    .track_open      (track_open),
    .track_receiving (track_receiving),
    .track_pair      (track_pair),
    .intake_alloc    (intake_alloc),
    .intake_unread   (intake_unread),
    .intake_new_pair (intake_new_pair),
    .intake_finish   (intake_finish),
    .intake_abort    (intake_abort),
    .stop_pulse      (stop_pulse),
    .pair_begin      (pair_begin),
    .pair_last       (pair_last),
    .rd_slot         (rd_slot),
    .rd_slot_valid   (rd_slot_valid),
    .grade_valid     (grade_valid),
    .grade_track     (grade_track),
    .grade_slot      (grade_slot),
    .grade_cause     (grade_cause),
    .record_room     (record_room),
    .record_push     (record_push),
    .record_track    (record_track),
    .record_pair     (record_pair),
    .record_cause    (record_cause)
  );

  initial clk = 1'b0;
  always #(PERIOD / 2) clk = ~clk;

  // ---------------------------------------------------------------------------
  // Reports
  // ---------------------------------------------------------------------------

  longint cycle;
  int     errors;
  string  first_error;
  string  phase;

  always @(posedge clk) cycle <= cycle + 1;

  function automatic void fail(string message);
    errors++;
    if (errors <= ERROR_LINES) $display("%t ERROR cycle %0d, %s: %s", $realtime, cycle, phase, message);
    if (errors == 1)           first_error = $sformatf("%s: %s", phase, message);
  endfunction

  function automatic void note(string message);
    $display("%t %s: %s", $realtime, phase, message);
  endfunction

  final begin
    if (errors == 0) $display("UNIT PASS");
    else             $display("UNIT FAIL %0d errors, first: %s", errors, first_error);
  end

  // Inputs that the tests drive change just after the edge
  task automatic step(int count = 1);
    repeat (count) begin
      @(posedge clk);
      #(DRIVE_DELAY);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Formatter
  // ---------------------------------------------------------------------------

  typedef struct {
    int          track;
    logic [15:0] pair;
    int          word;
  } ref_word_t;

  ref_word_t script [$];
  bit        presented;
  bit        accepted;

  function automatic logic [15:0] pair_number(int track, int series, int index);
    return 16'((track << 12) | (series << 8) | index);
  endfunction

  function automatic void offer(int track, logic [15:0] pair, int first_word, int last_word);
    for (int word = first_word; word <= last_word; word++) script.push_back('{track, pair, word});
  endfunction

  function automatic logic [63:0] word_data(ref_word_t entry);
    return {entry.pair, 12'(entry.track), 8'(entry.word), 28'hA5C3E1};
  endfunction

  // The word stays on the port until it is taken, also through a reset
  initial begin
    fmt_ref_valid = 1'b0;
    fmt_ref_data  = '0;
    fmt_ref_track = '0;
    fmt_ref_pair  = '0;
    forever begin
      @(posedge clk);
      #(SCRIPT_DELAY);
      if (presented && accepted) void'(script.pop_front());
      presented = script.size() > 0;
      if (presented) begin
        fmt_ref_valid = 1'b1;
        fmt_ref_track = 4'(script[0].track);
        fmt_ref_pair  = script[0].pair;
        fmt_ref_data  = word_data(script[0]);
      end
      else begin
        fmt_ref_valid = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Monitor
  // ---------------------------------------------------------------------------

  typedef struct {
    longint      cycle;
    int          track;
    logic [15:0] pair;
    int          word;
  } taken_t;

  typedef struct {
    longint      cycle;
    int          track;
    logic [15:0] pair;
    bit          unread;
    bit          abort;
  } alloc_t;

  typedef struct {
    longint      cycle;
    int          track;
    logic [15:0] pair;
    logic [4:0]  cause;
  } record_t;

  taken_t                  taken      [$];
  alloc_t                  allocs     [$];
  taken_t                  finishes   [$];
  record_t                 records    [$];
  longint                  stalls     [$];
  logic [TRACKS-1:0]       open_at     [longint];
  logic [TRACKS-1:0][1:0]  rd_slot_at  [longint];
  logic                    ready_at    [longint];
  logic [TRACKS-1:0]       readable_at [longint];

  logic [TRACKS-1:0][1:0]  slot_before;
  logic [TRACKS-1:0]       receiving_before;
  logic [TRACKS-1:0][15:0] pair_before;
  bit                      alloc_before;
  bit                      finish_before;
  int                      track_before;
  logic [15:0]             new_pair_before;
  bit                      watch_armed;

  // Pair framing expected of every word taken at the port, valid in phases
  // that never wait for a slot
  typedef struct {
    bit          alloc;
    bit          finish;
    bit          abort;
    int          track;
    logic [15:0] pair;
  } expected_t;

  bit          model_on;
  int          intake_delay;
  int          finish_delay;
  expected_t   expected    [longint];
  bit          receiving   [TRACKS];
  logic [15:0] model_pair  [TRACKS];
  int          model_count [TRACKS];
  record_t     unread_due  [$];

  function automatic void model_reset();
    expected.delete();
    unread_due.delete();
    foreach (receiving[track]) begin
      receiving[track]   = 1'b0;
      model_count[track] = 0;
    end
  endfunction

  function automatic void model_word(longint taken_cycle, int track, logic [15:0] pair);
    expected_t event_due;
    event_due.track = track;
    event_due.pair  = pair;
    if (!receiving[track] || model_pair[track] != pair) begin
      event_due.alloc = 1'b1;
      event_due.abort = receiving[track];
      if (receiving[track]) unread_due.push_back('{0, track, model_pair[track], 5'(1 << CAUSE_UNREAD)});
      receiving[track]   = 1'b1;
      model_pair[track]  = pair;
      model_count[track] = 0;
    end
    model_count[track]++;
    if (model_count[track] == PAIR_WORDS) begin
      event_due.finish = 1'b1;
      receiving[track] = 1'b0;
    end
    if (event_due.alloc) expected[taken_cycle + intake_delay] = event_due;
    if (event_due.finish) begin
      event_due.alloc = 1'b0;
      event_due.abort = 1'b0;
      if (expected.exists(taken_cycle + finish_delay))
        fail($sformatf("track %0d pair %04h: word 59 and another word due at the slot table in one cycle", track,
                       pair));
      expected[taken_cycle + finish_delay] = event_due;
    end
  endfunction

  function automatic void check_model(longint now);
    expected_t due;
    bit        any;
    any = intake_alloc || intake_finish || intake_abort;
    if (!expected.exists(now)) begin
      if (any) fail($sformatf("intake_alloc %b, intake_finish %b, intake_abort %b on track %0d, none due",
                              intake_alloc, intake_finish, intake_abort, intake_track));
      return;
    end
    due = expected[now];
    expected.delete(now);
    if (intake_alloc !== due.alloc || intake_finish !== due.finish || intake_abort !== due.abort ||
        intake_track !== 4'(due.track))
      fail($sformatf("track %0d pair %04h: intake_alloc %b, intake_finish %b, intake_abort %b on track %0d, due %b %b %b",
                     due.track, due.pair, intake_alloc, intake_finish, intake_abort, intake_track, due.alloc,
                     due.finish, due.abort));
    else if (due.alloc && intake_new_pair !== due.pair)
      fail($sformatf("track %0d: new pair %04h, due %04h", due.track, intake_new_pair, due.pair));
    else if (due.alloc && intake_unread !== 1'b0)
      fail($sformatf("track %0d pair %04h marked unread while running", due.track, due.pair));
  endfunction

  // Registered intake view: the write pointer moves, and the receiving flag
  // and pair follow, only at the edge after an alloc or a finish
  function automatic void check_track_view();
    for (int track = 0; track < TRACKS; track++) begin
      logic [1:0] slot_due;
      bit         receiving_due;
      bit         taken_here;
      taken_here    = alloc_before && track_before == track;
      slot_due      = slot_before[track] + 2'(taken_here);
      receiving_due = taken_here || (receiving_before[track] && !(finish_before && track_before == track));
      if (track_slot[track] !== slot_due)
        fail($sformatf("track_slot of track %0d is %0d, expected %0d", track, track_slot[track], slot_due));
      if (track_receiving[track] !== receiving_due)
        fail($sformatf("track_receiving of track %0d is %b, expected %b", track, track_receiving[track],
                       receiving_due));
      if (taken_here && track_pair[track] !== new_pair_before)
        fail($sformatf("track_pair of track %0d is %04h after the alloc of pair %04h", track, track_pair[track],
                       new_pair_before));
      else if (receiving_due && !taken_here && track_pair[track] !== pair_before[track])
        fail($sformatf("track_pair of track %0d changed from %04h to %04h while receiving", track,
                       pair_before[track], track_pair[track]));
    end
  endfunction

  task automatic sample();
    longint now;
    now = cycle;

    open_at[now]     = track_open;
    rd_slot_at[now]  = rd_slot;
    ready_at[now]    = fmt_ref_ready;
    readable_at[now] = rd_slot_valid;
    accepted         = fmt_ref_valid && fmt_ref_ready;

    if (!rst_n) begin
      if (fmt_ref_ready !== 1'b0) fail("fmt_ref_ready is not low in reset");
      watch_armed = 1'b0;
      pending.delete();
      port_receiving = '{default: 1'b0};
      return;
    end

    if ($isunknown({fmt_ref_ready, intake_alloc, intake_finish, intake_abort, track_open, track_receiving,
                    track_slot, record_push, rd_slot_valid})) begin
      fail($sformatf("unknown control output: ready %b alloc %b finish %b abort %b open %b push %b",
                     fmt_ref_ready, intake_alloc, intake_finish, intake_abort, track_open, record_push));
      return;
    end

    if (fmt_ref_valid && !fmt_ref_ready) stalls.push_back(now);
    if (accepted) begin
      taken.push_back('{now, script[0].track, script[0].pair, script[0].word});
      pending.push_back('{now, script[0].track, script[0].pair, script[0].word,
                          port_opens(script[0].track, script[0].pair), 1'b0, 1'b0});
      if (model_on) model_word(now, script[0].track, script[0].pair);
    end

    if (intake_alloc && !track_open[intake_track])
      fail($sformatf("alloc on track %0d whose track_open is low", intake_track));
    if (intake_alloc) allocs.push_back('{now, intake_track, intake_new_pair, intake_unread, intake_abort});
    if (intake_finish) finishes.push_back('{now, intake_track, track_pair[intake_track], 0});
    if (model_on) check_model(now);
    check_slot_writes(now);

    if (record_push && !record_room) fail("record_push with record_room low");
    if (record_push) records.push_back('{now, record_track, record_pair, record_cause});

    if (watch_armed) check_track_view();
    slot_before      = track_slot;
    receiving_before = track_receiving;
    pair_before      = track_pair;
    alloc_before     = intake_alloc;
    finish_before    = intake_finish;
    track_before     = intake_track;
    new_pair_before  = intake_new_pair;
    watch_armed      = 1'b1;
  endtask

  always @(negedge clk) sample();

  // ---------------------------------------------------------------------------
  // Slot writes
  // ---------------------------------------------------------------------------

  // Only word 0 and word 59 show at the slot table port, so the take of every
  // word is seen where it is loaded into its bank, inside the reference buffer.
  logic [BANKS-1:0]       bank_load;
  logic [BANKS-1:0][63:0] bank_data;

  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank_probe
    assign bank_load[bank] = u_ref_buffer.g_bank[bank].u_bank.write_load;
    assign bank_data[bank] = u_ref_buffer.g_bank[bank].u_bank.write_data;
  end

  typedef struct {
    longint      cycle;
    int          track;
    logic [15:0] pair;
    int          word;
    bit          opens;
    bit          waits;
    bit          late;
  } pending_t;

  pending_t    pending        [$];
  bit          port_receiving [TRACKS];
  logic [15:0] port_pair      [TRACKS];
  int          port_count     [TRACKS];
  int          written_words;
  int          longest_delay;

  // Delays of the words written since the last clear, and the words that
  // waited for a slot and so were exempt from the latest cycle
  int          delay_words    [int];
  int          exempt_words;

  // Pair framing of the words taken at the port, in every phase
  function automatic bit port_opens(int track, logic [15:0] pair);
    bit opens;
    opens = !port_receiving[track] || port_pair[track] != pair;
    if (opens) begin
      port_receiving[track] = 1'b1;
      port_pair[track]      = pair;
      port_count[track]     = 0;
    end
    port_count[track]++;
    if (port_count[track] == PAIR_WORDS) port_receiving[track] = 1'b0;
    return opens;
  endfunction

  function automatic void check_slot_writes(longint now);
    // Words loaded into their banks
    for (int bank = 0; bank < BANKS; bank++) begin
      int          track, word, found;
      logic [15:0] pair;
      longint      delay;
      if (bank_load[bank] !== 1'b1) continue;
      pair  = bank_data[bank][63:48];
      track = int'(bank_data[bank][47:36]);
      word  = int'(bank_data[bank][35:28]);
      found = -1;
      foreach (pending[index])
        if (found < 0 && pending[index].track == track && pending[index].pair == pair && pending[index].word == word)
          found = index;
      if (found < 0) begin
        fail($sformatf("word %0d of track %0d pair %04h written to bank %0d, not taken at the port", word, track,
                       pair, bank));
        continue;
      end
      delay = now - pending[found].cycle;
      if (delay < EARLIEST_DELAY)
        fail($sformatf("word %0d of track %0d pair %04h taken in cycle %0d, in its slot at the end of cycle %0d, before cycle %0d",
                       word, track, pair, pending[found].cycle, now, pending[found].cycle + EARLIEST_DELAY));
      if (pending[found].waits) begin
        exempt_words++;
      end
      else begin
        if (delay > longest_delay) longest_delay = int'(delay);
        delay_words[int'(delay)]++;
      end
      written_words++;
      pending.delete(found);
    end

    // A word 0 that could have been taken waits for a slot while its track's
    // open flag is low, and so do the later words of its track
    for (int track = 0; track < TRACKS; track++) begin
      bit behind;
      behind = 1'b0;
      if (track_open[track] !== 1'b0) continue;
      foreach (pending[index])
        if (pending[index].track == track) begin
          if (pending[index].opens && now - pending[index].cycle >= EARLIEST_DELAY) behind = 1'b1;
          if (behind) pending[index].waits = 1'b1;
        end
    end

    foreach (pending[index])
      if (!pending[index].waits && !pending[index].late && now - pending[index].cycle > LATEST_DELAY) begin
        pending[index].late = 1'b1;
        fail($sformatf("word %0d of track %0d pair %04h taken in cycle %0d, not in its slot by the end of cycle %0d",
                       pending[index].word, pending[index].track, pending[index].pair, pending[index].cycle,
                       pending[index].cycle + LATEST_DELAY));
      end
  endfunction

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  task automatic core_reset();
    script.delete();
    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n       = 1'b0;
    model_on    = 1'b0;
    stopped     = '0;
    record_room = 1'b1;
    model_reset();
    step(RESET_CYCLES);
    rst_n = 1'b1;
    taken.delete();
    allocs.delete();
    finishes.delete();
    records.delete();
    stalls.delete();
  endtask

  task automatic wait_drained(int limit = LIMIT_CYCLES / 4);
    int count;
    for (count = 0; count < limit && (script.size() > 0 || presented); count++) step();
    if (script.size() > 0) fail($sformatf("%0d words not taken", script.size()));
    step(intake_delay + 2);
  endtask

  // Taken words of one track, waiting for them when needed
  task automatic wait_taken(int track, logic [15:0] pair, int word, output longint taken_cycle,
                            input int limit = WAIT_LIMIT);
    taken_cycle = -1;
    for (int count = 0; count < limit && taken_cycle < 0; count++) begin
      foreach (taken[index])
        if (taken[index].track == track && taken[index].pair == pair && taken[index].word == word)
          taken_cycle = taken[index].cycle;
      if (taken_cycle < 0) step();
    end
    if (taken_cycle < 0) fail($sformatf("word %0d of track %0d pair %04h not taken in %0d cycles", word, track,
                                        pair, limit));
  endtask

  function automatic longint alloc_cycle(int track, logic [15:0] pair);
    foreach (allocs[index])
      if (allocs[index].track == track && allocs[index].pair == pair) return allocs[index].cycle;
    return -1;
  endfunction

  function automatic longint push_cycle(int track, logic [15:0] pair);
    foreach (records[index])
      if (records[index].track == track && records[index].pair == pair) return records[index].cycle;
    return -1;
  endfunction

  function automatic int records_of(int track, logic [15:0] pair);
    int count;
    foreach (records[index])
      if (records[index].track == track && records[index].pair == pair) count++;
    return count;
  endfunction

  // Words taken from the first transfer on are one per cycle
  function automatic void expect_full_rate(string name, longint from, int words);
    longint first, last;
    int     count, late;
    first = -1;
    foreach (taken[index])
      if (taken[index].cycle >= from) begin
        if (first < 0) first = taken[index].cycle;
        last = taken[index].cycle;
        count++;
      end
    foreach (stalls[index])
      if (first >= 0 && stalls[index] > first) late++;
    if (count != words)
      fail($sformatf("%s: %0d words taken, expected %0d", name, count, words));
    else if (late > 0 || last - first + 1 != words)
      fail($sformatf("%s: %0d words in %0d cycles, fmt_ref_ready low in %0d cycles from cycle %0d", name, words,
                     last - first + 1, late, first));
    else
      note($sformatf("%s: %0d words in %0d cycles, no stall", name, words, last - first + 1));
  endfunction

  function automatic void expect_records_due();
    foreach (unread_due[index]) begin
      int count;
      count = records_of(unread_due[index].track, unread_due[index].pair);
      if (count != 1)
        fail($sformatf("track %0d pair %04h ended early: %0d records, expected one UNREAD record",
                       unread_due[index].track, unread_due[index].pair, count));
    end
    foreach (records[index]) begin
      bit due;
      foreach (unread_due[other])
        if (unread_due[other].track == records[index].track && unread_due[other].pair == records[index].pair)
          due = 1'b1;
      if (!due)
        fail($sformatf("record of track %0d pair %04h cause %05b, none due", records[index].track,
                       records[index].pair, records[index].cause));
      else if (records[index].cause !== 5'(1 << CAUSE_UNREAD))
        fail($sformatf("record of track %0d pair %04h has cause %05b, expected UNREAD", records[index].track,
                       records[index].pair, records[index].cause));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Read side and grader
  // ---------------------------------------------------------------------------

  task automatic pop_byte0(int track, output longint pop);
    int count;
    for (count = 0; count < WAIT_LIMIT && rd_slot_valid[track] !== 1'b1; count++) step();
    if (rd_slot_valid[track] !== 1'b1) fail($sformatf("slot at the read pointer of track %0d never READY", track));
    pair_begin[track] = 1'b1;
    pop               = cycle;
    step();
    pair_begin[track] = 1'b0;
  endtask

  task automatic pop_byte479(int track);
    pair_last[track] = 1'b1;
    step();
    pair_last[track] = 1'b0;
  endtask

  task automatic grade(int track, int slot, logic [2:0] cause, output longint grade_cycle);
    grade_valid = 1'b1;
    grade_track = 4'(track);
    grade_slot  = 2'(slot);
    grade_cause = cause;
    grade_cycle = cycle;
    step();
    grade_valid = 1'b0;
    grade_track = '0;
    grade_slot  = '0;
    grade_cause = '0;
  endtask

  // A reading track takes each word as it shows, pops byte 0 with word 0 and
  // byte 479 with word 59, and leaves the slot for a grade with no cause
  typedef struct {
    int track;
    int slot;
  } grade_due_t;

  grade_due_t grades_due   [$];
  int         words_read;
  int         readers_done;
  longint     first_read   [TRACKS];
  longint     preload_read [TRACKS];

  task automatic read_pairs(int track, int series, int pairs);
    for (int index = 0; index < pairs; index++) begin
      logic [15:0] pair;
      int          word, slot;
      pair = pair_number(track, series, index);
      word = 0;
      for (int count = 0; count < LIMIT_CYCLES / 4 && word < PAIR_WORDS; count++) begin
        if (ref_word_valid[track] === 1'b1) begin
          if (ref_word[track] !== word_data('{track, pair, word}))
            fail($sformatf("track %0d pair %04h word %0d read back as track %0d pair %04h word %0d", track, pair,
                           word, ref_word[track][47:36], ref_word[track][63:48], ref_word[track][35:28]));
          if (index == 0 && word == 0) first_read[track] = cycle;
          if (index == PRELOAD_PAIRS - 1 && word == PAIR_WORDS - 1) preload_read[track] = cycle;
          if (word == 0) begin
            if (rd_slot_valid[track] !== 1'b1)
              fail($sformatf("track %0d pair %04h: word 0 read back with no READY slot at the read pointer",
                             track, pair));
            slot              = rd_slot[track];
            pair_begin[track] = 1'b1;
          end
          if (word == PAIR_WORDS - 1) pair_last[track] = 1'b1;
          word++;
          words_read++;
        end
        step();
        pair_begin[track] = 1'b0;
        pair_last[track]  = 1'b0;
      end
      if (word < PAIR_WORDS) begin
        fail($sformatf("track %0d pair %04h: %0d of %0d words read back", track, pair, word, PAIR_WORDS));
        break;
      end
      grades_due.push_back('{track, slot});
    end
    readers_done++;
  endtask

  // Four complete pairs fill the four slots of a track
  task automatic fill_track(int track, int series);
    longint last_word;
    for (int index = 0; index < SLOTS; index++) offer(track, pair_number(track, series, index), 0, PAIR_WORDS - 1);
    wait_taken(track, pair_number(track, series, SLOTS - 1), PAIR_WORDS - 1, last_word,
               SLOTS * PAIR_WORDS + WAIT_LIMIT);
    step(intake_delay + 2);
    if (track_open[track] !== 1'b0) fail($sformatf("track_open of track %0d high with its four slots full", track));
  endtask

  // Word 0 of the next pair waits in the head, with the next words of its
  // pair and die B words behind it, until the stream stalls
  task automatic queue_waiting_word(int track, logic [15:0] pair, output longint wait_from);
    int run;
    offer(track, pair, 0, FOLLOW_WORDS);
    offer(FILL_TRACK, pair_number(FILL_TRACK, 9, track), 0, FILL_WORDS - 1);
    wait_from = cycle;
    for (int count = 0; count < WAIT_LIMIT && run < 3; count++) begin
      step();
      run = fmt_ref_valid && !ready_at[cycle - 1] ? run + 1 : 0;
    end
    if (run < 3) fail($sformatf("stream did not stall behind word 0 of track %0d with four slots full", track));
    if (alloc_cycle(track, pair) >= 0) fail($sformatf("word 0 of track %0d taken with four slots full", track));
  endtask

  // The passing pair's words 0 to 58 go in first. Then word 0 of the blocked
  // track, word 59 of the passing pair and word 1 of the blocked track are
  // taken in three consecutive cycles, and the passing pair must be READY
  // once word 59 has had its latest cycle.
  task automatic pass_waiting_word(logic [15:0] waiting_pair, logic [15:0] passing_pair, output longint wait_from);
    longint earlier_taken, first_taken, last_taken, next_taken, readable, due;
    offer(PASSING_TRACK, passing_pair, 0, PAIR_WORDS - 2);
    wait_taken(PASSING_TRACK, passing_pair, PAIR_WORDS - 2, earlier_taken, PAIR_WORDS + WAIT_LIMIT);
    step(intake_delay + 2);
    if (track_open[BLOCKED_TRACK] !== 1'b0)
      fail($sformatf("track_open of track %0d high with its four slots in use", BLOCKED_TRACK));

    offer(BLOCKED_TRACK, waiting_pair, 0, 0);
    offer(PASSING_TRACK, passing_pair, PAIR_WORDS - 1, PAIR_WORDS - 1);
    offer(BLOCKED_TRACK, waiting_pair, 1, FOLLOW_WORDS);
    wait_from = cycle;
    wait_taken(BLOCKED_TRACK, waiting_pair, 0, first_taken);
    wait_taken(PASSING_TRACK, passing_pair, PAIR_WORDS - 1, last_taken);
    wait_taken(BLOCKED_TRACK, waiting_pair, 1, next_taken);
    if (first_taken < 0 || last_taken != first_taken + 1 || next_taken != last_taken + 1) begin
      fail($sformatf("words taken in cycles %0d, %0d and %0d, expected three consecutive cycles", first_taken,
                     last_taken, next_taken));
      return;
    end

    due = last_taken + LATEST_DELAY + 1;
    while (cycle <= due) step();
    readable = -1;
    for (longint now = last_taken + 1; now <= due && readable < 0; now++)
      if (readable_at[now][PASSING_TRACK] === 1'b1) readable = now;
    if (readable < 0)
      fail($sformatf("track %0d pair %04h not ready for read-back in cycle %0d, its word 59 taken in cycle %0d behind a waiting word 0 of track %0d",
                     PASSING_TRACK, passing_pair, due, last_taken, BLOCKED_TRACK));
    else
      note($sformatf("track %0d pair %04h ready for read-back in cycle %0d, its word 59 taken in cycle %0d behind word 0 of track %0d",
                     PASSING_TRACK, passing_pair, readable, last_taken, BLOCKED_TRACK));
    if (alloc_cycle(BLOCKED_TRACK, waiting_pair) >= 0)
      fail($sformatf("word 0 of track %0d taken with four slots in use", BLOCKED_TRACK));
  endtask

  // Word 0 waiting since wait_from must be taken in the cycle that starts at
  // the edge freeing its slot, with the stream moving again one cycle later
  task automatic expect_take(string event_name, int track, logic [15:0] pair, longint wait_from, longint free_edge,
                             bit unread);
    longint taken_at, resumed, stall_from;
    step(HOLD_CYCLES);
    for (longint now = wait_from; now < free_edge; now++)
      if (open_at[now][track] !== 1'b0) begin
        fail($sformatf("%s: track_open of track %0d high in cycle %0d, before its slot frees at edge %0d",
                       event_name, track, now, free_edge));
        break;
      end
    if (open_at[free_edge][track] !== 1'b1)
      fail($sformatf("%s: track_open of track %0d low in cycle %0d, which starts at the edge that frees its slot",
                     event_name, track, free_edge));

    taken_at = alloc_cycle(track, pair);
    if (taken_at < 0) begin
      fail($sformatf("%s: word 0 of track %0d still waiting in cycle %0d, due in cycle %0d after its slot frees at edge %0d",
                     event_name, track, cycle, free_edge, free_edge));
      return;
    end
    if (taken_at != free_edge)
      fail($sformatf("%s: word 0 of track %0d taken in cycle %0d, due in cycle %0d after its slot frees at edge %0d",
                     event_name, track, taken_at, free_edge, free_edge));
    foreach (allocs[index])
      if (allocs[index].track == track && allocs[index].pair == pair && allocs[index].unread !== unread)
        fail($sformatf("%s: word 0 of track %0d taken with unread %b, expected %b", event_name, track,
                       allocs[index].unread, unread));

    stall_from = -1;
    foreach (stalls[index])
      if (stall_from < 0 && stalls[index] >= wait_from) stall_from = stalls[index];
    resumed = -1;
    foreach (taken[index])
      if (resumed < 0 && stall_from >= 0 && taken[index].cycle > stall_from) resumed = taken[index].cycle;
    if (resumed != free_edge + 1)
      fail($sformatf("%s: stream moves again in cycle %0d, due in cycle %0d after word 0 of track %0d", event_name,
                     resumed, free_edge + 1, track));
    note($sformatf("%s: slot of track %0d freed at edge %0d, word 0 taken in cycle %0d, stream again in cycle %0d",
                   event_name, track, free_edge, taken_at, resumed));

    wait_drained();
    foreach (stalls[index])
      if (resumed >= 0 && stalls[index] >= resumed) begin
        fail($sformatf("%s: fmt_ref_ready low again in cycle %0d, after the stream moved in cycle %0d", event_name,
                       stalls[index], resumed));
        break;
      end
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // A word offered through the reset is taken after it as word 0 of a new
  // slot, and the next pair ends that one early. They give the delays from
  // the port to the slot table.
  task automatic test_first_word();
    logic [15:0] first_pair, next_pair;
    longint      first_taken, next_taken, last_taken, release_cycle;
    phase      = "first word after reset";
    first_pair = pair_number(FIRST_TRACK, 0, 1);
    next_pair  = pair_number(FIRST_TRACK, 0, 2);
    offer(FIRST_TRACK, first_pair, 17, 18);
    offer(FIRST_TRACK, next_pair, 0, PAIR_WORDS - 1);
    step(RESET_CYCLES);
    rst_n         = 1'b1;
    release_cycle = cycle;
    @(negedge clk);
    if (track_open !== '1 || track_receiving !== '0 || track_slot !== '0)
      fail($sformatf("first cycle after reset: track_open %h, track_receiving %h, track_slot %h", track_open,
                     track_receiving, track_slot));
    step();
    wait_taken(FIRST_TRACK, first_pair, 17, first_taken);
    wait_taken(FIRST_TRACK, next_pair, 0, next_taken);
    wait_taken(FIRST_TRACK, next_pair, PAIR_WORDS - 1, last_taken);
    step(HOLD_CYCLES);

    intake_delay = 2;
    finish_delay = 2;
    if (allocs.size() != 2 || allocs[0].pair != first_pair || allocs[0].abort || allocs[1].pair != next_pair ||
        !allocs[1].abort || allocs[0].track != FIRST_TRACK || allocs[1].track != FIRST_TRACK) begin
      fail($sformatf("track %0d: %0d allocs, expected word 17 as word 0 of a new slot, then the next pair ending it",
                     FIRST_TRACK, allocs.size()));
      return;
    end
    if (finishes.size() != 1 || finishes[0].track != FIRST_TRACK) begin
      fail($sformatf("track %0d: %0d finishes after word 59", FIRST_TRACK, finishes.size()));
      return;
    end
    intake_delay = int'(allocs[0].cycle - first_taken);
    finish_delay = int'(finishes[0].cycle - last_taken);
    if (allocs[1].cycle - next_taken != intake_delay)
      fail($sformatf("word 0 at the slot table %0d cycles after the port, and word 17 after %0d",
                     allocs[1].cycle - next_taken, intake_delay));
    // Alloc and finish share intake_track, so one delay serves both
    if (finish_delay != intake_delay)
      fail($sformatf("intake_finish %0d cycles after the port and intake_alloc %0d", finish_delay, intake_delay));
    if (intake_delay < 1 || intake_delay > 8)
      fail($sformatf("intake_alloc %0d and intake_finish %0d cycles after the port", intake_delay, finish_delay));
    note($sformatf("taken in cycle %0d, %0d cycles after reset, intake_alloc %0d and intake_finish %0d cycles after the port",
                   first_taken, first_taken - release_cycle, intake_delay, finish_delay));
  endtask

  // Four pairs per track over all 16 tracks, in turn and then mixed, at one
  // word per cycle
  task automatic test_full_rate();
    int          order [$];
    int          next_word [TRACKS];
    longint      from;
    phase = "full rate";
    core_reset();
    model_on = 1'b1;
    from     = cycle;
    for (int series = 0; series < 2; series++)
      for (int word = 0; word < PAIR_WORDS; word++)
        for (int track = 0; track < TRACKS; track++)
          offer(track, pair_number(track, 1, series), word, word);
    for (int track = 0; track < TRACKS; track++)
      for (int word = 0; word < 2 * PAIR_WORDS; word++) order.push_back(track);
    order.shuffle();
    foreach (order[index]) begin
      int track, word;
      track = order[index];
      word  = next_word[track]++;
      offer(track, pair_number(track, 1, 2 + word / PAIR_WORDS), word % PAIR_WORDS, word % PAIR_WORDS);
    end
    wait_drained();
    expect_full_rate("16 tracks, 4 pairs each", from, TRACKS * SLOTS * PAIR_WORDS);
    if (track_open !== '0) fail($sformatf("track_open %h with every slot full", track_open));
    expect_records_due();
  endtask

  // Core reset in mid-stream. Every track's first word after it starts a
  // pair, which the next word 0 ends early as UNREAD.
  task automatic test_reset_in_traffic();
    longint from;
    int     left;
    phase = "reset in traffic";
    core_reset();
    model_on = 1'b1;
    for (int series = 0; series < 3; series++)
      for (int word = 0; word < PAIR_WORDS; word++)
        for (int track = 0; track < TRACKS; track++)
          offer(track, pair_number(track, 2, series), word, word);
    for (int count = 0; count < LIMIT_CYCLES && taken.size() < RESET_AFTER; count++) step();

    @(posedge clk);
    #(PERIOD * 0.3);
    rst_n = 1'b0;
    model_reset();
    step(RESET_CYCLES);
    rst_n = 1'b1;
    from  = cycle;
    left  = script.size();
    records.delete();
    wait_drained();
    expect_full_rate("after the reset", from, left);
    if (unread_due.size() != TRACKS)
      fail($sformatf("%0d pairs ended early after the reset, expected one per track", unread_due.size()));
    expect_records_due();
  endtask

  // Word 59 then word 0 into a free slot, and word 0 right after word 0,
  // which ends the first pair early
  task automatic test_pair_boundary();
    longint from;
    phase = "pair boundary";
    core_reset();
    model_on = 1'b1;
    from     = cycle;
    offer(BOUNDARY_TRACK, pair_number(BOUNDARY_TRACK, 3, 0), 0, PAIR_WORDS - 1);
    offer(BOUNDARY_TRACK, pair_number(BOUNDARY_TRACK, 3, 1), 0, PAIR_WORDS - 1);
    offer(BOUNDARY_TRACK, pair_number(BOUNDARY_TRACK, 3, 2), 0, 9);
    offer(BOUNDARY_TRACK, pair_number(BOUNDARY_TRACK, 3, 3), 0, PAIR_WORDS - 1);
    offer(ABORT_TRACK, pair_number(ABORT_TRACK, 3, 0), 0, 0);
    offer(ABORT_TRACK, pair_number(ABORT_TRACK, 3, 1), 0, 0);
    offer(ABORT_TRACK, pair_number(ABORT_TRACK, 3, 2), 0, PAIR_WORDS - 1);
    wait_drained();
    step(WAIT_LIMIT / 4);
    expect_full_rate("one track at a time", from, 3 * PAIR_WORDS + 10 + 2 + PAIR_WORDS);
    expect_records_due();
  endtask

  // Slot freed by a grade with no cause, after a pop of byte 0 that frees
  // nothing
  task automatic test_wait_grade();
    logic [15:0] pair;
    longint      wait_from, pop, grade_cycle;
    phase = "grade frees";
    core_reset();
    fill_track(GRADE_TRACK, 4);
    pair = pair_number(GRADE_TRACK, 4, SLOTS);
    queue_waiting_word(GRADE_TRACK, pair, wait_from);

    pop_byte0(GRADE_TRACK, pop);
    step(HOLD_CYCLES);
    if (alloc_cycle(GRADE_TRACK, pair) >= 0 || track_open[GRADE_TRACK] !== 1'b0)
      fail($sformatf("pop of byte 0 in cycle %0d opened track %0d", pop, GRADE_TRACK));
    pop_byte479(GRADE_TRACK);
    step(HOLD_CYCLES);

    grade(GRADE_TRACK, 0, 3'b000, grade_cycle);
    expect_take("grade with no cause", GRADE_TRACK, pair, wait_from, grade_cycle + 1, 1'b0);
    if (records.size() != 0) fail($sformatf("%0d records after a grade with no cause", records.size()));
  endtask

  // Slot freed when its record moves into the queue
  task automatic test_wait_release();
    logic [15:0] pair;
    longint      wait_from, pop, grade_cycle, pushed;
    phase = "release frees";
    core_reset();
    record_room = 1'b0;
    fill_track(RELEASE_TRACK, 5);
    pop_byte0(RELEASE_TRACK, pop);
    pop_byte479(RELEASE_TRACK);
    grade(RELEASE_TRACK, 0, 3'(1 << CAUSE_SYMBOLS), grade_cycle);
    pair = pair_number(RELEASE_TRACK, 5, SLOTS);
    queue_waiting_word(RELEASE_TRACK, pair, wait_from);

    record_room = 1'b1;
    step(HOLD_CYCLES);
    pushed = push_cycle(RELEASE_TRACK, pair_number(RELEASE_TRACK, 5, 0));
    if (records.size() != 1 || pushed < 0 || records[0].cause !== 5'(1 << CAUSE_SYMBOLS)) begin
      fail($sformatf("%0d records when room rose, expected the SYMBOLS record of track %0d slot 0", records.size(),
                     RELEASE_TRACK));
      return;
    end
    expect_take("record moved into the queue", RELEASE_TRACK, pair, wait_from, pushed + 1, 1'b0);
  endtask

  // A stop grades the four READY slots UNREAD. The slot at the write pointer
  // frees once its record has moved and the read pointer has skipped it,
  // whichever comes last.
  task automatic test_wait_skip();
    logic [15:0] pair;
    longint      wait_from, stop_cycle, pushed, skipped, free_edge;
    phase = "skip frees";
    core_reset();
    fill_track(SKIP_TRACK, 6);
    pair = pair_number(SKIP_TRACK, 6, SLOTS);
    queue_waiting_word(SKIP_TRACK, pair, wait_from);

    stop_pulse[0] = 1'b1;
    stop_cycle    = cycle;
    step();
    stop_pulse[0] = 1'b0;
    stopped[0]    = 1'b1;
    step(HOLD_CYCLES + SLOTS);

    pushed  = push_cycle(SKIP_TRACK, pair_number(SKIP_TRACK, 6, 0));
    skipped = -1;
    for (longint now = stop_cycle; now < cycle && skipped < 0; now++)
      if (rd_slot_at[now][SKIP_TRACK] !== rd_slot_at[now - 1][SKIP_TRACK]) skipped = now;
    if (pushed < 0 || skipped < 0) begin
      fail($sformatf("after the stop in cycle %0d: record of slot 0 pushed in cycle %0d, read pointer moved at edge %0d",
                     stop_cycle, pushed, skipped));
      return;
    end
    free_edge = pushed + 1 > skipped ? pushed + 1 : skipped;
    note($sformatf("record of slot 0 moved at edge %0d, skipped at edge %0d", pushed + 1, skipped));
    expect_take(skipped > pushed + 1 ? "skip of an UNREAD slot already sent" : "skip and release together",
                SKIP_TRACK, pair, wait_from, free_edge, 1'b1);

    for (int index = 0; index < SLOTS; index++) begin
      logic [15:0] stopped_pair;
      stopped_pair = pair_number(SKIP_TRACK, 6, index);
      if (records_of(SKIP_TRACK, stopped_pair) != 1)
        fail($sformatf("stopped pair %04h of track %0d: %0d records, expected one", stopped_pair, SKIP_TRACK,
                       records_of(SKIP_TRACK, stopped_pair)));
    end
    foreach (records[index])
      if (records[index].cause !== 5'(1 << CAUSE_UNREAD))
        fail($sformatf("record of track %0d pair %04h has cause %05b after the stop", records[index].track,
                       records[index].pair, records[index].cause));
  endtask

  // The same stop with the queue full: the read pointer skips the GRADED
  // slots first, and the slot at the write pointer frees when its record moves
  task automatic test_wait_held_record();
    logic [15:0] pair;
    longint      wait_from, stop_cycle, pushed, skipped;
    phase = "release after skip";
    core_reset();
    fill_track(HELD_TRACK, 7);
    pair = pair_number(HELD_TRACK, 7, SLOTS);
    queue_waiting_word(HELD_TRACK, pair, wait_from);

    record_room   = 1'b0;
    stop_pulse[0] = 1'b1;
    stop_cycle    = cycle;
    step();
    stop_pulse[0] = 1'b0;
    stopped[0]    = 1'b1;
    skipped       = -1;
    for (int count = 0; count < WAIT_LIMIT && skipped < 0; count++) begin
      step();
      if (rd_slot_at[cycle - 1][HELD_TRACK] !== rd_slot_at[stop_cycle][HELD_TRACK]) skipped = cycle - 1;
    end
    if (skipped < 0) begin
      fail($sformatf("read pointer of track %0d did not move after the stop in cycle %0d", HELD_TRACK, stop_cycle));
      return;
    end
    step(HOLD_CYCLES);
    if (alloc_cycle(HELD_TRACK, pair) >= 0 || track_open[HELD_TRACK] !== 1'b0)
      fail($sformatf("track %0d opened by the skip at edge %0d while the record waits", HELD_TRACK, skipped));

    record_room = 1'b1;
    step(HOLD_CYCLES);
    pushed = push_cycle(HELD_TRACK, pair_number(HELD_TRACK, 7, 0));
    if (pushed < 0) begin
      fail($sformatf("record of track %0d slot 0 not moved when room rose", HELD_TRACK));
      return;
    end
    note($sformatf("skipped at edge %0d, record of slot 0 moved at edge %0d", skipped, pushed + 1));
    expect_take("record moved after the skip", HELD_TRACK, pair, wait_from, pushed + 1, 1'b1);
  endtask

  // Word 59 of another track passes a word 0 that waits behind four pairs
  // not yet read back, which a grade with no cause then frees
  task automatic test_pass_unread();
    logic [15:0] pair;
    longint      wait_from, pop, grade_cycle;
    phase = "passing unread pairs";
    core_reset();
    fill_track(BLOCKED_TRACK, 10);
    pair = pair_number(BLOCKED_TRACK, 10, SLOTS);
    pass_waiting_word(pair, pair_number(PASSING_TRACK, 10, 0), wait_from);

    pop_byte0(BLOCKED_TRACK, pop);
    pop_byte479(BLOCKED_TRACK);
    grade(BLOCKED_TRACK, 0, 3'b000, grade_cycle);
    expect_take("grade with no cause", BLOCKED_TRACK, pair, wait_from, grade_cycle + 1, 1'b0);
  endtask

  // The same with four graded records held in their slots by a full queue,
  // freed when the record of slot 0 moves
  task automatic test_pass_held_records();
    logic [15:0] pair;
    longint      wait_from, pop, grade_cycle, pushed;
    phase = "passing held records";
    core_reset();
    record_room = 1'b0;
    fill_track(BLOCKED_TRACK, 11);
    for (int slot = 0; slot < SLOTS; slot++) begin
      pop_byte0(BLOCKED_TRACK, pop);
      pop_byte479(BLOCKED_TRACK);
      grade(BLOCKED_TRACK, slot, 3'(1 << CAUSE_SYMBOLS), grade_cycle);
    end
    step(HOLD_CYCLES);
    if (records.size() != 0) fail($sformatf("%0d records moved with record_room low", records.size()));
    pair = pair_number(BLOCKED_TRACK, 11, SLOTS);
    pass_waiting_word(pair, pair_number(PASSING_TRACK, 11, 0), wait_from);

    record_room = 1'b1;
    step(HOLD_CYCLES);
    pushed = push_cycle(BLOCKED_TRACK, pair_number(BLOCKED_TRACK, 11, 0));
    if (pushed < 0) begin
      fail($sformatf("record of track %0d slot 0 not moved when room rose", BLOCKED_TRACK));
      return;
    end
    expect_take("record moved into the queue", BLOCKED_TRACK, pair, wait_from, pushed + 1, 1'b0);
  endtask

  // Both feeders of one bank read as often as they can, which leaves the bank
  // one cycle without a read in three. Meanwhile its two tracks stream in
  // runs of one track, word by word, and each mixed with a track of the next
  // bank. Every word must still be in its slot by the end of cycle c + 8.
  task automatic test_bank_reads();
    int     tracks [2];
    int     later, longest, count;
    longint from;
    string  spread;
    phase  = "bank reads";
    core_reset();
    tracks = '{READ_TRACK, READ_TRACK + 1};
    foreach (tracks[index])
      for (int pair = 0; pair < PRELOAD_PAIRS; pair++)
        offer(tracks[index], pair_number(tracks[index], READ_SERIES, pair), 0, PAIR_WORDS - 1);
    wait_drained();

    delay_words.delete();
    grades_due.delete();
    exempt_words = 0;
    words_read   = 0;
    readers_done = 0;
    from         = cycle;
    feeder_on[READ_TRACK +: 2] = 2'b11;
    fork
      read_pairs(READ_TRACK, READ_SERIES, READ_PAIRS);
      read_pairs(READ_TRACK + 1, READ_SERIES, READ_PAIRS);
    join_none

    foreach (tracks[index])
      offer(tracks[index], pair_number(tracks[index], READ_SERIES, PRELOAD_PAIRS), 0, PAIR_WORDS - 1);
    for (int word = 0; word < PAIR_WORDS; word++)
      foreach (tracks[index])
        offer(tracks[index], pair_number(tracks[index], READ_SERIES, PRELOAD_PAIRS + 1), word, word);
    foreach (tracks[index])
      for (int word = 0; word < PAIR_WORDS; word++) begin
        offer(tracks[index], pair_number(tracks[index], READ_SERIES, PRELOAD_PAIRS + 2), word, word);
        offer(MIX_TRACK, pair_number(MIX_TRACK, READ_SERIES, index), word, word);
      end

    // One grade per cycle, in the order in which the pairs end
    for (count = 0; count < LIMIT_CYCLES / 4 && (readers_done < 2 || grades_due.size() > 0); count++) begin
      if (grades_due.size() > 0) begin
        grade_due_t due;
        longint     grade_cycle;
        due = grades_due.pop_front();
        grade(due.track, due.slot, 3'b000, grade_cycle);
      end
      else begin
        step();
      end
    end
    if (readers_done < 2) fail($sformatf("%0d of 2 tracks read back their pairs in %0d cycles", readers_done, count));
    note($sformatf("%0d words read back from bank %0d in %0d cycles", words_read, READ_BANK, cycle - from));

    // The preloaded pairs are READY throughout, so each feeder reads them at
    // its full rate
    foreach (tracks[index]) begin
      longint span;
      span = preload_read[tracks[index]] - first_read[tracks[index]];
      if (readers_done == 2 && span != READ_INTERVAL * (PRELOAD_PAIRS * PAIR_WORDS - 1))
        fail($sformatf("track %0d read its %0d preloaded words in cycles %0d to %0d, not one in %0d cycles",
                       tracks[index], PRELOAD_PAIRS * PAIR_WORDS, first_read[tracks[index]],
                       preload_read[tracks[index]], READ_INTERVAL));
    end
    feeder_on = '0;
    wait_drained();
    if (records.size() != 0) fail($sformatf("%0d records after grades with no cause", records.size()));

    if (exempt_words > 0)
      fail($sformatf("%0d words waited for a slot, so their latest cycle was not checked", exempt_words));
    foreach (delay_words[delay]) begin
      spread  = {spread, spread.len() > 0 ? ", " : "", $sformatf("%0d at c + %0d", delay_words[delay], delay)};
      longest = delay;
      if (delay > EARLIEST_DELAY) later += delay_words[delay];
    end
    note($sformatf("words in their slots: %s", spread));
    if (later == 0)
      fail($sformatf("every word in its slot at the end of cycle c + %0d, none waited for bank %0d while it read",
                     EARLIEST_DELAY, READ_BANK));
    else
      note($sformatf("latest word in its slot at the end of cycle c + %0d after %0d cycles waiting for its bank, %0d words later than c + %0d",
                     longest, longest - EARLIEST_DELAY, later, EARLIEST_DELAY));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    rst_n       = 1'b0;
    stopped     = '0;
    stop_pulse  = '0;
    pair_begin  = '0;
    pair_last   = '0;
    feeder_on   = '0;
    grade_valid = 1'b0;
    grade_track = '0;
    grade_slot  = '0;
    grade_cause = '0;
    record_room = 1'b1;
    model_reset();
    #(DRIVE_DELAY);

    test_first_word();
    test_full_rate();
    test_reset_in_traffic();
    test_pair_boundary();
    test_wait_grade();
    test_wait_release();
    test_wait_skip();
    test_wait_held_record();
    test_pass_unread();
    test_pass_held_records();
    test_bank_reads();

    phase = "slot writes";
    step(LATEST_DELAY + 1);
    note($sformatf("%0d words in their slots, at most %0d cycles after the port unless waiting for their own track",
                   written_words, longest_delay));

    if (errors > 0) $error("intake: %0d errors", errors);
    $finish;
  end

  initial begin
    #(LIMIT_CYCLES * PERIOD);
    phase = "watchdog";
    fail($sformatf("still running after %0d cycles", LIMIT_CYCLES));
    $error("intake: watchdog");
    $finish;
  end

endmodule
