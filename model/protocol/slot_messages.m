-- =============================================================================
-- slot_messages.m
-- Slot, domain and record messages of one read domain
-- =============================================================================

const
  TRACK_COUNT : 2;
  SLOT_COUNT  : 2;
  PAIR_IDS    : 3;
  QUEUE_SIZE  : 1;
  -- Stops are limited so that the drain check cannot rely on a stop to
  -- empty a slot.
  STOP_LIMIT  : 2;

type
  track_t  : 0..TRACK_COUNT-1;
  slot_t   : 0..SLOT_COUNT-1;
  slot_or_none_t : 0..SLOT_COUNT;
  pair_t   : 0..PAIR_IDS-1;
  fill_t   : 0..SLOT_COUNT;

  domain_t : enum { STOPPED, STARTING, RUNNING };
  state_t  : enum { FREE, RECEIVING, READY, READING, GRADING, GRADED };
  cause_t  : enum { SCORE, CUT, UNREAD };
  phase_t  : enum { BETWEEN, SENDING };

  -- partial: the slot's word 0 was not the pair's word 0, so its word count
  -- never reaches 59 and only the framing rule can end it
  -- queued: allocated and not yet passed by the read pointer
  slot_r : record
    state   : state_t;
    queued  : boolean;
    pair    : pair_t;
    unread  : boolean;
    partial : boolean;
    cause   : cause_t;
  end;

  -- returnable: word 0 was accepted after the start was taken, so the read
  -- channel may return the pair
  formatter_r : record
    phase      : phase_t;
    pair       : pair_t;
    next       : pair_t;
    returnable : boolean;
  end;

  -- Pairs that the read channel will return, in tape order
  tape_r : record
    pairs   : array [slot_t] of pair_t;
    count   : fill_t;
    reading : boolean;
  end;

  grade_r : record
    slot : slot_t;
    pair : pair_t;
  end;

  locator_r : record
    entries : array [slot_t] of grade_r;
    count   : fill_t;
  end;

var
  domain    : domain_t;
  stops     : 0..STOP_LIMIT;
  slots     : array [track_t] of array [slot_t] of slot_r;
  write_ptr : array [track_t] of slot_t;
  read_ptr  : array [track_t] of slot_t;
  offer     : 0..TRACK_COUNT;
  formatter : array [track_t] of formatter_r;
  tape      : array [track_t] of tape_r;
  locator   : array [track_t] of locator_r;
  queue     : 0..QUEUE_SIZE;
  live      : array [track_t] of array [pair_t] of boolean;

-- =============================================================================
-- Slot helpers
-- =============================================================================

function receiving_slot(t : track_t) : slot_or_none_t;
begin
  for s : slot_t do
    if slots[t][s].state = RECEIVING then
      return s;
    endif;
  endfor;
  return SLOT_COUNT;
end;

function reading_slot(t : track_t) : slot_or_none_t;
begin
  for s : slot_t do
    if slots[t][s].state = READING then
      return s;
    endif;
  endfor;
  return SLOT_COUNT;
end;

-- A freed slot stays queued until the read pointer passes it, so a slot
-- marked UNREAD is never reused ahead of the pointer.
function open_slot(t : track_t) : boolean;
begin
  return slots[t][write_ptr[t]].state = FREE & !slots[t][write_ptr[t]].queued;
end;

function skip_due(t : track_t) : boolean;
var s : slot_t;
begin
  s := read_ptr[t];
  if !slots[t][s].queued then
    return false;
  endif;
  switch slots[t][s].state
  case RECEIVING:
    return slots[t][s].unread;
  case GRADED:
    return slots[t][s].cause = UNREAD;
  case FREE:
    return true;
  else
    return false;
  endswitch;
end;

function offered_pair(t : track_t) : pair_t;
begin
  if formatter[t].phase = BETWEEN then
    return formatter[t].next;
  else
    return formatter[t].pair;
  endif;
end;

