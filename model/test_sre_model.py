# ============================================================================
# test_sre_model.py : directed cases of the reference model
# ============================================================================

import random

import pytest

from sre_model import (
    COUNTERS,
    Engine,
    KIND_ATOMIC,
    KIND_FLUSH,
    OP_ATOMIC_WRITE,
    OP_FLUSH,
    PSN_MOD,
    SATURATE,
    SUPPRESS_DUP,
    SUPPRESS_LATE,
    WINDOW,
    psn_add,
)

MSG = (2 << 6) | 5


def opened(psn, msg=MSG):
    engine = Engine()
    engine.open(msg, psn)
    return engine


def place_and_flush(engine, first, count, msg=MSG):
    responses = []
    for offset in range(count):
        psn = psn_add(first, offset)
        engine.placement(msg, psn)
        responses += engine.flush(msg, psn)
    return responses


# ----------------------------------------------------------------------------
# Open, placement and SACK
# ----------------------------------------------------------------------------

def test_open_starts_empty_from_any_start_state():
    engine = Engine()
    state = engine.message(MSG)
    generator = random.Random(7)
    for psn in (0x000100, 0x000000, 0x1234FF, 0xFFFF80):
        state.placed = [generator.randint(0, 1) for _ in range(WINDOW)]
        state.flushed = [generator.randint(0, 1) for _ in range(WINDOW)]
        engine.open(MSG, psn)
        assert state.placed_map() == 0
        assert state.first_gap() == 0
        assert engine.commit(MSG) == psn
        assert engine.pending(MSG) == []


def test_placement_sets_map_bit_by_low_psn_bits():
    engine = opened(0x000345)
    sack = engine.placement(MSG, 0x000350)
    assert sack.map == 1 << 0x50
    assert sack.commit == 0x000345
    assert not sack.duplicate and not sack.late
    assert sack.placed_psns() == [0x000350]
    sack = engine.placement(MSG, 0x000420)
    assert sack.placed_psns() == [0x000350, 0x000420]


def test_duplicate_placement_and_repeated_flush():
    engine = opened(10)
    assert not engine.placement(MSG, 12).duplicate
    assert engine.placement(MSG, 12).duplicate
    engine.flush(MSG, 12)
    engine.flush(MSG, 12)
    assert engine.commit(MSG) == 10
    assert engine.is_flushed(MSG, 12)
    assert engine.read_counter("LATE") == 0


def test_flush_marks_placed():
    engine = opened(10)
    engine.flush(MSG, 11)
    sack = engine.placement(MSG, 10)
    assert sack.duplicate is False
    assert sack.placed_psns() == [10, 11]


# ----------------------------------------------------------------------------
# Window classes and counters
# ----------------------------------------------------------------------------

@pytest.mark.parametrize("offset, outcome", [
    (0, "window"),
    (255, "window"),
    (256, "beyond"),
    (PSN_MOD - 257, "beyond"),
    (PSN_MOD - 256, "behind"),
    (PSN_MOD - 1, "behind"),
])
def test_window_class_edges(offset, outcome):
    commit = 0xFFFF40
    engine = opened(commit)
    sack = engine.placement(MSG, psn_add(commit, offset))
    if outcome == "window":
        assert sack is not None and not sack.late
    elif outcome == "behind":
        assert sack.late and sack.map == 0
        assert engine.read_counter("LATE") == 1
    else:
        assert sack is None
        assert engine.read_counter("DROP_WINDOW") == 1
    assert engine.read_counter("PLC_ACCEPTED") == 1


def test_closed_bad_id_and_ignored_counts():
    engine = Engine(num_banks=8)
    assert engine.placement(MSG, 0) is None
    assert engine.flush(MSG, 0) == []
    assert engine.request(MSG, 0, KIND_FLUSH) == []
    assert engine.read_counter("DROP_CLOSED") == 3
    bad = 8 << 6
    assert engine.placement(bad, 0) is None
    assert engine.open(bad, 0) is False
    assert engine.read_counter("BAD_ID") == 2
    assert engine.arrival(MSG, 0, 0x3) == []
    assert engine.read_counter("ARR_IGNORED") == 1
    assert engine.read_counter("ARR_FORWARDED") == 1
    engine.clear_counter("DROP_CLOSED")
    assert engine.read_counter("DROP_CLOSED") == 0


