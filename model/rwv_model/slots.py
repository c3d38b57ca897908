# =============================================================================
# slots.py  -  Slot outcomes of one read domain, by event
# =============================================================================

from dataclasses import dataclass

from .grading import BURST, CUT, DISAGREE, SYMBOLS, UNREAD, record_word
from .pairs import PAIR_WORDS

SLOTS         = 4
TOGGLE_WINDOW = 32

# Domain states
STOPPED  = 0
STARTING = 1
RUNNING  = 2

# Last stop cause
CAUSE_NONE       = 0
CAUSE_COMMAND    = 1
CAUSE_LOCK_LOSS  = 2
CAUSE_OVERFLOW   = 3
CAUSE_CLOCK_LOSS = 4

# Slot states
FREE      = "FREE"
RECEIVING = "RECEIVING"
READY     = "READY"
READING   = "READING"
GRADING   = "GRADING"
GRADED    = "GRADED"


class Stall(Exception):
    """The event cannot be taken now (the port holds it off)."""


@dataclass
class Slot:
    state: str = FREE
    unread: bool = False
    pair: int = 0
    words: int = 0
    causes: int = 0


@dataclass(frozen=True)
class Outcome:
    track: int
    pair: int
    kind: str            # pass, record, cut, unread or reset
    causes: int = 0


def outcome_kind(causes):
    if causes == 0:
        return "pass"
    if causes & CUT:
        return "cut"
    if causes & UNREAD:
        return "unread"
    return "record"


# -----------------------------------------------------------------------------
# Track
# -----------------------------------------------------------------------------

class Track:

    def __init__(self, number, domain):
        self.number = number
        self.domain = domain
        self.clear()

    def clear(self):
        self.slots = [Slot() for _ in range(SLOTS)]
        self.write_pointer = 0
        self.receiving = None
        self.reading = None
        self.pending = []        # slot indices not yet read or skipped, oldest first
        self.grading = []        # slot indices past their last byte, oldest first

    def slot_states(self):
        return [slot.state for slot in self.slots]

    # Reference intake

    def word(self, pair):
        """Accept one reference word carrying fmt_ref_pair = pair."""
        if self.receiving is not None:
            slot = self.slots[self.receiving]
            if slot.pair == pair:
                slot.words += 1
                if slot.words == PAIR_WORDS:
                    self._complete(self.receiving)
                return

            # A new pair number ends the slot early. The word waits while
            # the next slot is busy, and the old slot stays receiving until then.
            if self.slots[self.write_pointer].state != FREE:
                raise Stall("track %d has no free slot" % self.number)
            ended = self.receiving
            self.receiving = None
            self.slots[ended].unread = True
            self._finish(ended, UNREAD)

        self._begin(pair)

    def words(self, pair, count=PAIR_WORDS):
        for _ in range(count):
            self.word(pair)

    def _begin(self, pair):
        index = self.write_pointer
        slot = self.slots[index]
        if slot.state != FREE:
            raise Stall("track %d has no free slot" % self.number)
        slot.state = RECEIVING
        slot.pair = pair
        slot.words = 1
        slot.causes = 0
        slot.unread = self.domain.state == STOPPED
        self.pending.append(index)
        self.receiving = index
        self.write_pointer = (index + 1) % SLOTS

    def _complete(self, index):
        self.receiving = None
        if self.slots[index].unread:
            self._finish(index, UNREAD)
        else:
            self.slots[index].state = READY

    # Read-back

    def read_begin(self):
        """Byte 0 of a pair popped. Returns the pair number it is compared with."""
        if self.domain.state != RUNNING:
            raise Stall("domain not running")
        if self.reading is not None:
            raise Stall("track %d is still reading" % self.number)
        while self.pending and self.slots[self.pending[0]].unread:
            self.pending.pop(0)
        if not self.pending or self.slots[self.pending[0]].state != READY:
            raise Stall("track %d has no complete reference" % self.number)
        index = self.pending.pop(0)
        self.slots[index].state = READING
        self.reading = index
        return self.slots[index].pair

    def read_end(self):
        """Byte 479 popped. The pair is graded normally from here on."""
        if self.reading is None:
            raise Stall("track %d is not reading" % self.number)
        index = self.reading
        self.reading = None
        self.slots[index].state = GRADING
        self.grading.append(index)
        return self.slots[index].pair

    def grade(self, causes):
        """Grade of the oldest pair past its last byte (SYMBOLS, BURST, DISAGREE)."""
        if causes & ~(SYMBOLS | BURST | DISAGREE):
            raise ValueError("a graded pair carries only SYMBOLS, BURST and DISAGREE")
        if not self.grading:
            raise Stall("track %d has no pair to grade" % self.number)
        index = self.grading.pop(0)
        self._finish(index, causes)
        return self.slots[index].pair

    def read_pair(self, causes=0):
        pair = self.read_begin()
        self.read_end()
        self.grade(causes)
        return pair

    # Stop and grading

    def stop(self):
        if self.reading is not None:
            index = self.reading
            self.reading = None
            self._finish(index, CUT)
        for index in list(self.pending):
            slot = self.slots[index]
            if slot.state == READY:
                self._finish(index, UNREAD)
            elif slot.state == RECEIVING:
                slot.unread = True

    def _finish(self, index, causes):
        slot = self.slots[index]
        if index in self.pending:
            self.pending.remove(index)
        slot.state = GRADED
        slot.causes = causes
        if causes == 0:
            self.domain.outcomes.append(Outcome(self.number, slot.pair, "pass"))
            slot.state = FREE
        elif self.domain.queue_open:
            self.queue(index)

    def queue(self, index):
        slot = self.slots[index]
        self.domain.records.append(record_word(self.number, slot.pair, slot.causes))
        self.domain.outcomes.append(
            Outcome(self.number, slot.pair, outcome_kind(slot.causes), slot.causes))
        slot.state = FREE

    def reset(self):
        for slot in self.slots:
            if slot.state != FREE:
                self.domain.outcomes.append(Outcome(self.number, slot.pair, "reset"))
        self.clear()


