# =============================================================================
# test_slots.py  -  Slot outcomes across stops, starts and resets
# =============================================================================

import random

import pytest

from rwv_model import slots
from rwv_model.grading import BURST, CUT, SYMBOLS, UNREAD, record_word
from rwv_model.slots import Domain, Outcome, Stall


def running_domain():
    domain = Domain()
    assert domain.start()
    domain.released()
    assert domain.state == slots.RUNNING
    return domain


def kinds(domain):
    return [(outcome.pair, outcome.kind) for outcome in domain.outcomes]


# -----------------------------------------------------------------------------
# Normal operation
# -----------------------------------------------------------------------------

def test_pairs_pass_and_record_in_order():
    domain = running_domain()
    track = domain[3]
    for pair in (10, 11, 12):
        track.words(pair)
    assert track.read_pair() == 10
    assert track.read_pair(SYMBOLS) == 11
    assert track.read_pair(SYMBOLS | BURST) == 12
    assert kinds(domain) == [(10, "pass"), (11, "record"), (12, "record")]
    assert domain.records == [record_word(3, 11, SYMBOLS), record_word(3, 12, SYMBOLS | BURST)]
    assert track.slot_states() == [slots.FREE] * 4


def test_reference_waits_for_a_free_slot():
    domain = running_domain()
    track = domain[0]
    for pair in range(4):
        track.words(pair)
    with pytest.raises(Stall):
        track.word(4)
    track.read_pair()
    track.words(4)


def test_read_back_waits_for_a_complete_reference():
    domain = running_domain()
    track = domain[0]
    track.words(7, 59)
    with pytest.raises(Stall):
        track.read_begin()
    track.word(7)
    assert track.read_begin() == 7


def test_held_records_keep_their_slots():
    domain = running_domain()
    track = domain[1]
    domain.hold_records()
    for pair in range(4):
        track.words(pair)
        track.read_pair(SYMBOLS)
    assert track.slot_states() == [slots.GRADED] * 4
    with pytest.raises(Stall):
        track.word(4)
    domain.release_records()
    assert len(domain.records) == 4
    track.words(4)


# -----------------------------------------------------------------------------
# Domain commands
# -----------------------------------------------------------------------------

def test_start_needs_lock_and_toggling_clock():
    domain = Domain()
    assert not domain.start(lock=False)
    assert not domain.start(toggling=False)
    assert domain.state == slots.STOPPED
    assert domain.start()
    assert not domain.start()
    assert domain.state == slots.STARTING


def test_ignored_commands():
    domain = Domain()
    assert not domain.stop()
    assert domain.last_cause == slots.CAUSE_NONE
    domain.start()
    domain.released()
    assert not domain.start()
    assert domain.state == slots.RUNNING


def test_stop_while_starting_returns_to_stopped():
    domain = Domain()
    domain.start()
    domain[0].words(5)
    assert domain.stop()
    assert domain.state == slots.STOPPED
    assert kinds(domain) == [(5, "unread")]


# -----------------------------------------------------------------------------
# Stop marking
# -----------------------------------------------------------------------------

def test_stop_grades_each_slot_by_its_state():
    domain = running_domain()
    track = domain[2]
    for pair in (20, 21, 22, 23):
        track.words(pair)
    track.read_pair()
    track.words(24, 10)
    track.read_begin()
    track.read_end()
    track.read_begin()
    domain.stop()
    assert kinds(domain) == [(20, "pass"), (22, "cut"), (23, "unread")]
    track.grade(SYMBOLS)
    track.words(24, 50)
    assert kinds(domain)[3:] == [(21, "record"), (24, "unread")]
    assert domain.records[-3:] == [record_word(2, 23, UNREAD), record_word(2, 21, SYMBOLS),
                                   record_word(2, 24, UNREAD)]
    assert domain.records[0] == record_word(2, 22, CUT)