def test_late_counting_of_requests():
    engine = opened(100)
    place_and_flush(engine, 100, 10)
    assert engine.commit(MSG) == 110
    assert engine.request(MSG, 105, KIND_FLUSH)[0].psn == 105
    assert engine.read_counter("LATE") == 0
    assert engine.request(MSG, 106, KIND_ATOMIC)[0].psn == 106
    assert engine.read_counter("LATE") == 0
    assert engine.request(MSG, 110 + 300, KIND_FLUSH) == []
    assert engine.read_counter("DROP_WINDOW") == 1


# ----------------------------------------------------------------------------
# Commit, lap and wrap
# ----------------------------------------------------------------------------

def test_wrap_at_psn_modulus():
    start = PSN_MOD - 100
    engine = opened(start)
    place_and_flush(engine, start, 200)
    assert engine.commit(MSG) == 100
    sack = engine.placement(MSG, 150)
    assert sack.placed_psns() == [150]
    assert engine.placement(MSG, PSN_MOD - 5).late


def test_full_window_advances_by_256():
    engine = opened(0x000080)
    for offset in range(1, WINDOW):
        engine.placement(MSG, psn_add(0x80, offset))
        engine.flush(MSG, psn_add(0x80, offset))
    assert engine.commit(MSG) == 0x80
    assert engine.placement(MSG, 0x80 + WINDOW) is None
    engine.placement(MSG, 0x80)
    engine.flush(MSG, 0x80)
    assert engine.commit(MSG) == 0x180
    sack = engine.placement(MSG, 0x180 + 3)
    assert sack.placed_psns() == [0x183]
    assert engine.message(MSG).first_gap() == 0


def test_every_lap_reads_empty():
    engine = opened(0)
    for lap in range(4):
        first = lap * WINDOW
        assert engine.message(MSG).placed_map() == 0
        place_and_flush(engine, first, WINDOW)
        assert engine.commit(MSG) == first + WINDOW


def test_reopen_other_lap_bit():
    engine = opened(0x000010)
    place_and_flush(engine, 0x10, 40)
    engine.placement(MSG, 0x40)
    engine.open(MSG, 0x000110)
    state = engine.message(MSG)
    assert state.placed_map() == 0
    assert state.first_gap() == 0
    engine.close(MSG)
    engine.open(MSG, 0x000010)
    assert state.placed_map() == 0


# ----------------------------------------------------------------------------
# Requests and pending entries
# ----------------------------------------------------------------------------

def test_flush_request_marks_and_releases_at_once():
    engine = opened(20)
    responses = engine.arrival(MSG, 20, OP_FLUSH)
    assert [(r.psn, r.kind, r.commit) for r in responses] == [(20, KIND_FLUSH, 21)]
    assert engine.is_placed(MSG, 21) is False
    assert engine.read_counter("SACK_SENT") == 0


def test_atomic_write_waits_for_its_data():
    engine = opened(20)
    assert engine.arrival(MSG, 22, OP_ATOMIC_WRITE) == []
    assert engine.pending(MSG) == [(22, KIND_ATOMIC)]
    assert place_and_flush(engine, 20, 2) == []
    responses = place_and_flush(engine, 22, 1)
    assert [(r.psn, r.kind, r.commit) for r in responses] == [(22, KIND_ATOMIC, 23)]
    assert engine.pending(MSG) == []


def test_insertion_only_e_held():
    engine = opened(0)
    engine.request(MSG, 50, KIND_ATOMIC)
    engine.request(MSG, 80, KIND_ATOMIC)
    assert engine.pending(MSG) == [(50, KIND_ATOMIC), (80, KIND_ATOMIC)]
    engine = opened(0)
    engine.request(MSG, 50, KIND_ATOMIC)
    engine.request(MSG, 30, KIND_FLUSH)
    assert engine.pending(MSG) == [(30, KIND_FLUSH), (50, KIND_ATOMIC)]