function continues_slot(t : track_t) : boolean;
var r : slot_or_none_t;
begin
  r := receiving_slot(t);
  return r != SLOT_COUNT & slots[t][r].pair = offered_pair(t);
end;

function word_fits(t : track_t) : boolean;
begin
  return continues_slot(t) | open_slot(t);
end;

procedure outcome(t : track_t; p : pair_t);
begin
  assert live[t][p] "pair given a second outcome";
  live[t][p] := false;
end;

procedure free_slot(t : track_t; s : slot_t);
begin
  slots[t][s].state := FREE;
  undefine slots[t][s].pair;
  undefine slots[t][s].unread;
  undefine slots[t][s].partial;
  undefine slots[t][s].cause;
end;

procedure grade_slot(t : track_t; s : slot_t; c : cause_t);
begin
  slots[t][s].state := GRADED;
  slots[t][s].cause := c;
  undefine slots[t][s].unread;
  undefine slots[t][s].partial;
end;

-- =============================================================================
-- Start state
-- =============================================================================

-- With resumed set, track 0 begins in mid-pair, as after a core reset
-- that interrupted the formatter.
ruleset resumed : boolean do
  startstate "after core reset"
  begin
    domain := STOPPED;
    stops := 0;
    offer := TRACK_COUNT;
    queue := 0;
    for t : track_t do
      for s : slot_t do
        free_slot(t, s);
        slots[t][s].queued := false;
      endfor;
      write_ptr[t] := 0;
      read_ptr[t] := 0;
      formatter[t].phase := BETWEEN;
      formatter[t].next := 0;
      undefine formatter[t].pair;
      undefine formatter[t].returnable;
      tape[t].count := 0;
      tape[t].reading := false;
      undefine tape[t].pairs;
      locator[t].count := 0;
      undefine locator[t].entries;
      for p : pair_t do
        live[t][p] := false;
      endfor;
    endfor;

    if resumed then
      formatter[0].phase := SENDING;
      formatter[0].pair := 0;
      formatter[0].next := 1;
      formatter[0].returnable := false;
      live[0][0] := true;
    endif;
  end;
endruleset;

-- =============================================================================
-- Reference stream
-- =============================================================================

-- A word that cannot be taken is held, and the words of the other track
-- wait behind it.
ruleset t : track_t do
  rule "reference word held"
    offer = TRACK_COUNT & !word_fits(t)
  ==>
  begin
    offer := t;
  end;

  rule "reference word accepted"
    (offer = TRACK_COUNT | offer = t) & word_fits(t)
  ==>
  var
    r     : slot_or_none_t;
    w     : slot_t;
    p     : pair_t;
    first : boolean;
  begin
    first := formatter[t].phase = BETWEEN;
    p := offered_pair(t);
    r := receiving_slot(t);

    -- slot table
    if continues_slot(t) then
      if first then
        error "word 0 of a pair continues a receiving slot";
      endif;
      if !slots[t][r].partial then
        if slots[t][r].unread then
          grade_slot(t, r, UNREAD);
        else
          slots[t][r].state := READY;
          undefine slots[t][r].unread;
          undefine slots[t][r].partial;
        endif;
      endif;
    else
      if r != SLOT_COUNT then
        grade_slot(t, r, UNREAD);
      endif;
      w := write_ptr[t];
      assert slots[t][w].state = FREE "slot taken before its outcome";
      slots[t][w].state := RECEIVING;
      slots[t][w].queued := true;
      slots[t][w].pair := p;
      slots[t][w].unread := domain = STOPPED;
      slots[t][w].partial := !first;
      write_ptr[t] := (w + 1) % SLOT_COUNT;
    endif;

    -- formatter and tape
    if first then
      assert !live[t][p] "pair number reused while its pair is live";
      live[t][p] := true;
      formatter[t].phase := SENDING;
      formatter[t].pair := p;
      formatter[t].next := (p + 1) % PAIR_IDS;
      formatter[t].returnable := domain != STOPPED;
    else
      if formatter[t].returnable then
        assert tape[t].count < SLOT_COUNT "more pairs on tape than slots";
        tape[t].pairs[tape[t].count] := p;
        tape[t].count := tape[t].count + 1;
      endif;
      formatter[t].phase := BETWEEN;
      undefine formatter[t].pair;
      undefine formatter[t].returnable;
    endif;

    offer := TRACK_COUNT;
  end;
