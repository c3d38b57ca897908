-- =============================================================================
-- grading_pipeline.m
-- Cycle model of the grading path of two tracks
-- =============================================================================

const
  TRACK_COUNT    : 2;
  SLOT_COUNT     : 2;
  LOCATOR_STAGES : 2;
  -- die B, the other track and die B again can go first: 3 pairs of 2 cycles
  GRANT_LIMIT    : 8;
  QUEUE_SIZE     : 2;

type
  track_t  : 0..TRACK_COUNT-1;
  slot_t   : 0..SLOT_COUNT-1;
  slot_or_none_t : 0..SLOT_COUNT;
  stage_t  : 1..LOCATOR_STAGES;
  scan_t   : 0..TRACK_COUNT*SLOT_COUNT-1;
  codeword_index_t : 0..1;

  domain_t : enum { RUNNING, STOPPED };
  state_t  : enum { FREE, READY, READING, GRADING, GRADED };
  half_t   : enum { HALF_A, HALF_B };
  owner_t  : enum { NO_OWNER, OWNER_A, OWNER_B };
  half_b_t : enum { B_EMPTY, B_CW0, B_CW1 };

  -- A pair is popped as byte 0, byte 478 (last of codeword 0) and byte 479.
  next_byte_t : enum { NEXT_FIRST, NEXT_CW0_LAST, NEXT_PAIR_LAST };
  byte_t      : enum { NO_BYTE, FIRST_BYTE, CW0_LAST_BYTE, PAIR_LAST_BYTE };
  engine_t    : enum { IDLE, ACCUMULATE, CW0_FINAL, PAIR_FINAL };

  slot_r : record
    state : state_t;
  end;

  -- slot names the pair in the byte register and the engine
  track_r : record
    next_byte : next_byte_t;
    byte_reg  : byte_t;
    engine    : engine_t;
    wait      : 0..GRANT_LIMIT;
    slot      : slot_t;
    write_ptr : slot_t;
  end;

  -- Die B is seen only as the half arbiter that shares the centre, so the
  -- registers below hold codewords of die A alone.
  codeword_r : record
    valid  : boolean;
    index  : codeword_index_t;
    track  : track_t;
    slot   : slot_t;
  end;

  slot_table_t : array [track_t] of array [slot_t] of slot_r;
  written_t    : array [track_t] of array [slot_t] of boolean;

var
  domain     : domain_t;
  stop_pulse : boolean;
  tracks     : array [track_t] of track_r;
  slots      : slot_table_t;
  priority_a : track_t;
  half_a     : codeword_r;
  half_b     : half_b_t;
  turn       : half_t;
  owner      : owner_t;
  centre     : codeword_r;
  locator    : array [stage_t] of codeword_r;
  held_cw0   : codeword_r;
  scan_ptr   : scan_t;
  queue      : 0..QUEUE_SIZE;

-- =============================================================================
-- Helpers
-- =============================================================================

procedure clear_codeword(var c : codeword_r);
begin
  c.valid := false;
  undefine c.index;
  undefine c.track;
  undefine c.slot;
end;

function same_pair(a : codeword_r; b : codeword_r) : boolean;
begin
  return a.track = b.track & a.slot = b.slot;
end;

function holds_pair(c : codeword_r; t : track_t; s : slot_t) : boolean;
begin
  return c.valid & c.track = t & c.slot = s;
end;

function oldest_ready(t : track_t) : slot_or_none_t;
var s : slot_t;
begin
  s := tracks[t].write_ptr;
  for i : slot_t do
    if slots[t][s].state = READY then
      return s;
    endif;
    s := (s + 1) % SLOT_COUNT;
  endfor;
  return SLOT_COUNT;
end;

function can_pop(t : track_t) : boolean;
begin
  return domain = RUNNING &
         (tracks[t].next_byte != NEXT_FIRST | oldest_ready(t) != SLOT_COUNT);
end;

-- The pair of track t from byte 479 popped to both codewords taken
function pair_pending(t : track_t) : boolean;
begin
  return tracks[t].byte_reg = PAIR_LAST_BYTE | tracks[t].engine = PAIR_FINAL;
end;

function in_flight(t : track_t; s : slot_t) : boolean;
begin
  if pair_pending(t) & tracks[t].slot = s then
    return true;
  endif;
  if holds_pair(half_a, t, s) | holds_pair(centre, t, s) | holds_pair(held_cw0, t, s) then
    return true;
  endif;
  return exists i : stage_t do holds_pair(locator[i], t, s) end;
end;

-- One write per slot and cycle, checked
procedure write_slot(var table : slot_table_t; var written : written_t;
                     t : track_t; s : slot_t; state : state_t);