def test_insertion_with_e_and_l():
    engine = opened(0)
    engine.request(MSG, 50, KIND_ATOMIC)
    engine.request(MSG, 80, KIND_ATOMIC)
    engine.request(MSG, 90, KIND_FLUSH)
    assert engine.pending(MSG) == [(50, KIND_ATOMIC), (90, KIND_FLUSH)]
    engine.request(MSG, 60, KIND_FLUSH)
    assert engine.pending(MSG) == [(50, KIND_ATOMIC), (90, KIND_FLUSH)]
    engine.request(MSG, 40, KIND_ATOMIC)
    assert engine.pending(MSG) == [(40, KIND_ATOMIC), (90, KIND_FLUSH)]


def test_same_psn_keeps_kind():
    engine = opened(0)
    engine.request(MSG, 7, KIND_ATOMIC)
    engine.request(MSG, 7, KIND_FLUSH)
    assert engine.pending(MSG) == [(7, KIND_ATOMIC)]
    engine.request(MSG, 9, KIND_FLUSH)
    engine.request(MSG, 9, KIND_ATOMIC)
    assert engine.pending(MSG) == [(7, KIND_ATOMIC), (9, KIND_FLUSH)]


def test_release_latest_covered_then_l_becomes_e():
    engine = opened(0)
    engine.request(MSG, 5, KIND_ATOMIC)
    engine.request(MSG, 12, KIND_ATOMIC)
    assert place_and_flush(engine, 0, 5) == []
    responses = place_and_flush(engine, 5, 1)
    assert [r.psn for r in responses] == [5]
    assert engine.pending(MSG) == [(12, KIND_ATOMIC)]
    responses = place_and_flush(engine, 6, 10)
    assert [r.psn for r in responses] == [12]


def test_one_response_for_both_entries():
    engine = opened(0)
    engine.request(MSG, 3, KIND_ATOMIC)
    engine.request(MSG, 6, KIND_FLUSH)
    for psn in (1, 2, 3, 4, 5):
        engine.placement(MSG, psn)
        assert engine.flush(MSG, psn) == []
    engine.placement(MSG, 0)
    responses = engine.flush(MSG, 0)
    assert [(r.psn, r.kind, r.commit) for r in responses] == [(6, KIND_FLUSH, 7)]
    assert engine.pending(MSG) == []


def test_request_between_entries_waits_for_l():
    engine = opened(0)
    engine.request(MSG, 2, KIND_ATOMIC)
    engine.request(MSG, 8, KIND_ATOMIC)
    engine.request(MSG, 5, KIND_ATOMIC)
    responses = place_and_flush(engine, 0, 6)
    assert [r.psn for r in responses] == [2]
    assert engine.commit(MSG) == 6
    responses = place_and_flush(engine, 6, 3)
    assert [r.psn for r in responses] == [8]


def test_close_drops_pending():
    engine = opened(0)
    engine.request(MSG, 3, KIND_ATOMIC)
    engine.close(MSG)
    assert engine.pending(MSG) == []
    assert engine.flush(MSG, 0) == []
    assert engine.read_counter("RSP_SENT") == 0


# ----------------------------------------------------------------------------
# Design review cases
# ----------------------------------------------------------------------------

def test_two_flushes_with_pending_response_release_once():
    engine = opened(0)
    engine.placement(MSG, 0)
    engine.placement(MSG, 1)
    engine.request(MSG, 0, KIND_ATOMIC)
    responses = engine.flush(MSG, 0) + engine.flush(MSG, 1)
    assert [r.psn for r in responses] == [0]
    assert engine.read_counter("RSP_SENT") == 1


def test_flush_request_behind_gap_closing_flush():
    engine = opened(0)
    for psn in range(1, 4):
        engine.placement(MSG, psn)
        engine.flush(MSG, psn)
    engine.placement(MSG, 0)
    engine.flush(MSG, 0)
    assert engine.commit(MSG) == 4
    responses = engine.arrival(MSG, 3, OP_FLUSH)
    assert [(r.psn, r.commit) for r in responses] == [(3, 4)]
    assert engine.pending(MSG) == []


