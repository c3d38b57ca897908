// =============================================================================
// rwv_record_scanner_tb.sv  -  record scanner unit testbench
// =============================================================================

`timescale 1ns / 1ps

module rwv_record_scanner_tb;

  import rwv_pkg::TRACKS;
  import rwv_pkg::SLOTS;

  // ---------------------------------------------------------------------------
  // Constants
  // ---------------------------------------------------------------------------

  localparam int  SLOT_COUNT    = TRACKS * SLOTS;
  localparam real PERIOD        = 10.0;
  localparam real DRIVE_DELAY   = 1.0;
  localparam int  RANDOM_CYCLES = 20_000;
  localparam int  LIMIT_CYCLES  = 60_000;
  localparam int  ERROR_LINES   = 25;

  // ---------------------------------------------------------------------------
  // Scanner
  // ---------------------------------------------------------------------------

  logic                              clk;
  logic                              rst_n;
  logic [SLOT_COUNT-1:0]             graded;
  logic [SLOT_COUNT-1:0][15:0]       slot_pair;
  logic [SLOT_COUNT-1:0][4:0]        slot_cause;
  logic                              record_room;
  logic                              record_push;
  logic [SLOT_COUNT-1:0]             record_slot;
  logic [3:0]                        record_track;
  logic [15:0]                       record_pair;
  logic [4:0]                        record_cause;

  rwv_record_scanner u_scanner (
    .clk          (clk),
    .rst_n        (rst_n),
    .graded       (graded),
    .slot_pair    (slot_pair),
    .slot_cause   (slot_cause),
    .record_room  (record_room),
    .record_push  (record_push),
    .record_slot  (record_slot),
    .record_track (record_track),
    .record_pair  (record_pair),
    .record_cause (record_cause)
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
    if (errors == 1)           first_error = message;
  endfunction

  function automatic void note(string message);
    $display("%t %s", $realtime, message);
  endfunction

  final begin
    if (errors == 0) $display("UNIT PASS");
    else             $display("UNIT FAIL %0d errors, first: %s", errors, first_error);
  end

  // ---------------------------------------------------------------------------
  // Reference model
  // ---------------------------------------------------------------------------

  // The search base follows the pushes that the model expects, so one wrong
  // pick does not hide the next.
  int base;
  int records_set;
  int records_moved;
  int moves [SLOT_COUNT];
  int last_moved;

  function automatic int expected_pick();
    for (int offset = 0; offset < SLOT_COUNT; offset++) begin
      int slot;
      slot = (base + offset) % SLOT_COUNT;
      if (graded[slot]) return slot;
    end
    return -1;
  endfunction

  function automatic string slot_name(int slot);
    if (slot < 0) return "none";
    return $sformatf("slot %0d (track %0d slot %0d)", slot, slot / SLOTS, slot % SLOTS);
  endfunction

  function automatic int one_hot_index(logic [SLOT_COUNT-1:0] vector);
    if ($isunknown(vector)) return -2;
    if ($countones(vector) != 1) return -1;
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      if (vector[slot]) return slot;
    return -1;
  endfunction

  // Outputs of the cycle, against the model, just before the edge that ends it
  function automatic int check_cycle();
    int pick, moved;
    bit push_due;

    pick     = expected_pick();
    push_due = pick >= 0 && record_room;

    if ($isunknown(record_push)) begin
      fail("record_push is unknown");
      return push_due ? pick : -1;
    end
    if (record_push !== push_due) begin
      if (push_due) fail($sformatf("no push with room and %0d graded slots, expected %s (search from base %0d)",
                                   $countones(graded), slot_name(pick), base));
      else if (!record_room) fail("push with record_room low");
      else fail("push with no graded slot");
    end

    moved = one_hot_index(record_slot);
    if (!push_due) begin
      if (record_slot !== '0) fail($sformatf("record_slot %h without a push", record_slot));
      return -1;
    end

    if (moved == -2) fail($sformatf("record_slot %h is unknown", record_slot));
    else if (moved == -1) fail($sformatf("record_slot %h is not one-hot", record_slot));
    else if (moved != pick)
      fail($sformatf("moved %s, expected %s (search from base %0d)", slot_name(moved), slot_name(pick), base));

    if (record_track !== 4'(pick / SLOTS))
      fail($sformatf("record_track %0d for %s", record_track, slot_name(pick)));
    if (record_pair !== slot_pair[pick])
      fail($sformatf("record_pair %04h for %s, which holds %04h", record_pair, slot_name(pick), slot_pair[pick]));
    if (record_cause !== slot_cause[pick])
      fail($sformatf("record_cause %05b for %s, which holds %05b", record_cause, slot_name(pick),
                     slot_cause[pick]));
    return pick;
  endfunction

  // ---------------------------------------------------------------------------
  // Slot table model
  // ---------------------------------------------------------------------------

  // A slot that is not graded shows other values on its pair and cause, so
  // that a select from the wrong slot is seen.
  function automatic void scramble_free_slots();
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      if (!graded[slot]) begin
        slot_pair[slot]  = 16'($urandom);
        slot_cause[slot] = 5'($urandom);
      end
  endfunction

  function automatic void grade_slot(int slot);
    if (graded[slot]) return;
    graded[slot]     = 1'b1;
    slot_pair[slot]  = 16'($urandom);
    slot_cause[slot] = 5'($urandom_range(1, 31));
    records_set++;
  endfunction

  function automatic void grade_random(int percent);
    for (int slot = 0; slot < SLOT_COUNT; slot++)
      if ($urandom_range(99) < percent) grade_slot(slot);
  endfunction

  // One cycle: check, then the edge, at which the moved slot goes back to
  // FREE. The caller drives the next cycle's inputs on return.
  task automatic step();
    int moved;
    last_moved = -1;
    @(negedge clk);
    moved = rst_n ? check_cycle() : -1;
    @(posedge clk);
    #(DRIVE_DELAY);
    if (!rst_n) begin
      base = 0;
    end
    else if (moved >= 0) begin
      graded[moved] = 1'b0;
      moves[moved]++;
      records_moved++;
      last_moved = moved;
      base       = (moved + 1) % SLOT_COUNT;
    end
    scramble_free_slots();
  endtask

  task automatic drain(int limit);
    record_room = 1'b1;
    for (int count = 0; count < limit && graded != '0; count++) step();
    if (graded != '0) fail($sformatf("%0d records left after %0d cycles with room", $countones(graded), limit));
  endtask

  // Leaves the search base at the given slot by moving the one before it
  task automatic set_base(int slot);
    drain(SLOT_COUNT);
    grade_slot((slot + SLOT_COUNT - 1) % SLOT_COUNT);
    step();
    if (base != slot) fail($sformatf("search base %0d, expected %0d", base, slot));
  endtask

  // ---------------------------------------------------------------------------
  // Tests
  // ---------------------------------------------------------------------------

  // Every slot moved exactly once, one per cycle, in order from the base
  task automatic sweep(int from);
    int start;
    for (int slot = 0; slot < SLOT_COUNT; slot++) grade_slot(slot);
    foreach (moves[slot]) moves[slot] = 0;
    record_room = 1'b1;
    start       = records_moved;
    for (int count = 0; count < SLOT_COUNT; count++) begin
      step();
      if (last_moved != (from + count) % SLOT_COUNT)
        fail($sformatf("sweep from base %0d moved slot %0d as record %0d, expected slot %0d", from, last_moved,
                       count, (from + count) % SLOT_COUNT));
    end
    if (records_moved - start != SLOT_COUNT)
      fail($sformatf("sweep from base %0d moved %0d records in %0d cycles", from, records_moved - start,
                     SLOT_COUNT));
    foreach (moves[slot])
      if (moves[slot] != 1) fail($sformatf("sweep from base %0d moved slot %0d %0d times", from, slot, moves[slot]));
    if (graded != '0) fail($sformatf("sweep from base %0d left %0d slots graded", from, $countones(graded)));
  endtask

  // Records at the base, just before it and further on: the one at the base
  // goes first and the one before it last
  task automatic straddle(int from);
    int middle;
    set_base(from);
    middle = (from + 1 + $urandom_range(SLOT_COUNT - 3)) % SLOT_COUNT;
    grade_slot((from + SLOT_COUNT - 1) % SLOT_COUNT);
    grade_slot(from);
    grade_slot(middle);
    record_room = 1'b1;
    step();
    if (last_moved != from) fail($sformatf("straddle from base %0d moved slot %0d first", from, last_moved));
    step();
    if (last_moved != middle)
      fail($sformatf("straddle from base %0d moved slot %0d second, expected slot %0d", from, last_moved, middle));
    drain(2);
  endtask

  // Sparse and dense patterns, with runs of cycles without room
  task automatic random_traffic(int cycles);
    int percent, room_low_run;
    for (int count = 0; count < cycles; count++) begin
      if (count % 500 == 0) percent = $urandom_range(0, 3) == 0 ? 40 : $urandom_range(0, 3);
      grade_random(percent);
      if (room_low_run > 0) begin
        record_room = 1'b0;
        room_low_run--;
      end
      else begin
        record_room = $urandom_range(99) >= 25;
        if ($urandom_range(99) < 2) room_low_run = $urandom_range(1, 40);
      end
      step();
    end
    drain(SLOT_COUNT + 1);
  endtask

  // Core reset with records waiting and the base away from 0. The slot table
  // frees every slot, and the first cycle after the reset searches from 0.
  task automatic reset_in_traffic(int old_base, int low_slot, int high_slot);
    set_base(old_base);
    grade_random(30);
    record_room = 1'b0;
    repeat (3) step();

    @(negedge clk);
    rst_n = 1'b0;
    #(DRIVE_DELAY);
    records_set -= $countones(graded);
    graded       = '0;
    repeat (3) step();
    rst_n = 1'b1;

    grade_slot(low_slot);
    grade_slot(high_slot);
    record_room = 1'b1;
    step();
    if (last_moved != low_slot)
      fail($sformatf("first cycle after reset moved slot %0d, expected slot %0d", last_moved, low_slot));
    drain(4);
  endtask

  task automatic run_tests();
    phase = "after reset";
    sweep(0);
    note($sformatf("sweep from reset: %0d records moved in order from slot 0", SLOT_COUNT));

    phase = "every base";
    for (int from = 0; from < SLOT_COUNT; from++) begin
      set_base(from);
      sweep(from);
      straddle(from);
    end
    note($sformatf("sweeps and straddles from all %0d bases, %0d records moved", SLOT_COUNT, records_moved));

    phase = "random";
    random_traffic(RANDOM_CYCLES);
    note($sformatf("random traffic: %0d cycles, %0d records set, %0d moved", RANDOM_CYCLES, records_set,
                   records_moved));

    phase = "reset";
    reset_in_traffic(37, 5, 40);
    reset_in_traffic(63, 62, 63);
    note("core reset in traffic: the first search after it starts at slot 0");

    if (records_moved != records_set)
      fail($sformatf("%0d records set and %0d moved", records_set, records_moved));
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  initial begin
    int seed;
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));

    rst_n       = 1'b0;
    graded      = '0;
    record_room = 1'b0;
    base        = 0;
    last_moved  = -1;
    phase       = "reset";
    scramble_free_slots();
    repeat (4) @(posedge clk);
    #(DRIVE_DELAY);
    rst_n = 1'b1;

    run_tests();
    if (errors > 0) $error("record scanner: %0d errors", errors);
    $finish;
  end

  initial begin
    #(LIMIT_CYCLES * PERIOD);
    fail($sformatf("watchdog: still running after %0d cycles", LIMIT_CYCLES));
    $error("record scanner: watchdog");
    $finish;
  end

endmodule