endruleset;

-- =============================================================================
-- Domain control
-- =============================================================================

-- Ignored commands change nothing and have no rule.
rule "start request taken"
  domain = STOPPED
==>
begin
  domain := STARTING;
end;

rule "start taken"
  domain = STARTING
==>
begin
  domain := RUNNING;
end;

-- Command, lock loss, FIFO overflow and clock loss give the same stop.
rule "domain stop"
  domain != STOPPED & stops < STOP_LIMIT
==>
begin
  for t : track_t do
    for s : slot_t do
      switch slots[t][s].state
      case READING:
        grade_slot(t, s, CUT);
      case READY:
        grade_slot(t, s, UNREAD);
      case RECEIVING:
        slots[t][s].unread := true;
      endswitch;
    endfor;

    tape[t].count := 0;
    tape[t].reading := false;
    undefine tape[t].pairs;
    if formatter[t].phase = SENDING then
      formatter[t].returnable := false;
    endif;
  endfor;

  domain := STOPPED;
  stops := stops + 1;
end;

-- =============================================================================
-- Read-back
-- =============================================================================

-- The skip is a rule of its own, so that it may come late.
ruleset t : track_t do
  rule "read pointer skips unread slot"
    skip_due(t)
  ==>
  begin
    slots[t][read_ptr[t]].queued := false;
    read_ptr[t] := (read_ptr[t] + 1) % SLOT_COUNT;
  end;

  -- Byte 0 waits while a skip is due, as its pop needs a ready slot.
  rule "pair begin"
    domain = RUNNING & !tape[t].reading & tape[t].count > 0 & !skip_due(t)
  ==>
  var
    s : slot_t;
    q : pair_t;
  begin
    q := tape[t].pairs[0];
    for i : slot_t do
      if i < tape[t].count - 1 then
        tape[t].pairs[i] := tape[t].pairs[i + 1];
      endif;
    endfor;
    tape[t].count := tape[t].count - 1;
    undefine tape[t].pairs[tape[t].count];

    s := read_ptr[t];
    if !(slots[t][s].queued & slots[t][s].state = READY) then
      error "read-back pair with no ready reference at the read pointer";
    endif;
    assert slots[t][s].pair = q "read-back pair matched with another pair's reference";
    slots[t][s].state := READING;
    slots[t][s].queued := false;
    read_ptr[t] := (s + 1) % SLOT_COUNT;
    tape[t].reading := true;
  end;

  rule "pair end"
    domain = RUNNING & tape[t].reading
  ==>
  var s : slot_or_none_t;
  begin
    s := reading_slot(t);
    if s = SLOT_COUNT then
      error "pair end with no reading slot";
    endif;
    assert locator[t].count < SLOT_COUNT "more pairs at the locator than slots";
    slots[t][s].state := GRADING;
    locator[t].entries[locator[t].count].slot := s;
    locator[t].entries[locator[t].count].pair := slots[t][s].pair;
    locator[t].count := locator[t].count + 1;
    tape[t].reading := false;
  end;
endruleset;

-- =============================================================================
-- Grading and records
-- =============================================================================

