Release 1.2 testbench change: runs margin and margin_resets, which check
WARN_LIMIT and WARN_PAIRS against the bench's model, and margin_wrap, the
counter's wrap, which runs outside the sign-off bench. Made with diff -ruN
and applied with patch -p1 by make eco-sources.

diff -ruN a/tb/dibang_rwv_tb.sv b/tb/dibang_rwv_tb.sv
--- a/tb/dibang_rwv_tb.sv	2026-12-22 04:20:58.975866266 +0000
+++ b/tb/dibang_rwv_tb.sv	2026-12-22 04:20:58.978303753 +0000
@@ -47,6 +47,8 @@
   localparam logic [7:0] REG_CUTS        = 8'h07;
   localparam logic [7:0] REG_PEAK_FILL   = 8'h08;
   localparam logic [7:0] REG_DISAGREE    = 8'h09;
+  localparam logic [7:0] REG_WARN_LIMIT  = 8'h0A;
+  localparam logic [7:0] REG_WARN_PAIRS  = 8'h0B;
   localparam logic [7:0] REG_UNUSED      = 8'h41;
 
   localparam int DOMAIN_RUNNING = 2;
@@ -1606,30 +1608,47 @@
                    pair_count, record_total, record_cut, record_unread, record_disagree, passes));
   endtask
 
-  // Totals of the run. A pair is misgraded when its record differs from the
-  // outcome that the bench expects, or when it expects a record and none came.
-  function automatic void summary();
-    int passed, failed, cut, unread, waiting, missing;
-    passed  = 0;
-    failed  = 0;
-    cut     = 0;
-    unread  = 0;
-    waiting = 0;
-    missing = 0;
+  localparam int TALLY_PASSED  = 0;
+  localparam int TALLY_FAILED  = 1;
+  localparam int TALLY_CUT     = 2;
+  localparam int TALLY_UNREAD  = 3;
+  localparam int TALLY_WAITING = 4;
+  localparam int TALLY_MISSING = 5;
+
+  // Outcomes of the pairs dropped from the table by a run that recycles it
+  int carried [6];
+
+  // Outcomes of the pairs in the table, added to counts
+  function automatic void tally_outcomes(inout int counts [6]);
     for (int index = 0; index < pair_count; index++) begin
       if (pairs[index].dropped) continue;
       if (pairs[index].resolved) begin