begin
  assert !written[t][s] "two writes to one slot in one cycle";
  written[t][s] := true;
  table[t][s].state := state;
end;

function codeword_belongs(c : codeword_r) : boolean;
begin
  return !c.valid | slots[c.track][c.slot].state = GRADING;
end;

-- =============================================================================
-- Start state
-- =============================================================================

startstate "after core reset"
begin
  domain := RUNNING;
  stop_pulse := false;
  for t : track_t do
    tracks[t].next_byte := NEXT_FIRST;
    tracks[t].byte_reg := NO_BYTE;
    tracks[t].engine := IDLE;
    undefine tracks[t].wait;
    undefine tracks[t].slot;
    tracks[t].write_ptr := 0;
    for s : slot_t do
      slots[t][s].state := FREE;
    endfor;
  endfor;
  priority_a := 0;
  clear_codeword(half_a);
  half_b := B_EMPTY;
  turn := HALF_A;
  owner := NO_OWNER;
  clear_codeword(centre);
  for i : stage_t do
    clear_codeword(locator[i]);
  endfor;
  clear_codeword(held_cw0);
  scan_ptr := 0;
  queue := 0;
end;

-- =============================================================================
-- One core cycle
-- =============================================================================

-- Every register is computed from the state at the start of the cycle, so
-- the rule reads the globals and writes the copies below.
ruleset
  head_0 : boolean;
  head_1 : boolean;
  reference : 0..TRACK_COUNT;
  command : boolean;
  record_ready : boolean;
  b_offer : boolean;
  pass : boolean
do
-- Inputs that cannot change the next state are left out to save work.
rule "clock"
  (!head_0 | can_pop(0)) & (!head_1 | can_pop(1)) &
  (reference = TRACK_COUNT | slots[reference][tracks[reference].write_ptr].state = FREE) &
  (!command | domain = RUNNING | !stop_pulse) &
  (!record_ready | queue > 0) &
  (!b_offer | half_b = B_EMPTY | owner = OWNER_B) &
  (!pass | (locator[LOCATOR_STAGES].valid & locator[LOCATOR_STAGES].index = 1))
==>
var
  n_domain     : domain_t;
  n_stop_pulse : boolean;
  n_tracks     : array [track_t] of track_r;
  n_slots      : slot_table_t;
  n_priority_a : track_t;
  n_half_a     : codeword_r;
  n_half_b     : half_b_t;
  n_turn       : half_t;
  n_owner      : owner_t;
  n_centre     : codeword_r;
  n_locator    : array [stage_t] of codeword_r;
  n_held_cw0   : codeword_r;
  n_scan_ptr   : scan_t;
  n_queue      : 0..QUEUE_SIZE;
  written      : written_t;
  granted      : array [track_t] of boolean;
  take_a       : boolean;
  take_b       : boolean;
  last         : codeword_r;
  t            : track_t;
  s            : slot_or_none_t;
  k            : scan_t;
  found        : boolean;
  e            : engine_t;