def test_reverse_order_requests():
    engine = opened(100)
    assert engine.request(MSG, 200, KIND_FLUSH) == []
    assert engine.request(MSG, 150, KIND_ATOMIC) == []
    responses = place_and_flush(engine, 100, 51)
    assert [r.psn for r in responses] == [150]
    assert engine.pending(MSG) == [(200, KIND_FLUSH)]
    responses = place_and_flush(engine, 151, 48)
    assert responses == []
    responses = place_and_flush(engine, 199, 1)
    assert [(r.psn, r.kind, r.commit) for r in responses] == [(200, KIND_FLUSH, 201)]


def test_reverse_order_covered_request_leaves_pending():
    engine = opened(100)
    place_and_flush(engine, 100, 20)
    engine.request(MSG, 200, KIND_FLUSH)
    responses = engine.request(MSG, 110, KIND_ATOMIC)
    assert [r.psn for r in responses] == [110]
    assert engine.pending(MSG) == [(200, KIND_FLUSH)]


def test_back_pressure_then_next_lap():
    engine = opened(0)
    held = []
    for psn in range(WINDOW):
        held.append(psn)
        engine.flush(MSG, psn)
    assert engine.commit(MSG) == WINDOW
    for psn in held:
        sack = engine.placement(MSG, psn)
        assert sack.late and not sack.duplicate
        assert sack.map == 0
    assert engine.read_counter("LATE") == WINDOW
    for psn in range(WINDOW, 2 * WINDOW):
        sack = engine.placement(MSG, psn)
        assert not sack.duplicate
        assert sack.placed_psns()[-1] == psn


def test_late_duplicate_keeps_next_lap():
    engine = opened(0)
    place_and_flush(engine, 0, WINDOW)
    assert not engine.placement(MSG, 3 + WINDOW).duplicate
    sack = engine.placement(MSG, 3)
    assert sack.late
    assert engine.is_placed(MSG, 3 + WINDOW)
    place_and_flush(engine, WINDOW, 3)
    engine.flush(MSG, 3 + WINDOW)
    place_and_flush(engine, WINDOW + 4, WINDOW - 4)
    assert engine.commit(MSG) == 2 * WINDOW
    assert not engine.is_placed(MSG, 3 + 2 * WINDOW)
    assert not engine.placement(MSG, 3 + 2 * WINDOW).duplicate


def test_flush_overtakes_placement_next_lap():
    engine = opened(0)
    engine.flush(MSG, 0)
    place_and_flush(engine, 1, WINDOW - 1)
    assert engine.placement(MSG, 0).late
    assert not engine.is_placed(MSG, WINDOW)
    assert not engine.placement(MSG, WINDOW).duplicate


def test_periodic_flush_with_trailing_persistence():
    start = PSN_MOD - 1000
    period = 50
    trail = 80
    total = 3000
    engine = opened(start)
    requests = []
    released = []
    for step in range(total + trail):
        if step < total:
            psn = psn_add(start, step)
            if step % period == period - 1:
                requests.append(step)
                released += engine.arrival(MSG, psn, OP_FLUSH)
            else:
                engine.placement(MSG, psn)
        behind = step - trail
        if 0 <= behind < total and behind % period != period - 1:
            released += engine.flush(MSG, psn_add(start, behind))

        # Every covered request answered
        covered = (engine.commit(MSG) - start) % PSN_MOD
        answered = [(r.psn - start) % PSN_MOD for r in released]
        for request in requests:
            if request < covered:
                assert request in answered

    assert [(r.psn - start) % PSN_MOD for r in released] == requests


# ----------------------------------------------------------------------------
# Ordering claims of the interface specification
# ----------------------------------------------------------------------------

def test_covered_request_is_answered_with_its_own_psn():
    engine = opened(0)
    responses = engine.arrival(MSG, 0, OP_FLUSH)
    place_and_flush(engine, 1, 4)
    responses += engine.arrival(MSG, 5, OP_FLUSH)
    responses += engine.arrival(MSG, 0, OP_FLUSH)
    psns = [r.psn for r in responses]
    assert psns == [0, 5, 0]
    assert engine.read_counter("LATE") == 0


# ----------------------------------------------------------------------------
# SACK suppression
# ----------------------------------------------------------------------------