-- Locator and grader, one message per pair, in order per track
ruleset t : track_t; pass : boolean do
  rule "graded"
    locator[t].count > 0
  ==>
  var
    s : slot_t;
    p : pair_t;
  begin
    s := locator[t].entries[0].slot;
    p := locator[t].entries[0].pair;
    for i : slot_t do
      if i < locator[t].count - 1 then
        locator[t].entries[i] := locator[t].entries[i + 1];
      endif;
    endfor;
    locator[t].count := locator[t].count - 1;
    undefine locator[t].entries[locator[t].count];

    if slots[t][s].state != GRADING then
      error "graded message for a slot that is not grading";
    endif;
    assert slots[t][s].pair = p "grade written to another pair's slot";
    if pass then
      outcome(t, p);
      free_slot(t, s);
    else
      grade_slot(t, s, SCORE);
    endif;
  end;
endruleset;

-- Any graded slot may go next, which covers the rotating order.
ruleset t : track_t; s : slot_t do
  rule "record queued"
    slots[t][s].state = GRADED & queue < QUEUE_SIZE
  ==>
  begin
    outcome(t, slots[t][s].pair);
    free_slot(t, s);
    queue := queue + 1;
  end;
endruleset;

rule "record taken by formatter"
  queue > 0
==>
begin
  queue := queue - 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "every occupied slot holds a live pair"
  forall t : track_t do forall s : slot_t do
    slots[t][s].state != FREE -> live[t][slots[t][s].pair]
  end end;

invariant "every live pair is in a slot or still being sent"
  forall t : track_t do forall p : pair_t do
    live[t][p] ->
      (exists s : slot_t do
         slots[t][s].state != FREE & slots[t][s].pair = p end
       | (formatter[t].phase = SENDING & formatter[t].pair = p))
  end end;

invariant "one slot per pair"
  forall t : track_t do forall a : slot_t do forall b : slot_t do
    (a != b & slots[t][a].state != FREE & slots[t][b].state != FREE)
      -> slots[t][a].pair != slots[t][b].pair
  end end end;

invariant "one receiving and one reading slot per track"
  forall t : track_t do forall a : slot_t do forall b : slot_t do
    a != b ->
      !(slots[t][a].state = RECEIVING & slots[t][b].state = RECEIVING) &
      !(slots[t][a].state = READING & slots[t][b].state = READING)
  end end end;

invariant "read channel and slot table agree on the pair being read"
  forall t : track_t do
    tape[t].reading = (reading_slot(t) != SLOT_COUNT)
  end;

invariant "every pair on tape has a ready slot"
  forall t : track_t do forall i : slot_t do
    i < tape[t].count ->
      exists s : slot_t do
        slots[t][s].state = READY & slots[t][s].pair = tape[t].pairs[i] end
  end end;

-- With the stops used up, every slot must still drain.
liveness "all slots can drain"
  queue = 0 &
  forall t : track_t do
    locator[t].count = 0 &
    forall s : slot_t do slots[t][s].state = FREE end
  end;

-- Interleavings that the checks must reach
cover "pair cut by a stop"
  exists t : track_t do exists s : slot_t do
    slots[t][s].state = GRADED & slots[t][s].cause = CUT end end;

cover "partial pair waiting for the framing rule"
  exists t : track_t do exists s : slot_t do
    slots[t][s].state = RECEIVING & slots[t][s].partial end end;

cover "pair begun while starting on tape"
  domain = STARTING & exists t : track_t do tape[t].count > 0 end;

cover "pair read back after a restart"
  stops > 0 & exists t : track_t do tape[t].reading end;

cover "unread slot passed over by read-back"
  exists t : track_t do exists a : slot_t do exists b : slot_t do
    slots[t][a].state = READING &
    slots[t][b].state = GRADED & slots[t][b].cause = UNREAD end end end;

cover "pair graded after its domain stopped"
  domain = STOPPED & exists t : track_t do locator[t].count > 0 end;

cover "reference stream stalled by a full record queue"
  queue = QUEUE_SIZE & offer != TRACK_COUNT & !word_fits(offer);

cover "freed unread slot held for the read pointer"
  exists t : track_t do
    slots[t][write_ptr[t]].state = FREE & slots[t][write_ptr[t]].queued end;