def test_dr1_pair_straddling_a_stop_sends_one_record():
    domain = running_domain()
    track = domain[2]
    track.words(30, 30)
    domain.stop()
    track.words(30, 30)
    assert kinds(domain) == [(30, "unread")]
    assert track.slot_states() == [slots.FREE] * 4


def test_dr1_pair_straddling_a_start_frees_its_slot():
    domain = Domain()
    track = domain[4]
    for restart in range(6):
        pair = 100 + restart
        track.words(pair, 20)
        assert domain.start()
        track.words(pair, 40)
        domain.released()
        domain.stop()
        assert domain.outcomes[-1] == Outcome(4, pair, "unread", UNREAD)
    assert len(domain.outcomes) == 6
    assert track.slot_states() == [slots.FREE] * 4


def test_dr2_pair_past_its_last_byte_is_graded_normally():
    domain = running_domain()
    track = domain[5]
    track.words(40)
    track.words(41)
    track.read_begin()
    track.read_end()
    domain.stop()
    assert kinds(domain) == [(41, "unread")]
    track.grade(SYMBOLS)
    assert kinds(domain) == [(41, "unread"), (40, "record")]
    assert [o.causes for o in domain.outcomes] == [UNREAD, SYMBOLS]


def test_dr2_pair_still_reading_is_cut_once():
    domain = running_domain()
    track = domain[5]
    track.words(50)
    track.read_begin()
    domain.stop()
    with pytest.raises(Stall):
        track.read_end()
    with pytest.raises(Stall):
        track.grade(0)
    assert kinds(domain) == [(50, "cut")]
    assert [o.causes for o in domain.outcomes] == [CUT]

    domain.start()
    domain.released()
    track.words(51)
    assert track.read_pair() == 51
    assert kinds(domain) == [(50, "cut"), (51, "pass")]


# -----------------------------------------------------------------------------
# Second review cases
# -----------------------------------------------------------------------------

def test_pair_begun_while_starting_is_compared():
    domain = Domain()
    track = domain[0]
    assert domain.start()
    track.words(60)
    domain.released()
    assert track.read_pair() == 60
    assert kinds(domain) == [(60, "pass")]


def test_pair_begun_while_stopped_is_unread():
    domain = Domain()
    track = domain[0]
    track.words(61)
    domain.start()
    domain.released()
    track.words(62)
    assert kinds(domain) == [(61, "unread")]
    assert track.read_begin() == 62


def test_read_back_after_a_start_matches_the_first_new_slot():
    domain = running_domain()
    track = domain[0]
    track.words(70)
    track.words(71, 12)
    domain.stop()
    track.words(71, 48)
    track.words(72)
    assert domain.start()
    track.words(73)
    track.words(74)
    domain.released()
    assert track.read_pair() == 73
    assert track.read_pair() == 74
    assert kinds(domain) == [(70, "unread"), (71, "unread"), (72, "unread"),
                             (73, "pass"), (74, "pass")]


def test_core_reset_mid_pair_reframes_at_the_next_pair():
    domain = running_domain()
    track = domain[0]
    track.words(80, 23)
    domain.core_reset()
    assert domain.state == slots.STOPPED
    assert kinds(domain) == [(80, "reset")]

    domain.start()
    track.words(80, 37)
    track.words(81)
    domain.released()
    assert track.read_pair() == 81
    assert kinds(domain)[1:] == [(80, "unread"), (81, "pass")]


def test_pair_number_change_ends_a_slot_early():
    domain = running_domain()
    track = domain[6]
    track.words(90, 10)
    track.words(91)
    assert kinds(domain) == [(90, "unread")]
    assert track.read_pair() == 91