def test_ctrl_resets_to_zero_and_keeps_three_bits():
    engine = Engine()
    assert engine.read_ctrl() == 0
    assert engine.read_counter("SACK_SUPPRESSED") == 0
    engine.write_ctrl(0xFFFF_FFFF)
    assert engine.read_ctrl() == SUPPRESS_DUP | SUPPRESS_LATE | SATURATE
    engine.write_ctrl(0xFFFF_FFFE)
    assert engine.read_ctrl() == SUPPRESS_LATE | SATURATE
    engine.write_ctrl(0xFFFF_FFFC)
    assert engine.read_ctrl() == SATURATE
    engine.write_ctrl(0xFFFF_FFFB)
    assert engine.read_ctrl() == SUPPRESS_DUP | SUPPRESS_LATE
    engine.write_ctrl(SUPPRESS_LATE)
    engine.reset()
    assert engine.read_ctrl() == 0


@pytest.mark.parametrize("ctrl", range(8))
def test_duplicate_and_late_suppression(ctrl):
    engine = opened(100)
    engine.write_ctrl(ctrl)
    place_and_flush(engine, 100, 5)
    for psn in (105, 106):
        assert engine.placement(MSG, psn) is not None
    sent = engine.read_counter("SACK_SENT")

    # duplicates in the window, one of them marked by a FLUSH request
    engine.arrival(MSG, 120, OP_FLUSH)
    duplicates = [engine.placement(MSG, psn) for psn in (105, 106, 120)]

    # late placements behind the commit PSN
    lates = [engine.placement(MSG, psn) for psn in (100, 104)]

    # a first placement is never suppressed
    first = engine.placement(MSG, 107)
    assert first is not None and not first.duplicate and not first.late
    assert first.placed_psns() == [105, 106, 107, 120]

    for sack in duplicates:
        if ctrl & SUPPRESS_DUP:
            assert sack is None
        else:
            assert sack.duplicate and not sack.late
    for sack in lates:
        if ctrl & SUPPRESS_LATE:
            assert sack is None
        else:
            assert sack.late and not sack.duplicate
    suppressed = (3 if ctrl & SUPPRESS_DUP else 0) + (2 if ctrl & SUPPRESS_LATE else 0)
    assert engine.read_counter("SACK_SUPPRESSED") == suppressed
    assert engine.read_counter("SACK_SENT") == sent + 6 - suppressed
    assert engine.read_counter("LATE") == 2
    assert engine.read_counter("PLC_ACCEPTED") == 13


def test_suppressed_placement_still_writes_its_map():
    engine = opened(0)
    engine.write_ctrl(SUPPRESS_DUP | SUPPRESS_LATE)
    engine.flush(MSG, 3)
    assert engine.placement(MSG, 3) is None
    assert engine.is_placed(MSG, 3)
    sack = engine.placement(MSG, 4)
    assert sack.placed_psns() == [3, 4]
    assert engine.read_counter("SACK_SUPPRESSED") == 1


def test_late_suppression_keeps_next_lap():
    engine = opened(0)
    engine.write_ctrl(SUPPRESS_LATE)
    place_and_flush(engine, 0, WINDOW)
    assert not engine.placement(MSG, 3 + WINDOW).duplicate
    assert engine.placement(MSG, 3) is None
    assert engine.is_placed(MSG, 3 + WINDOW)
    sack = engine.placement(MSG, 3 + WINDOW)
    assert sack.duplicate and sack.placed_psns() == [3 + WINDOW]
    assert engine.read_counter("LATE") == 1


def test_dropped_placements_are_not_suppressed():
    engine = Engine(num_banks=8)
    engine.write_ctrl(SUPPRESS_DUP | SUPPRESS_LATE)
    assert engine.placement(MSG, 0) is None
    engine.open(MSG, 1000)
    assert engine.placement(MSG, 1000 + WINDOW) is None
    assert engine.placement(8 << 6, 0) is None
    assert engine.read_counter("SACK_SUPPRESSED") == 0
    assert engine.read_counter("DROP_CLOSED") == 1
    assert engine.read_counter("DROP_WINDOW") == 1