# -----------------------------------------------------------------------------
# Domain
# -----------------------------------------------------------------------------

class Domain:
    """One read domain (one die) and its eight tracks."""

    def __init__(self, tracks=range(8)):
        self.tracks = {number: Track(number, self) for number in tracks}
        self.records = []
        self.outcomes = []
        self.queue_open = True
        self.state = STOPPED
        self.last_cause = CAUSE_NONE
        self.idle_cycles = TOGGLE_WINDOW

    def __getitem__(self, number):
        return self.tracks[number]

    # Commands

    def start(self, lock=True, toggling=True):
        """Start command. Returns True when it is taken."""
        if self.state != STOPPED or not lock or not toggling:
            return False
        self.state = STARTING
        return True

    def stop(self, cause=CAUSE_COMMAND):
        """Stop of the domain. Returns False when it is ignored (already stopped)."""
        if self.state == STOPPED:
            return False
        self.state = STOPPED
        self.last_cause = cause
        for track in self.tracks.values():
            track.stop()
        return True

    def released(self):
        """The core has seen the domain reset released."""
        if self.state == STARTING:
            self.state = RUNNING

    def core_reset(self):
        for track in self.tracks.values():
            track.reset()
        self.state = STOPPED
        self.last_cause = CAUSE_NONE
        self.idle_cycles = TOGGLE_WINDOW
        self.queue_open = True

    # Record queue

    def hold_records(self):
        self.queue_open = False

    def release_records(self):
        self.queue_open = True
        for track in self.tracks.values():
            for index, slot in enumerate(track.slots):
                if slot.state == GRADED:
                    track.queue(index)

    # Core cycle

    def cycle(self, stop=False, start=False, lock=True, edge=False, live=False, overflow=False):
        """One core cycle of the domain control, inputs as seen after synchronization."""
        if edge:
            self.idle_cycles = 0
        else:
            self.idle_cycles = min(self.idle_cycles + 1, TOGGLE_WINDOW)
        toggling = self.idle_cycles < TOGGLE_WINDOW

        if self.state == STOPPED:
            if start:
                self.start(lock, toggling)
            return

        # Causes in the order of their STATUS code when several meet
        if stop:
            cause = CAUSE_COMMAND
        elif not lock:
            cause = CAUSE_LOCK_LOSS
        elif overflow:
            cause = CAUSE_OVERFLOW
        elif not toggling:
            cause = CAUSE_CLOCK_LOSS
        else:
            cause = CAUSE_NONE
        if cause != CAUSE_NONE:
            self.stop(cause)
        elif live:
            self.released()


# -----------------------------------------------------------------------------
# Event replay
# -----------------------------------------------------------------------------

def replay(events, tracks=range(8)):
    """Outcomes of a list of events, for example ("word", 0, 17) or ("stop",)."""
    domain = Domain(tracks)
    for event in events:
        name, arguments = event[0], event[1:]
        if name == "word":
            domain[arguments[0]].word(arguments[1])
        elif name == "words":
            domain[arguments[0]].words(*arguments[1:])
        elif name == "begin":
            domain[arguments[0]].read_begin()
        elif name == "end":
            domain[arguments[0]].read_end()
        elif name == "grade":
            domain[arguments[0]].grade(arguments[1])
        elif name == "stop":
            domain.stop(*arguments)
        elif name == "start":
            domain.start(*arguments)
        elif name == "released":
            domain.released()
        elif name == "reset":
            domain.core_reset()
        else:
            raise ValueError("unknown event %r" % (name,))
    return domain.outcomes
