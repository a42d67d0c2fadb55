# Block model tests

import dataclasses

from model import cycles
from model.gen_cases import CASES, FRAME_BASE, CaseWriter
from model.sequencer import BlockModel, StreamWindow, TapSet

WRITERS = {}


def writer(name):
    if name not in WRITERS:
        case = next(case for case in CASES if case.name == name)
        WRITERS[name] = CaseWriter(case, {})
        WRITERS[name].run_model()
    return WRITERS[name]


def passes(name, cancel):
    return [sent.block for sent in writer(name).model.passes if sent.cancel == cancel]


def test_cases_have_clear_margins():
    for case in CASES:
        model = writer(case.name).model
        assert not model.problems, (case.name, model.problems)


def test_workload():
    assert passes("workload", False) == list(range(10, 18))
    assert passes("workload", True) == list(range(8, 16))
    assert writer("workload").counters == {"BLOCKS_DONE": 8, "CANCEL_DONE": 8, "LIVE_DROPPED": 0,
                                           "CANCEL_DROPPED": 0, "WINDOW_DISCARDED": 0, "TAP_ERRORS": 0}
    assert writer("workload").engine_max == cycles.FIRST_PASS_CYCLES + cycles.CANCEL_PASS_CYCLES + 522


def test_late_and_missing_windows():
    counters = writer("late").counters
    assert passes("late", True) == [28, 29, 32]
    assert (counters["CANCEL_DROPPED"], counters["WINDOW_DISCARDED"], counters["TAP_ERRORS"]) == (2, 1, 1)
    assert counters["CANCEL_DONE"] == 3 and counters["BLOCKS_DONE"] == 5


def test_expected_windows_follow_lag():
    for name, lag in (("lag40", 40), ("lag50", 50), ("tti", 20)):
        live = passes(name, False)
        assert passes(name, True) == [(block - lag) % 200 for block in live], name
    assert passes("tti", False) == list(range(185, 200)) + [0]
    assert passes("lag50", True) == [198, 199, 0]
    assert writer("lag40").engine_max == cycles.WORST_PERIOD_CYCLES


def test_slot_changes_load_taps():
    model = writer("tti").model
    loads = [(period.block, period.live_post, period.cancel_post) for period in model.periods]
    assert [load for load in loads if load[1] or load[2]] == [(186, True, False), (193, False, True),
                                                              (199, True, False)]
    tap_sets = writer("tti").plan.tap_sets
    first_pass_sets = [tap_sets[sent.tap_set].slot for sent in model.passes if not sent.cancel]
    assert first_pass_sets == [13, 13] + [14] * 13 + [0]
    cancel_sets = [tap_sets[sent.tap_set].slot for sent in model.passes if sent.cancel]
    assert cancel_sets == [12] * 9 + [13] * 7

    # slot 0 takes the place of slot 13, which is neither the current nor the next slot
    assert [place for _, place, _ in model.place_log] == [0, 2, 1, 3, 0]


def test_core_reset():
    model = writer("reset_core").model
    assert passes("reset_core", False) == [120, 121, 123, 124, 125]
    assert passes("reset_core", True) == [118, 121, 122, 123]
    guarded = [sent.block for sent in model.passes if sent.guard_zero]
    assert guarded == [120, 123]
    assert writer("reset_core").counters["BLOCKS_DONE"] == 3
    assert writer("reset_both").counters["CANCEL_DONE"] == 3


def test_replay_burst_waits_for_its_period():
    model = writer("replay_burst").model
    offers = {window.offer for window in writer("replay_burst").plan.replays}
    assert len(offers) == 1 and passes("replay_burst", True) == [76, 77, 78]
    assert not model.problems