def test_suppressed_count_clear_and_reset():
    engine = opened(0)
    engine.write_ctrl(SUPPRESS_DUP)
    engine.placement(MSG, 1)
    engine.placement(MSG, 1)
    engine.placement(MSG, 1)
    assert engine.read_counter("SACK_SUPPRESSED") == 2
    engine.clear_counter("SACK_SUPPRESSED")
    assert engine.read_counter("SACK_SUPPRESSED") == 0
    engine.placement(MSG, 1)
    assert engine.read_counter("SACK_SUPPRESSED") == 1
    engine.reset()
    assert engine.read_counter("SACK_SUPPRESSED") == 0
    assert engine.read_ctrl() == 0


def test_ctrl_change_applies_to_later_placements():
    engine = opened(0)
    engine.placement(MSG, 2)
    assert engine.placement(MSG, 2).duplicate
    engine.write_ctrl(SUPPRESS_DUP)
    assert engine.placement(MSG, 2) is None
    engine.write_ctrl(0)
    assert engine.placement(MSG, 2).duplicate
    assert engine.read_counter("SACK_SENT") == 3
    assert engine.read_counter("SACK_SUPPRESSED") == 1


# ----------------------------------------------------------------------------
# Counters that stop at the top
# ----------------------------------------------------------------------------

TOP = 1 << 31

LARGEST_STOPPED_5_BANKS = {
    "ARR_FORWARDED":   0x8000_0000,
    "ARR_IGNORED":     0x8000_0000,
    "BAD_ID":          0x8000_0003,
    "PLC_ACCEPTED":    0x8000_0000,
    "FLS_ACCEPTED":    0x8000_0000,
    "DROP_WINDOW":     0x8000_0009,
    "DROP_CLOSED":     0x8000_0009,
    "LATE":            0x8000_0009,
    "SACK_SENT":       0x8000_0000,
    "RSP_SENT":        0x8000_0000,
    "SACK_SUPPRESSED": 0x8000_0004,
}


def at(value, name, ctrl=SATURATE, num_banks=5):
    engine = Engine(num_banks=num_banks)
    engine.write_ctrl(ctrl)
    engine.counters[name] = value
    return engine


def test_stop_bounds_of_five_banks():
    engine = Engine(num_banks=5)
    assert set(LARGEST_STOPPED_5_BANKS) == set(COUNTERS)
    for name, largest in LARGEST_STOPPED_5_BANKS.items():
        assert engine.largest_stopped(name) == largest


@pytest.mark.parametrize("name", COUNTERS)
def test_counter_below_top_takes_n_events_then_stops(name):
    engine = at(TOP - 1, name)
    most = engine.events_per_cycle[name]
    engine.count_cycle({name: most})
    assert engine.read_counter(name) == TOP - 1 + most == LARGEST_STOPPED_5_BANKS[name]
    assert engine.stopped(name)
    for _ in range(3):
        engine.count_cycle({name: most})
    assert engine.read_counter(name) == LARGEST_STOPPED_5_BANKS[name]


@pytest.mark.parametrize("name", COUNTERS)
def test_counter_below_top_stops_at_top_one_event_at_a_time(name):
    engine = at(TOP - 3, name)
    for _ in range(10):
        engine.count_cycle({name: 1})
    assert engine.read_counter(name) == TOP


@pytest.mark.parametrize("name", ["BAD_ID", "LATE", "SACK_SUPPRESSED"])
def test_more_than_n_events_in_a_cycle_is_refused(name):
    engine = at(TOP - 1, name)
    with pytest.raises(ValueError):
        engine.count_cycle({name: engine.events_per_cycle[name] + 1})


def test_n_follows_the_banks():
    engine = Engine(num_banks=8)
    assert engine.largest_stopped("DROP_WINDOW") == TOP - 1 + 16
    assert engine.largest_stopped("SACK_SUPPRESSED") == TOP - 1 + 8
    assert engine.largest_stopped("BAD_ID") == TOP + 3


def test_saturate_clear_wraps_at_2_32():
    engine = at(0xFFFF_FFFF, "LATE", ctrl=0)
    engine.count_cycle({"LATE": 3})
    assert engine.read_counter("LATE") == 2
    engine = at(TOP - 1, "LATE", ctrl=SUPPRESS_DUP | SUPPRESS_LATE)
    engine.count_cycle({"LATE": 1})
    engine.count_cycle({"LATE": 1})
    assert engine.read_counter("LATE") == TOP + 1


