// =============================================================================
// rwv_tb_pairs_pkg.sv  -  testbench pair table and outcome scoreboard
// =============================================================================

`timescale 1ns / 1ps

package rwv_tb_pairs_pkg;

  import rwv_tb_code_pkg::*;

  localparam int TRACKS    = 16;
  localparam int MAX_PAIRS = 2048;

  // Outcomes a pair may still have
  localparam int OUTCOME_NORMAL = 0;
  localparam int OUTCOME_CUT    = 1;
  localparam int OUTCOME_UNREAD = 2;

  // Bytes that can sit between the pins and the FIFO exit: a full FIFO of
  // 32 entries and the pin and synchronizer stages in front of it
  localparam int EXIT_LAG_BYTES = 36;

  typedef struct {
    int          track;
    int          number;
    int          words;
    int          first_word;
    longint      begin_cycle;
    real         done_time;
    bit          readable;
    int          start_count;
    int          captured;
    real         start_time;
    longint      end_cycle;
    real         end_time;
    bit [2:0]    allowed;
    logic [11:0] normal_cause;
    bit          dropped;
    bit          resolved;
    logic [11:0] seen_cause;
    longint      record_cycle;
    int          label;
  } pair_t;

  // The last RECENT pairs of each track are also kept in a plain array, which
  // the formatter scans on every edge at less cost than the queue
  localparam int RECENT = 8;

  pair_t      pairs          [MAX_PAIRS];
  pair_data_t reference_data [MAX_PAIRS];
  pair_data_t tape_data      [MAX_PAIRS];
  int         pair_count;
  int         track_pairs    [TRACKS][$];
  int         track_recent   [TRACKS][RECENT];

  function automatic void pairs_clear();
    pair_count = 0;
    for (int t = 0; t < TRACKS; t++) track_pairs[t].delete();
  endfunction

  function automatic int pair_new(int track, int number);
    int index;
    index = pair_count;
    pair_count++;
    pairs[index] = '{track: track, number: number, words: 0, first_word: 0, begin_cycle: -1,
                     done_time: 0.0, readable: 0, start_count: -1, captured: 0, start_time: 0.0,
                     end_cycle: -1, end_time: 0.0, allowed: 3'b001, normal_cause: '0, dropped: 0,
                     resolved: 0, seen_cause: '0, record_cycle: -1, label: 0};
    track_recent[track][track_pairs[track].size() % RECENT] = index;
    track_pairs[track].push_back(index);
    return index;
  endfunction

  // Newest live entry of a track with this pair number
  function automatic int pair_find(int track, int number);
    for (int i = track_pairs[track].size() - 1; i >= 0; i--) begin
      int index;
      index = track_pairs[track][i];
      if (!pairs[index].dropped && pairs[index].number == number) return index;
    end
    return -1;
  endfunction

  function automatic string outcome_text(int index);
    string text;
    text = "";
    if (pairs[index].allowed[OUTCOME_NORMAL])
      text = pairs[index].normal_cause == 0 ? "pass" : $sformatf("cause %03h", pairs[index].normal_cause);
    if (pairs[index].allowed[OUTCOME_CUT])    text = {text, text == "" ? "" : " or ", "cut"};
    if (pairs[index].allowed[OUTCOME_UNREAD]) text = {text, text == "" ? "" : " or ", "unread"};
    return text;
  endfunction

  // Empty when the record is one that the pair may send
  function automatic string record_check(int index, logic [11:0] cause);
    bit fits;
    if (pairs[index].resolved)
      return $sformatf("second record (cause %03h, first %03h)", cause, pairs[index].seen_cause);
    fits = 0;
    if (cause == 12'(1 << CAUSE_CUT))    fits = pairs[index].allowed[OUTCOME_CUT];
    if (cause == 12'(1 << CAUSE_UNREAD)) fits = pairs[index].allowed[OUTCOME_UNREAD];
    if (pairs[index].allowed[OUTCOME_NORMAL] && pairs[index].normal_cause != 0 &&
        cause == pairs[index].normal_cause)
      fits = 1;
    if (!fits) return $sformatf("cause %03h, expected %s", cause, outcome_text(index));
    return "";
  endfunction

  // ---------------------------------------------------------------------------
  // Stops
  // ---------------------------------------------------------------------------

  // The stop takes effect at some exit count between exit_low and exit_high
  // (bytes of the track counted since the start of the run). Every pair of
  // the track that was still to be read gets the outcomes that this allows.
  function automatic void settle_stop(int track, int exit_low, int exit_high);
    for (int i = 0; i < track_pairs[track].size(); i++) begin
      int index, first, last;
      bit [2:0] allowed;
      index = track_pairs[track][i];
      if (pairs[index].dropped || !pairs[index].readable) continue;
      pairs[index].readable = 0;
      if (pairs[index].resolved) continue;
      if (pairs[index].start_count < 0) begin
        pairs[index].allowed = 3'b100;
        continue;
      end
      first = pairs[index].start_count;
      last  = first + PAIR_BYTES;
      if (last <= exit_low) continue;
      allowed = 3'b000;
      if (last <= exit_high)                                               allowed[OUTCOME_NORMAL] = 1;
      if ((exit_low > first ? exit_low : first + 1) <= (exit_high < last - 1 ? exit_high : last - 1))
        allowed[OUTCOME_CUT] = 1;
      if (exit_low <= first)                                               allowed[OUTCOME_UNREAD] = 1;
      pairs[index].allowed = allowed;
    end
  endfunction

  // A core reset empties every slot and the record queue
  function automatic void drop_all();
    for (int index = 0; index < pair_count; index++)
      if (!pairs[index].resolved) pairs[index].dropped = 1;
  endfunction

endpackage