begin
  n_domain := domain;
  n_stop_pulse := false;
  n_tracks := tracks;
  n_slots := slots;
  n_priority_a := priority_a;
  n_half_a := half_a;
  n_half_b := half_b;
  n_turn := turn;
  n_owner := owner;
  n_scan_ptr := scan_ptr;
  n_queue := queue;
  for i : track_t do
    granted[i] := false;
    for j : slot_t do
      written[i][j] := false;
    endfor;
  endfor;

  -- Centre register
  take_a := false;
  take_b := false;
  switch owner
  case OWNER_A:
    if !(half_a.valid & half_a.index = 1) then
      error "codeword 1 of die A not ready behind its codeword 0";
    endif;
    take_a := true;
  case OWNER_B:
    if half_b != B_CW1 then
      error "codeword 1 of die B not ready behind its codeword 0";
    endif;
    take_b := true;
  case NO_OWNER:
    if half_a.valid & half_b = B_CW0 then
      take_a := turn = HALF_A;
      take_b := turn = HALF_B;
    else
      take_a := half_a.valid;
      take_b := half_b = B_CW0;
    endif;
    if take_a & half_a.index != 0 then
      error "codeword 1 of die A offered without its codeword 0";
    endif;
  endswitch;

  if take_a then
    n_centre := half_a;
  else
    clear_codeword(n_centre);
  endif;

  n_owner := NO_OWNER;
  if take_a & half_a.index = 0 then
    n_owner := OWNER_A;
    n_turn := HALF_B;
  endif;
  if take_b & half_b = B_CW0 then
    n_owner := OWNER_B;
    n_turn := HALF_A;
  endif;

  -- Half arbiter of die A, round robin
  if half_a.valid & !take_a then
    -- held for the centre
  elsif half_a.valid & half_a.index = 0 then
    t := half_a.track;
    if tracks[t].engine != PAIR_FINAL then
      error "codeword 1 taken from an engine that no longer holds it";
    endif;
    n_half_a.index := 1;
    granted[t] := true;
  else
    clear_codeword(n_half_a);
    found := false;
    for i : track_t do
      t := (priority_a + i) % TRACK_COUNT;
      if !found & tracks[t].engine = PAIR_FINAL then
        found := true;
        n_half_a.valid := true;
        n_half_a.index := 0;
        n_half_a.track := t;
        n_half_a.slot := tracks[t].slot;
        n_priority_a := (t + 1) % TRACK_COUNT;
      endif;
    endfor;
  endif;

  -- Half arbiter of die B, free traffic
  if take_b & half_b = B_CW0 then
    n_half_b := B_CW1;
  elsif (take_b & half_b = B_CW1) | half_b = B_EMPTY then
    n_half_b := b_offer ? B_CW0 : B_EMPTY;
  endif;

  -- Locator stages
  n_locator[1] := centre;
  for i : stage_t do
    if i < LOCATOR_STAGES then
      n_locator[i + 1] := locator[i];
    endif;
  endfor;

  -- Grade and slot write
  n_held_cw0 := held_cw0;
  last := locator[LOCATOR_STAGES];
  if last.valid then
    if last.index = 0 then
      if held_cw0.valid then
        error "codeword 0 arrived while another codeword 0 waits for its pair";
      endif;
      n_held_cw0 := last;
    else
      if !held_cw0.valid | !same_pair(held_cw0, last) then
        error "codeword 1 reached the grader without its codeword 0";
      endif;
      clear_codeword(n_held_cw0);
      if slots[last.track][last.slot].state != GRADING then
        error "grade for a slot that is not grading";
      endif;
      if pass then
        write_slot(n_slots, written, last.track, last.slot, FREE);
      else
        write_slot(n_slots, written, last.track, last.slot, GRADED);
      endif;
    endif;
  endif;

  -- Tracks
  for i : track_t do
    -- compare, count and syndrome update of the byte register
    e := tracks[i].engine;
    switch tracks[i].byte_reg
    case FIRST_BYTE:
      if e != IDLE then
        error "first byte of a pair reached the compare while the engine holds a pair";
      endif;
      e := ACCUMULATE;
    case CW0_LAST_BYTE:
      assert e = ACCUMULATE "byte 478 out of order";
      e := CW0_FINAL;
    case PAIR_LAST_BYTE:
      assert e = CW0_FINAL "byte 479 out of order";
      e := PAIR_FINAL;
    endswitch;
    if granted[i] then
      e := IDLE;
    endif;
    n_tracks[i].engine := e;

    -- cycles from the raised request to its grant
    if e = PAIR_FINAL then
      if tracks[i].engine = PAIR_FINAL then
        assert tracks[i].wait < GRANT_LIMIT "request not granted in time";
        n_tracks[i].wait := tracks[i].wait + 1;
      else
        n_tracks[i].wait := 0;
      endif;
    else
      undefine n_tracks[i].wait;
    endif;
    n_tracks[i].byte_reg := NO_BYTE;

    -- Pop. Byte 0 waits from the pop of byte 479 until the grant, not only
    -- while the request is raised, or it overwrites the results held for it.
    if domain = RUNNING & (i = 0 ? head_0 : head_1) then
      switch tracks[i].next_byte
      case NEXT_FIRST:
        s := oldest_ready(i);
        if s != SLOT_COUNT &
           tracks[i].byte_reg != PAIR_LAST_BYTE &
           (tracks[i].engine != PAIR_FINAL | granted[i]) then
          write_slot(n_slots, written, i, s, READING);
          n_tracks[i].slot := s;
          n_tracks[i].byte_reg := FIRST_BYTE;
          n_tracks[i].next_byte := NEXT_CW0_LAST;
        endif;
      case NEXT_CW0_LAST:
        n_tracks[i].byte_reg := CW0_LAST_BYTE;
        n_tracks[i].next_byte := NEXT_PAIR_LAST;
      case NEXT_PAIR_LAST:
        write_slot(n_slots, written, i, tracks[i].slot, GRADING);
        n_tracks[i].byte_reg := PAIR_LAST_BYTE;
        n_tracks[i].next_byte := NEXT_FIRST;
      endswitch;
    endif;

    -- Stop: cut the pair being read and drop its engine state. A pair whose
    -- byte 479 is already in the byte register goes on to its grade.
    if stop_pulse then
      for j : slot_t do
        switch slots[i][j].state
        case READING, READY:
          write_slot(n_slots, written, i, j, GRADED);
        endswitch;
      endfor;
      if tracks[i].next_byte != NEXT_FIRST then
        n_tracks[i].next_byte := NEXT_FIRST;
        n_tracks[i].byte_reg := NO_BYTE;
        n_tracks[i].engine := IDLE;
      endif;
    endif;

    if n_tracks[i].next_byte = NEXT_FIRST & n_tracks[i].byte_reg = NO_BYTE &
       n_tracks[i].engine = IDLE then
      undefine n_tracks[i].slot;
    endif;
  endfor;

  -- Reference completed at the write pointer
  if reference != TRACK_COUNT then
    t := reference;
    if slots[t][tracks[t].write_ptr].state = FREE then
      write_slot(n_slots, written, t, tracks[t].write_ptr, READY);
      n_tracks[t].write_ptr := (tracks[t].write_ptr + 1) % SLOT_COUNT;
    endif;
  endif;

  -- Record scanner, rotating
  found := false;
  if queue < QUEUE_SIZE then
    for i : scan_t do
      k := (scan_ptr + i) % (TRACK_COUNT * SLOT_COUNT);
      if !found & slots[k / SLOT_COUNT][k % SLOT_COUNT].state = GRADED then
        found := true;
        write_slot(n_slots, written, k / SLOT_COUNT, k % SLOT_COUNT, FREE);
        n_queue := queue + 1;
        n_scan_ptr := (k + 1) % (TRACK_COUNT * SLOT_COUNT);
      endif;
    endfor;
  endif;

  -- Formatter record port
  if record_ready & queue > 0 then
    n_queue := n_queue - 1;
  endif;

  -- Domain state
  if command then
    if domain = RUNNING then
      n_domain := STOPPED;
      n_stop_pulse := true;
    elsif !stop_pulse then
      n_domain := RUNNING;
    endif;
  endif;

  domain := n_domain;
  stop_pulse := n_stop_pulse;
  tracks := n_tracks;
  slots := n_slots;
  priority_a := n_priority_a;
  half_a := n_half_a;
  half_b := n_half_b;
  turn := n_turn;
  owner := n_owner;
  centre := n_centre;
  locator := n_locator;
  held_cw0 := n_held_cw0;
  scan_ptr := n_scan_ptr;
  queue := n_queue;