def test_stop_is_per_counter():
    engine = at(TOP - 1, "PLC_ACCEPTED")
    engine.open(MSG, 0)
    for psn in range(3):
        assert engine.placement(MSG, psn) is not None
    assert engine.read_counter("PLC_ACCEPTED") == TOP
    assert engine.read_counter("SACK_SENT") == 3


def test_saturate_below_top_changes_no_count():
    counts = []
    for ctrl in (0, SATURATE):
        engine = opened(0x100)
        engine.write_ctrl(ctrl)
        place_and_flush(engine, 0x100, 40)
        engine.placement(MSG, 0x90)
        engine.placement(MSG, 0x100 + 4 * WINDOW)
        engine.arrival(MSG, 0x100 + 50, OP_ATOMIC_WRITE)
        engine.arrival(MSG, 0x100, 0x3)
        engine.placement(8 << 6, 0)
        counts.append(dict(engine.counters))
    assert counts[0] == counts[1]
    assert all(value < TOP for value in counts[0].values())


# The cases listed for the stop in the interface specification

def test_clear_in_the_cycle_in_which_bit_31_rises():
    engine = at(TOP - 1, "DROP_WINDOW")
    engine.count_cycle({"DROP_WINDOW": 4}, clear=("DROP_WINDOW",))
    assert engine.read_counter("DROP_WINDOW") == 0
    engine.count_cycle({"DROP_WINDOW": 2})
    assert engine.read_counter("DROP_WINDOW") == 2


def test_clear_of_a_stopped_counter():
    engine = at(TOP - 1, "BAD_ID")
    engine.count_cycle({"BAD_ID": 4})
    engine.count_cycle({"BAD_ID": 4})
    assert engine.read_counter("BAD_ID") == 0x8000_0003
    engine.clear_counter("BAD_ID")
    assert engine.read_counter("BAD_ID") == 0
    engine.count_cycle({"BAD_ID": 1})
    assert engine.read_counter("BAD_ID") == 1


def test_saturate_cleared_while_stopped():
    engine = at(TOP, "RSP_SENT")
    engine.count_cycle({"RSP_SENT": 1})
    assert engine.read_counter("RSP_SENT") == TOP
    engine.write_ctrl(0)
    engine.count_cycle({"RSP_SENT": 1})
    assert engine.read_counter("RSP_SENT") == TOP + 1
    engine.counters["RSP_SENT"] = 0xFFFF_FFFF
    engine.count_cycle({"RSP_SENT": 1})
    engine.count_cycle({"RSP_SENT": 1})
    assert engine.read_counter("RSP_SENT") == 1


def test_saturate_set_while_bit_31_set():
    engine = at(0x9234_5678, "SACK_SENT", ctrl=0)
    engine.count_cycle({"SACK_SENT": 1})
    engine.write_ctrl(SATURATE)
    for _ in range(5):
        engine.count_cycle({"SACK_SENT": 1})
    assert engine.read_counter("SACK_SENT") == 0x9234_5679


def test_saturate_set_just_below_2_32_with_events_in_flight():
    engine = at(0xFFFF_FFFE, "LATE", ctrl=0)
    engine.count_cycle({"LATE": 5})
    engine.write_ctrl(SATURATE)
    assert engine.read_counter("LATE") == 3
    engine.count_cycle({"LATE": 4})
    assert engine.read_counter("LATE") == 7
    assert not engine.stopped("LATE")


def test_core_reset_clears_saturate_and_counters():
    engine = Engine(num_banks=5)
    engine.write_ctrl(SATURATE)
    for name in COUNTERS:
        engine.counters[name] = TOP + 5
    engine.reset()
    assert engine.read_ctrl() == 0
    assert all(engine.read_counter(name) == 0 for name in COUNTERS)
    engine.counters["ARR_IGNORED"] = 0xFFFF_FFFF
    engine.arrival(MSG, 0, 0x3)
    assert engine.read_counter("ARR_IGNORED") == 0