def synthetic(blocks, tap_offer=0, chips=None):
    first = 192 * (FRAME_BASE + blocks[0]) - 40
    live = chips or list(range(first, 192 * (FRAME_BASE + blocks[-1] + 1)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=tap_offer)]
    model = BlockModel(live, tap_sets, [], [], lag=2, control=1)
    return model.run(len(live) * 4125 // 192 + 9000)


def test_block_without_taps_is_dropped():
    model = synthetic([2, 3, 4, 5, 6], tap_offer=192 * 2)
    assert [sent.block for sent in model.passes] == [3, 4, 5]
    assert model.counters["LIVE_DROPPED"] == 1


def test_index_jump_restarts_framing():
    first = 192 * (FRAME_BASE + 2) - 40
    chips = list(range(first, 192 * (FRAME_BASE + 5)))
    chips += list(range(192 * (FRAME_BASE + 7), 192 * (FRAME_BASE + 10)))
    model = synthetic([2, 9], chips=chips)
    assert [sent.block for sent in model.passes] == [2, 3, 7, 8]
    assert [sent.guard_zero for sent in model.passes] == [True, False, True, False]
    assert model.counters["LIVE_DROPPED"] == 1


def test_replayed_window_order():
    live = list(range(192 * (FRAME_BASE + 10) - 40, 192 * (FRAME_BASE + 15)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=0),
                TapSet(slot=0, cancelled=True, absolute_slot=15, offer=0)]
    first = 40 + 192 + 80
    windows = [StreamWindow(block=FRAME_BASE + 7, offer=first), StreamWindow(block=FRAME_BASE + 8, offer=first),
               StreamWindow(block=FRAME_BASE + 11, offer=first)]
    symbols = [StreamWindow(block=FRAME_BASE + block, offer=first) for block in (7, 8, 9, 10, 11)]
    model = BlockModel(live, tap_sets, windows, symbols, lag=2, control=3)
    model.run(len(live) * 4125 // 192 + 9000)
    assert model.replay.discarded == [0] and model.symbols.discarded == [0]
    assert [sent.block for sent in model.passes if sent.cancel] == [8, 11]
    assert model.counters["CANCEL_DROPPED"] == 2 and model.counters["WINDOW_DISCARDED"] == 2
    assert not model.problems, model.problems


def test_second_window_in_one_period():
    live = list(range(192 * (FRAME_BASE + 10) - 40, 192 * (FRAME_BASE + 14)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=0),
                TapSet(slot=0, cancelled=True, absolute_slot=15, offer=0)]
    offers = (40 + 192 + 80, 40 + 192 + 150, 40 + 384 + 80)
    blocks = (FRAME_BASE + 8, FRAME_BASE + 8, FRAME_BASE + 9)
    windows = [StreamWindow(block=block, offer=offer) for block, offer in zip(blocks, offers)]
    symbols = [StreamWindow(block=block, offer=offer) for block, offer in zip(blocks, offers)]
    model = BlockModel(live, tap_sets, windows, symbols, lag=2, control=3)
    model.run(len(live) * 4125 // 192 + 9000)
    assert model.replay.discarded == [1] and model.symbols.discarded == [1]
    assert [sent.block for sent in model.passes if sent.cancel] == [8, 9]
    assert model.counters["WINDOW_DISCARDED"] == 2
    assert not model.problems, model.problems


def references(name):
    """Cancellation reference cycles after S, by cancelled block."""
    model = writer(name).model
    starts = {(period.block - model.lag) % 200: period.start for period in model.periods}
    return {sent.block: sent.emit - cycles.CANCEL_LATENCY - starts[sent.block]
            for sent in model.passes if sent.cancel}


def test_revision_b_workload():
    assert passes("revb_workload", False) == list(range(10, 18))
    assert passes("revb_workload", True) == list(range(8, 16))
    first = cycles.FIRST_PASS_CYCLES
    assert references("revb_workload") == {8: first + 522, 9: first + 290, 10: first + 790, 11: first,
                                           12: first + 290, 13: first + 790, 14: first, 15: first + 290}

    # the hold is the symbols' lateness less the 202 cycles the replay pair hides
    busy = [period.busy for period in writer("revb_workload").model.periods]
    assert busy == [2976, 2542, 3042, 2976, 2542, 3564, 2454, 2542]
    assert writer("revb_workload").engine_max == first + cycles.CANCEL_PASS_CYCLES + 790 - 202 + 522


def test_revision_b_latest_cycle():
    late = writer("revb_late")
    assert passes("revb_late", True) == [28, 29, 31, 33]
    assert references("revb_late")[29] == cycles.latest_reference(0)
    assert (late.counters["CANCEL_DONE"], late.counters["CANCEL_DROPPED"]) == (4, 2)
    assert [period.busy for period in late.model.periods] == [2976, 3907, 2718, 2454, 2718, 2454]

    taps = writer("revb_late_taps")
    assert passes("revb_late_taps", True) == [11, 14, 15]
    assert references("revb_late_taps")[11] == cycles.latest_reference(522)
    assert (taps.counters["CANCEL_DONE"], taps.counters["CANCEL_DROPPED"]) == (3, 2)
    assert [period.busy for period in taps.model.periods] == [3385, 2718, 2718, 2454, 2454]


def test_revision_b_keeps_revision_a_vectors():
    signals = {}
    for case in CASES:
        if case.revision != "a":
            continue
        revision_b = CaseWriter(dataclasses.replace(case, revision="b"), signals)
        revision_b.run_model()
        kept = writer(case.name)
        assert not revision_b.model.problems, (case.name, revision_b.model.problems)
        assert revision_b.model.passes == kept.model.passes, case.name
        assert (revision_b.counters, revision_b.engine_max) == (kept.counters, kept.engine_max), case.name


def placed_pass(replay_ready, symbols_ready):
    """Cancelled blocks, drops and the third period's engine cycles, with that period's windows placed."""
    latest = cycles.latest_reference(0)
    live = list(range(192 * (FRAME_BASE + 10) - 40, 192 * (FRAME_BASE + 15)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=0),
                TapSet(slot=0, cancelled=True, absolute_slot=15, offer=0)]
    offer = 40 + 192 + 80
    replays = [StreamWindow(block=FRAME_BASE + block, offer=offer) for block in (8, 9, 10, 11)]
    llrs = [StreamWindow(block=FRAME_BASE + block, offer=offer) for block in (8, 9, 10, 11)]
    replays[2].hold = latest + replay_ready - cycles.REPLAY_READY_DELAY
    llrs[2].hold = latest + symbols_ready - cycles.SYMBOLS_READY_DELAY
    model = BlockModel(live, tap_sets, replays, llrs, lag=2, control=3, revision="b")
    model.run(len(live) * 4125 // 192 + 9000)
    assert not model.problems, model.problems
    return [sent.block for sent in model.passes if sent.cancel], model.counters["CANCEL_DROPPED"], model.periods[2].busy


def test_revision_b_no_start_in_the_latest_cycle():
    first = cycles.FIRST_PASS_CYCLES
    assert placed_pass(-1, 0) == ([8, 9, 10, 11], 0, first + cycles.CANCEL_PASS_CYCLES)
    assert placed_pass(-1, 1) == ([8, 9, 11], 1, first)
    assert placed_pass(-2, 1) == ([8, 9, 11], 1, first + 2)


def slot_change_after_a_late_set(offer):
    """Model of blocks 10 to 15 at LAG 2, with slot 1's live set offered from live beat OFFER."""
    live = list(range(192 * (FRAME_BASE + 10) - 40, 192 * (FRAME_BASE + 16)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=0),
                TapSet(slot=0, cancelled=True, absolute_slot=15, offer=0),
                TapSet(slot=1, cancelled=False, absolute_slot=16, offer=offer)]
    first = 40 + 192 + 80
    replays = [StreamWindow(block=FRAME_BASE + block, offer=first) for block in range(8, 13)]
    llrs = [StreamWindow(block=FRAME_BASE + block, offer=first) for block in range(8, 13)]
    model = BlockModel(live, tap_sets, replays, llrs, lag=2, control=3)
    return model.run(len(live) * 4125 // 192 + 9000)


def test_tap_transforms_take_the_store_when_the_engine_is_free():
    # Slot 1's set is written during the cancellation pass of block 13's
    # period, before that period's live transforms start
    model = slot_change_after_a_late_set(900)
    period = next(period for period in model.periods if period.block == 13)
    written = model.places[model.place_log[-1][1]].written
    assert period.start + cycles.FIRST_PASS_CYCLES < written < period.start + cycles.FIRST_PASS_CYCLES \
        + cycles.CANCEL_PASS_CYCLES, (written - period.start)
    assert not model.problems, model.problems

    # window 14's last chip does not wait for the live transforms
    last_chip = 40 + 5 * 192 + 31
    following = next(period for period in model.periods if period.block == 14)
    assert following.start - 1 - model.offered[last_chip] < 130
    assert period.busy == cycles.FIRST_PASS_CYCLES + cycles.CANCEL_PASS_CYCLES + 522
    assert [sent.block for sent in model.passes if not sent.cancel] == list(range(10, 15))
    assert [sent.tap_set for sent in model.passes if not sent.cancel][-1] == 2


def test_new_set_of_the_held_slot_keeps_the_passes():
    # A new set of slot 0 is offered 100 chips before window 4's last chip;
    # HL keeps the first set's spectra, and no pass is dropped
    live = list(range(192 * (FRAME_BASE + 2) - 40, 192 * (FRAME_BASE + 7)))
    tap_sets = [TapSet(slot=0, cancelled=False, absolute_slot=15, offer=0),
                TapSet(slot=0, cancelled=False, absolute_slot=15, offer=40 + 3 * 192 - 100 + 31)]
    model = BlockModel(live, tap_sets, [], [], lag=2, control=1).run(len(live) * 4125 // 192 + 9000)
    assert not model.problems, model.problems
    assert [sent.block for sent in model.passes] == [2, 3, 4, 5]
    assert [sent.tap_set for sent in model.passes] == [0, 0, 0, 0]
    assert model.counters["LIVE_DROPPED"] == 0