end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every codeword in flight belongs to a grading slot"
  codeword_belongs(half_a) & codeword_belongs(centre) & codeword_belongs(held_cw0) &
  forall i : stage_t do codeword_belongs(locator[i]) end;

invariant "every grading slot has its pair in flight"
  forall t : track_t do forall s : slot_t do
    slots[t][s].state = GRADING -> in_flight(t, s)
  end end;

invariant "engine state matches the slot being read"
  forall t : track_t do
    (pair_pending(t) -> slots[t][tracks[t].slot].state = GRADING) &
    ((!pair_pending(t) & (tracks[t].engine != IDLE | tracks[t].byte_reg != NO_BYTE))
       -> slots[t][tracks[t].slot].state = READING)
  end;

invariant "one reading slot per track"
  forall t : track_t do forall a : slot_t do forall b : slot_t do
    (a != b & slots[t][a].state = READING) -> slots[t][b].state != READING
  end end end;

-- Interleavings that the checks must reach
cover "stop in the cycle after byte 479"
  stop_pulse & exists t : track_t do tracks[t].byte_reg = PAIR_LAST_BYTE end;

cover "stop between bytes 478 and 479"
  stop_pulse & exists t : track_t do tracks[t].engine = CW0_FINAL end;

cover "stop while a pair waits for its grant"
  stop_pulse & exists t : track_t do tracks[t].engine = PAIR_FINAL end;

cover "stop while a pair is in the locator"
  stop_pulse & exists i : stage_t do locator[i].valid end;

cover "die A held back by die B at the centre"
  half_a.valid & half_a.index = 0 & owner = OWNER_B;

cover "both tracks of die A requesting"
  tracks[0].engine = PAIR_FINAL & tracks[1].engine = PAIR_FINAL;

cover "graded slot waiting for queue space"
  queue = QUEUE_SIZE & exists t : track_t do exists s : slot_t do
    slots[t][s].state = GRADED end end;

cover "next pair read while the previous one is graded"
  exists t : track_t do exists a : slot_t do exists b : slot_t do
    slots[t][a].state = READING & slots[t][b].state = GRADING end end end;