-        if (pairs[index].seen_cause == 12'(1 << CAUSE_CUT))         cut++;
-        else if (pairs[index].seen_cause == 12'(1 << CAUSE_UNREAD)) unread++;
-        else                                                        failed++;
+        if (pairs[index].seen_cause == 12'(1 << CAUSE_CUT))         counts[TALLY_CUT]++;
+        else if (pairs[index].seen_cause == 12'(1 << CAUSE_UNREAD)) counts[TALLY_UNREAD]++;
+        else                                                        counts[TALLY_FAILED]++;
       end else if (pairs[index].first_word > 0 && later_pair(index) < 0) begin
-        waiting++;
+        counts[TALLY_WAITING]++;
       end else if (pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0) begin
-        passed++;
+        counts[TALLY_PASSED]++;
       end else begin
-        missing++;
+        counts[TALLY_MISSING]++;
       end
     end
+  endfunction
+
+  // Totals of the run. A pair is misgraded when its record differs from the
+  // outcome that the bench expects, or when it expects a record and none came.
+  function automatic void summary();
+    int counts [6];
+    int passed, failed, cut, unread, waiting, missing;
+    counts = carried;
+    tally_outcomes(counts);
+    passed  = counts[TALLY_PASSED];
+    failed  = counts[TALLY_FAILED];
+    cut     = counts[TALLY_CUT];
+    unread  = counts[TALLY_UNREAD];
+    waiting = counts[TALLY_WAITING];
+    missing = counts[TALLY_MISSING];
     note($sformatf("summary: die A %0d stops and %0d starts, die B %0d stops and %0d starts", stops_done[0],
                    starts_done[0], stops_done[1], starts_done[1]));
     note($sformatf("summary: %0d pairs graded (%0d passed, %0d failed, %0d CUT, %0d UNREAD), %0d partial pairs waiting",
@@ -3706,6 +3725,488 @@
   endtask
 
   // ---------------------------------------------------------------------------
+  // test=margin, test=margin_resets and test=margin_wrap
+  // ---------------------------------------------------------------------------
+
+  // A write reaches the core within five beats of its last data beat, and a
+  // shadow is at most 24 beats old when a read header arrives. One beat more
+  // covers the node's input register.
+  localparam int WRITE_VISIBLE_BEATS = 5 + 24 + 1;
+  localparam int WARN_READS          = 12;
+
+  int          warn_limit;
+  int          margin_from;
+  logic [31:0] warn_base;
+  logic [31:0] pairs_base;
+  longint      warn_total;
+
+  function automatic int worst_count(int index);
+    compare_t figures;
+    figures = pair_compare(reference_data[index], tape_data[index]);
+    return figures.count0 > figures.count1 ? int'(figures.count0) : int'(figures.count1);
+  endfunction
+
+  // A record that is neither CUT nor UNREAD, or a pass
+  function automatic bit locator_graded(int index);
+    if (pairs[index].dropped) return 0;
+    if (pairs[index].resolved) return pairs[index].seen_cause[4:3] == 0;
+    if (pairs[index].first_word > 0 && later_pair(index) < 0) return 0;
+    return pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause == 0;
+  endfunction
+
+  function automatic bit in_margin(int worst);
+    return worst > warn_limit && worst <= sym_limit;
+  endfunction
+
+  // One pair whose larger codeword count is worst, with that count in either
+  // codeword, in the reference (DISAGREE) or in a burst across both
+  function automatic plan_t margin_plan(int kind, int worst);
+    int other;
+    if (worst < 0) worst = 0;
+    other = random_range(0, worst);
+    case (kind % 4)
+      0:       return plan(PLAN_SCATTER, worst, other);
+      1:       return plan(PLAN_SCATTER, other, worst);
+      2:       return plan(PLAN_CORRUPT, worst, other);
+      default: return plan(PLAN_BURST, 2 * random_range(0, 200), 2 * worst);
+    endcase
+  endfunction
+
+  // Recipes dealt to the tracks in turn
+  task automatic margin_traffic(plan_t recipes [$]);
+    int track;
+    track = 0;
+    foreach (recipes[i]) begin
+      plans[track].push_back(recipes[i]);
+      format_left[track] = format_left[track] < 0 ? 1 : format_left[track] + 1;
+      format_next[track] = $realtime;
+      track = (track + 1) % TRACKS;
+    end
+    format_enable = 1;
+  endtask
+
+  // Write of WARN_LIMIT with a train of reads right behind it. A read may
+  // still show the old value until the bound, and the new one from then on.
+  task automatic warn_write(int value);
+    int          write_frame, distance, shown, past;
+    int          reads [WARN_READS];
+    longint      last_beat;
+    logic [31:0] seen;
+
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      write_frame = frame_new(header_of(1, REG_WARN_LIMIT), 32'(value));
+      ring_queue.push_back(write_frame);
+      for (int k = 0; k < WARN_READS; k++) begin
+        reads[k] = frame_new(header_of(0, REG_WARN_LIMIT), random_word());
+        ring_queue.push_back(reads[k]);
+      end
+      while (!frame_done[reads[WARN_READS - 1]]) @(posedge ring_tick);
+
+      // Not acknowledged, so not performed: the controller repeats it
+      if (!frame_acked[write_frame] || frame_passed[write_frame] != 3) begin
+        repeat (8) @(posedge ring_tick);
+        continue;
+      end
+
+      last_beat = frame_first[write_frame] + 2;
+      shown     = -1;
+      past      = 0;
+      for (int k = 0; k < WARN_READS; k++) begin
+        if (!frame_acked[reads[k]]) continue;
+        distance = int'(frame_first[reads[k]] - last_beat);
+        seen     = frame_read[reads[k]];
+        if ($isunknown(seen)) fail($sformatf("WARN_LIMIT reads %h after a write of %0d", seen, value));
+        if (distance > WRITE_VISIBLE_BEATS) past++;
+        if (seen == 32'(value)) begin
+          if (shown < 0) shown = distance;
+        end else if (seen != 32'(warn_limit)) begin
+          fail($sformatf("WARN_LIMIT reads %08h %0d beats after a write of %0d over %0d",
+                         seen, distance, value, warn_limit));
+        end else if (shown >= 0) begin
+          fail($sformatf("WARN_LIMIT back at %0d %0d beats after a write of %0d, which showed %0d beats after it",
+                         warn_limit, distance, value, shown));
+        end else if (distance > WRITE_VISIBLE_BEATS) begin
+          fail($sformatf("WARN_LIMIT still reads %0d %0d beats after a write of %0d (bound %0d beats)",
+                         warn_limit, distance, value, WRITE_VISIBLE_BEATS));
+        end
+      end
+      if (past == 0)
+        fail($sformatf("no acknowledged read of WARN_LIMIT more than %0d beats after a write of %0d",
+                       WRITE_VISIBLE_BEATS, value));
+      note($sformatf("WARN_LIMIT write of %0d over %0d: new value read from %0d beats after the last data beat",
+                     value, warn_limit, shown));
+      warn_limit = value;
+      return;
+    end
+    fail($sformatf("write of %0d to WARN_LIMIT never acknowledged", value));
+  endtask
+
+  task automatic margin_limits(int symbols, int warn);
+    logic [31:0] value;
+    ring_write_simple(REG_SYM_LIMIT, symbols);
+    warn_write(warn);
+    ring_read(REG_SYM_LIMIT, value);
+    if (value != symbols) fail($sformatf("SYM_LIMIT reads %0d after a write of %0d", value, symbols));
+    sym_limit = symbols;
+  endtask
+
+  task automatic margin_open();
+    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
+    ring_read(REG_WARN_PAIRS, warn_base);
+    ring_read(REG_PAIRS, pairs_base);
+    margin_from = pair_count;
+  endtask
+
+  // Difference reads of WARN_PAIRS and PAIRS over the pairs begun since the
+  // window opened, against the model. Every pair has been graded by now.
+  task automatic margin_close(string phase);
+    logic [31:0] warn_now, pairs_now;
+    int          counted, graded, ungraded;
+
+    counted  = 0;
+    graded   = 0;
+    ungraded = 0;
+    for (int index = margin_from; index < pair_count; index++) begin
+      if (pairs[index].dropped) continue;
+      if (!locator_graded(index)) begin
+        if (in_margin(worst_count(index))) ungraded++;
+        continue;
+      end
+      graded++;
+      if (in_margin(worst_count(index))) counted++;
+    end
+
+    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
+    ring_read(REG_WARN_PAIRS, warn_now);
+    ring_read(REG_PAIRS, pairs_now);
+    if ($isunknown({warn_now, pairs_now})) fail($sformatf("%s: WARN_PAIRS %h, PAIRS %h", phase, warn_now, pairs_now));
+    if (warn_now[31:16] != 0) fail($sformatf("WARN_PAIRS reads %08h, bits 31:16 set", warn_now));
+    if (pairs_now - pairs_base != 32'(graded))
+      fail($sformatf("%s: PAIRS moved by %0d, %0d pairs graded", phase, pairs_now - pairs_base, graded));
+    if (16'(warn_now - warn_base) != 16'(counted))
+      fail($sformatf("%s: WARN_PAIRS moved by %0d (%0d to %0d), %0d of %0d graded pairs with %0d < count <= %0d",
+                     phase, 16'(warn_now - warn_base), warn_base, warn_now, counted, graded, warn_limit, sym_limit));
+    note($sformatf("%s: %0d of %0d graded pairs with %0d < count <= %0d, WARN_PAIRS %0d to %0d, %0d CUT or UNREAD pairs in the margin",
+                   phase, counted, graded, warn_limit, sym_limit, warn_base, warn_now, ungraded));
+    warn_total += counted;
+    warn_base   = warn_now;
+    pairs_base  = pairs_now;
+    margin_from = pair_count;
+  endtask
+
+  task automatic expect_warn_reset(string moment);
+    logic [31:0] value;
+    ring_read(REG_WARN_LIMIT, value);
+    if (value !== 1) fail($sformatf("WARN_LIMIT reads %08h %s", value, moment));
+    ring_read(REG_WARN_PAIRS, value);
+    if (value !== 0) fail($sformatf("WARN_PAIRS reads %08h %s", value, moment));
+    warn_limit = 1;
+  endtask
+
+  // Sustained traffic at one setting, with counts on both sides of each limit
+  task automatic margin_setting(int symbols, int warn, bit write);
+    plan_t recipes [$];
+    int    counts [8];
+
+    if (write) margin_limits(symbols, warn);
+    counts = '{warn - 1, warn, warn + 1, (warn + symbols) / 2, symbols - 1, symbols, symbols + 1, symbols + 2};
+    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k + k / 8, counts[k % 8]));
+    margin_traffic(recipes);
+    quiesce();
+    margin_close($sformatf("SYM_LIMIT %0d, WARN_LIMIT %0d", symbols, warn));
+  endtask
+
+  // Round r of the in-step phase: whether the track's pair lies in the margin
+  function automatic bit instep_inside(int round, int track);
+    case (round)
+      0:       return track % 2 == 0;
+      1:       return track < 8;
+      default: return track % 3 != 0;
+    endcase
+  endfunction
+
+  // Every track's pairs taken before read-back, then read from one beat on
+  // both dies, so that 16 pairs end together in each round and the grader
+  // takes them back to back. WARN_LIMIT is written once before and again
+  // between the rounds, as the controller repeats a write.
+  task automatic margin_instep();
+    localparam int ROUNDS = 3;
+    int  base [TRACKS];
+    int  inside_counts [3] = '{2, 3, 4};
+    int  outside_counts [4] = '{0, 1, 5, 6};
+    bit  waiting;
+    real origin;
+
+    ring_write_simple(REG_SYM_LIMIT, 4);
+    sym_limit = 4;
+    warn_write(5);
+    warn_write(1);
+    margin_open();
+    format_ahead = ROUNDS;
+    for (int track = 0; track < TRACKS; track++) begin
+      start_after[track] = 1.0e12;
+      base[track]        = track_pairs[track].size();
+      for (int round = 0; round < ROUNDS; round++)
+        plans[track].push_back(instep_inside(round, track) ?
+                               margin_plan(track + round, inside_counts[(track + round) % 3]) :
+                               margin_plan(track + round, outside_counts[(track + 2 * round) % 4]));
+      format_left[track] = ROUNDS;
+      format_next[track] = $realtime;
+    end
+    format_enable = 1;
+    do begin
+      @(posedge core_tick);
+      waiting = 0;
+      for (int track = 0; track < TRACKS; track++)
+        if (track_pairs[track].size() < base[track] + ROUNDS ||
+            pairs[track_pairs[track][base[track] + ROUNDS - 1]].words < PAIR_WORDS)
+          waiting = 1;
+    end while (waiting);
+    origin = $realtime + 6 * core_period;
+    for (int track = 0; track < TRACKS; track++) start_after[track] = origin;
+
+    for (int round = 0; round < ROUNDS - 1; round++) begin
+      real moment;
+      moment = origin + (round + 1.5) * PAIR_BYTES * read_period[0];
+      if (moment > $realtime) #(moment - $realtime);
+      warn_write(1);
+    end
+    quiesce();
+
+    for (int round = 0; round < ROUNDS; round++) begin
+      longint first, last;
+      first = -1;
+      last  = -1;
+      for (int track = 0; track < TRACKS; track++) begin
+        longint ended;
+        ended = pairs[track_pairs[track][base[track] + round]].end_cycle;
+        if (first < 0 || ended < first) first = ended;
+        if (ended > last) last = ended;
+      end
+      if (first < 0 || last - first > 2)
+        fail($sformatf("in-step round %0d: pair ends spread over cycles %0d to %0d", round, first, last));
+    end
+    margin_close("16 pairs ending together, 3 rounds");
+    format_ahead = 2;
+  endtask
+
+  task automatic test_margin();
+    warn_limit = 1;
+    warn_total = 0;
+    bring_up();
+    tape_delay = 24 * core_period;
+    expect_warn_reset("after the core reset");
+    margin_open();
+
+    // Below, equal to and above SYM_LIMIT
+    margin_setting(2, 1, 0);
+    margin_setting(3, 3, 1);
+    margin_setting(1, 4, 1);
+
+    margin_instep();
+
+    // Reads until a new value shows, for values at the ends of the field
+    warn_write(255);
+    warn_write(0);
+    warn_write(128);
+    account();
+    expect_running();
+  endtask
+
+  // Counts that give one outcome under WARN_LIMIT 1 and 3 with SYM_LIMIT 6
+  function automatic plan_t margin_plan_either(int kind);
+    int counts [6] = '{0, 1, 4, 5, 6, 7};
+    return margin_plan(kind, counts[random_range(0, 5)]);
+  endfunction
+
+  // Ring reset in mid-traffic, with reads of both registers in the first
+  // frames after it
+  task automatic margin_ring_reset(input int frame, input int reset_at, ref logic [31:0] seen [$]);
+    int          first, second;
+    logic [31:0] value;
+    int          old;
+
+    old = warn_limit;
+    frame_reset_at[frame]  = reset_at;
+    frame_reset_for[frame] = 2;
+    ring_queue.push_back(frame);
+    while (frame_first[frame] < 0) @(posedge ring_tick);
+    while (ring_edge < ring_reset_until - 3) @(posedge ring_tick);
+    first  = frame_new(header_of(0, REG_WARN_LIMIT), 0);
+    second = frame_new(header_of(0, REG_WARN_PAIRS), 0);
+    ring_queue.push_front(second);
+    ring_queue.push_front(first);
+    while (!frame_done[second]) @(posedge ring_tick);
+    if (frame_acked[first] && frame_read[first] != 32'(old) &&
+        !(frame_header[frame][11] && frame_read[first] == frame_value[frame]))
+      fail($sformatf("WARN_LIMIT reads %08h in the first read after a ring reset, written %0d",
+                     frame_read[first], old));
+    if (frame_acked[second]) seen.push_back(frame_read[second]);
+    note($sformatf("ring reset at beat %0d of a frame to %02h; first WARN_LIMIT read %s (%0d), first WARN_PAIRS read %s (%0d)",
+                   reset_at, frame_header[frame][7:0], acknowledged(frame_acked[first]), frame_read[first],
+                   acknowledged(frame_acked[second]), frame_read[second]));
+    ring_read(REG_WARN_PAIRS, value);
+    seen.push_back(value);
+  endtask
+
+  task automatic test_margin_resets();
+    plan_t       recipes [$];
+    logic [31:0] seen [$];
+    logic [31:0] value;
+    logic [31:0] window_base;
+    int          first, second;
+
+    warn_limit = 1;
+    warn_total = 0;
+    bring_up();
+    tape_delay = 24 * core_period;
+    expect_warn_reset("after the core reset");
+
+    // Counter away from zero
+    margin_limits(6, 1);
+    margin_open();
+    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k, 2 + k % 6));
+    margin_traffic(recipes);
+    quiesce();
+    margin_close("before the ring resets");
+    if (warn_base == 0) fail("WARN_PAIRS still 0 before the ring resets");
+
+    // Ring reset alone during a read, then one that cuts a write of WARN_LIMIT
+    // after it was performed, repeated as the controller does
+    recipes.delete();
+    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan_either(k));
+    window_base = warn_base;
+    margin_traffic(recipes);
+    wait_cycles(1200);
+    margin_ring_reset(frame_new(header_of(0, REG_WARN_PAIRS), 0), 1, seen);
+    ring_read(REG_WARN_LIMIT, value);
+    if (value != 1) fail($sformatf("WARN_LIMIT reads %0d after a ring reset", value));
+    wait_cycles(600);
+    margin_ring_reset(frame_new(header_of(1, REG_WARN_LIMIT), 3), 5, seen);
+    repeat (WRITE_VISIBLE_BEATS) @(posedge ring_tick);
+    ring_read(REG_WARN_LIMIT, value);
+    if (value != 3)
+      fail($sformatf("WARN_LIMIT reads %0d after a ring reset three beats after the last data beat of a write of 3",
+                     value));
+    warn_write(3);
+    quiesce();
+    margin_close("two ring resets and a repeated write");
+    foreach (seen[k])
+      if (16'(seen[k] - window_base) > 16'(warn_base - window_base))
+        fail($sformatf("WARN_PAIRS reads %0d after a ring reset, outside %0d to %0d", seen[k], window_base,
+                       warn_base));
+    expect_running();
+
+    // A domain stop and start in mid-traffic: CUT and UNREAD pairs never count
+    recipes.delete();
+    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan(k, 3 + k % 5));
+    margin_traffic(recipes);
+    wait_cycles(1200);
+    die_stop(0, STOP_COMMAND);
+    wait_cycles(200);
+    die_start(0);
+    quiesce();
+    margin_close("die A stopped and started");
+
+    // Core reset in mid-traffic, reads of both registers in the first frames
+    recipes.delete();
+    for (int k = 0; k < 2 * TRACKS; k++) recipes.push_back(margin_plan(k, 4 + k % 3));
+    margin_traffic(recipes);
+    wait_cycles(1500);
+    core_reset_at_word(23, 6);
+    first  = frame_new(header_of(0, REG_WARN_LIMIT), 0);
+    second = frame_new(header_of(0, REG_WARN_PAIRS), 0);
+    ring_queue.push_front(second);
+    ring_queue.push_front(first);
+    format_enable = 0;
+    while (!frame_done[second]) @(posedge ring_tick);
+    if (frame_acked[first] && frame_read[first] != 1)
+      fail($sformatf("WARN_LIMIT reads %08h in the first read after a core reset", frame_read[first]));
+    if (frame_acked[second] && frame_read[second] != 0)
+      fail($sformatf("WARN_PAIRS reads %08h in the first read after a core reset", frame_read[second]));
+    note($sformatf("%s; first WARN_LIMIT read %s (%0d), first WARN_PAIRS read %s (%0d)", core_reset_text(),
+                   acknowledged(frame_acked[first]), frame_read[first], acknowledged(frame_acked[second]),
+                   frame_read[second]));
+    expect_warn_reset("after a core reset in mid-traffic");
+
+    // Counting from zero at the reset limits
+    warn_base   = 0;
+    pairs_base  = 0;
+    margin_from = pair_count;
+    for (int track = 0; track < TRACKS; track++) begin
+      plans[track].delete();
+      format_left[track] = 0;
+    end
+    fork
+      die_start(0);
+      die_start(1);
+    join
+    recipes.delete();
+    for (int k = 0; k < TRACKS; k++) recipes.push_back(margin_plan(k, k % 5));
+    margin_traffic(recipes);
+    quiesce();
+    margin_close("after the core reset");
+    account();
+    expect_running();
+  endtask
+
+  // Bench state of every pair dropped between chunks, so that a run can grade
+  // more pairs than the pair table holds. The outcomes are carried into the
+  // closing summary, and every pair must have its outcome by then.
+  function automatic void pairs_recycle();
+    int missing;
+    missing = carried[TALLY_MISSING];
+    tally_outcomes(carried);
+    if (carried[TALLY_MISSING] != missing)
+      fail($sformatf("%0d pairs without their record when the pair table was emptied",
+                     carried[TALLY_MISSING] - missing));
+    pairs_clear();
+    for (int track = 0; track < TRACKS; track++) begin
+      read_scan[track]   = 0;
+      read_index[track]  = -1;
+      drive_index[track] = -1;
+      write_index[track] = -1;
+    end
+  endfunction
+
+  // WARN_LIMIT 0 and SYM_LIMIT 255, so every graded pair with an error
+  // counts, until WARN_PAIRS has wrapped. Each chunk is read by difference.
+  task automatic test_margin_wrap();
+    localparam int CHUNK_PAIRS = 96;
+    localparam int CHUNKS      = 50;
+    plan_t       recipes [$];
+    logic [31:0] previous;
+    int          wraps;
+
+    warn_limit = 1;
+    warn_total = 0;
+    bring_up();
+    tape_delay = 24 * core_period;
+    expect_warn_reset("after the core reset");
+    margin_limits(255, 0);
+    margin_open();
+    wraps = 0;
+    for (int chunk = 0; chunk < CHUNKS; chunk++) begin
+      recipes.delete();
+      for (int k = 0; k < CHUNK_PAIRS * TRACKS; k++)
+        recipes.push_back(random_chance(10) ? plan(PLAN_CLEAN) : margin_plan(k, random_range(1, 4)));
+      margin_traffic(recipes);
+      quiesce();
+      previous = warn_base;
+      margin_close($sformatf("chunk %0d", chunk));
+      if (warn_base < previous) wraps++;
+      if (warn_base != {16'd0, 16'(warn_total)})
+        fail($sformatf("WARN_PAIRS reads %0d after %0d counted pairs", warn_base, warn_total));
+      pairs_recycle();
+      margin_from = 0;
+      if (errors > 0) break;
+    end
+    note($sformatf("%0d pairs counted, WARN_PAIRS wrapped %0d times", warn_total, wraps));
+    if (wraps == 0) fail($sformatf("WARN_PAIRS never wrapped in %0d counted pairs", warn_total));
+    expect_running();
+  endtask
+
+  // ---------------------------------------------------------------------------
   // Main
   // ---------------------------------------------------------------------------
 
@@ -3724,7 +4225,7 @@
     // whole picoseconds
     read_top_period = $floor(100.0 * READ_CORE_CYCLES * core_period + 0.5) / 100.0;
     initialize();
-    if (test_name == "instep") read_phase[1] = read_phase[0];
+    if (test_name == "instep" || test_name == "margin") read_phase[1] = read_phase[0];
     if (test_mode) begin
       core_period = SCAN_PERIOD;
       read_period = '{SCAN_PERIOD, SCAN_PERIOD};
@@ -3744,6 +4245,9 @@
       "xcheck":       limit = 24_000;
       "testclock":    limit = 22_500;
       "intake":       limit = 24_000;
+      "margin":        limit = 60_000;
+      "margin_resets": limit = 60_000;
+      "margin_wrap":   limit = 9_600_000;
       default: begin
         fail($sformatf("unknown test %s", test_name));
         finish_run();
@@ -3775,6 +4279,9 @@
       "backpressure": test_backpressure();
       "testclock":    test_testclock();
       "intake":       test_intake();
+      "margin":        test_margin();
+      "margin_resets": test_margin_resets();
+      "margin_wrap":   test_margin_wrap();
       default:        test_xcheck();
     endcase
     finish_run();