def test_clock_loss_with_lock_high_stops_after_32_cycles():
    domain = Domain()
    track = domain[0]
    domain.cycle(edge=True)
    domain.cycle(start=True)
    assert domain.state == slots.STARTING
    domain.cycle(live=True)
    assert domain.state == slots.RUNNING
    track.words(95)
    track.read_begin()

    # A 10 MHz read clock toggles every 12 core cycles
    for cycle in range(1200):
        domain.cycle(edge=cycle % 12 == 0, live=True)
    assert domain.state == slots.RUNNING

    domain.cycle(edge=True, live=True)
    for _ in range(31):
        domain.cycle(live=True)
    assert domain.state == slots.RUNNING
    domain.cycle(live=True)
    assert domain.state == slots.STOPPED
    assert domain.last_cause == slots.CAUSE_CLOCK_LOSS
    assert kinds(domain) == [(95, "cut")]


def test_start_needs_an_edge_in_the_last_32_cycles():
    for quiet, taken in ((31, True), (32, False)):
        domain = Domain()
        domain.cycle(edge=True)
        for _ in range(quiet - 1):
            domain.cycle()
        domain.cycle(start=True)
        assert (domain.state == slots.STARTING) == taken


@pytest.mark.parametrize("inputs, cause", [
    (dict(stop=True), slots.CAUSE_COMMAND),
    (dict(lock=False), slots.CAUSE_LOCK_LOSS),
    (dict(overflow=True), slots.CAUSE_OVERFLOW),
    (dict(stop=True, lock=False, overflow=True), slots.CAUSE_COMMAND),
])
def test_stop_causes(inputs, cause):
    domain = Domain()
    domain.cycle(edge=True)
    domain.cycle(start=True)
    domain.cycle(edge=True, live=True)
    assert domain.state == slots.RUNNING
    domain.cycle(edge=True, **inputs)
    assert domain.state == slots.STOPPED
    assert domain.last_cause == cause


# -----------------------------------------------------------------------------
# Random soak: one outcome per pair, no dead slot
# -----------------------------------------------------------------------------

def test_random_events_give_one_outcome_per_pair():
    rng = random.Random(60)
    domain = Domain()
    next_pair = {number: 1000 * number for number in domain.tracks}
    begun = {number: [] for number in domain.tracks}
    sent = {number: 0 for number in domain.tracks}

    def send_word(track):
        if sent[track.number] == 0:
            begun[track.number].append(next_pair[track.number])
        track.word(next_pair[track.number])
        sent[track.number] += 1
        if sent[track.number] == 60:
            sent[track.number] = 0
            next_pair[track.number] += 1

    for _ in range(60000):
        track = domain[rng.randrange(8)]
        choice = rng.random()
        try:
            if choice < 0.700:
                send_word(track)
            elif choice < 0.800:
                track.read_begin()
            elif choice < 0.900:
                track.read_end()
            elif choice < 0.997:
                track.grade(rng.choice((0, SYMBOLS, BURST)))
            elif choice < 0.998:
                domain.stop()
            else:
                domain.start(lock=rng.random() < 0.8)
                domain.released()
        except Stall:
            pass

    # Drain: stop, finish every reference, grade what is past its last byte
    domain.stop()
    for track in domain.tracks.values():
        while sent[track.number]:
            send_word(track)
        while track.grading:
            track.grade(0)

    for track in domain.tracks.values():
        assert track.slot_states() == [slots.FREE] * 4
        graded = sorted(o.pair for o in domain.outcomes if o.track == track.number)
        assert graded == begun[track.number]
    counted = {kind: sum(o.kind == kind for o in domain.outcomes)
               for kind in ("pass", "record", "cut", "unread")}
    assert min(counted.values()) > 10, counted


def test_replay_matches_direct_events():
    events = [("start",), ("words", 0, 5), ("released",), ("begin", 0), ("stop",),
              ("words", 1, 6, 30), ("start",), ("released",), ("words", 1, 6, 30)]
    outcomes = slots.replay(events)
    assert [(outcome.pair, outcome.kind) for outcome in outcomes] == [(5, "cut"), (6, "unread")]
    with pytest.raises(ValueError):
        slots.replay([("jump",)])
