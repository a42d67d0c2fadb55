# Tap set case tests

import filecmp
import tempfile
from pathlib import Path

from model import cycles
from model.gen_cases import FRAME_BASE, TAP_CASES, CaseWriter

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases"
WRITERS = {}


def writer(name):
    if name not in WRITERS:
        case = next(case for case in TAP_CASES if case.name == name)
        WRITERS[name] = CaseWriter(case, {})
        WRITERS[name].run_model()
    return WRITERS[name]


def passes(name, cancel):
    return [sent.block for sent in writer(name).model.passes if sent.cancel == cancel]


def test_tap_cases_have_clear_margins():
    for case in TAP_CASES:
        assert not writer(case.name).model.problems, (case.name, writer(case.name).model.problems)


def test_tap_vectors_are_current():
    with tempfile.TemporaryDirectory() as directory:
        for case in TAP_CASES:
            writer(case.name).write(Path(directory) / case.name)
            fresh_names = sorted(path.name for path in (Path(directory) / case.name).iterdir())
            committed_names = sorted(path.name for path in (CASE_DIR / case.name).glob("*.hex"))
            assert fresh_names == committed_names, (case.name, fresh_names, committed_names)
            for name in fresh_names:
                committed = CASE_DIR / case.name / name
                assert filecmp.cmp(Path(directory) / case.name / name, committed, shallow=False), \
                    f"{committed} differs from the model"


def test_resent_live_sets_keep_every_first_pass():
    # ten sets of the held slot, each ending just after a window's last chip
    resent = writer("taps_resent")
    assert len(resent.plan.tap_sets) == 13
    assert passes("taps_resent", False) == list(range(14, 26))
    assert resent.counters["LIVE_DROPPED"] == 0
    assert [sent.tap_set for sent in resent.model.passes] == [0] * 12


def test_late_sets_are_taken_by_the_period_transforms():
    # slot 1's live set ends during the cancellation pass of block 13's period
    late = writer("taps_live_late")
    period = next(period for period in late.model.periods if period.block == 13)
    assert period.busy == cycles.FIRST_PASS_CYCLES + cycles.CANCEL_PASS_CYCLES + cycles.TAP_JOB_CYCLES
    following = next(period for period in late.model.periods if period.block == 14)
    last_chip = late.plan.beat(FRAME_BASE + 15, 31)
    assert following.start - 1 - late.model.offered[last_chip] < 130
    assert passes("taps_live_late", False) == list(range(10, 15))
    assert passes("taps_live_late", True) == list(range(169, 174))

    # slot 12's cancelled set never comes, and slot 13's comes after S
    cancelled = writer("taps_cancelled_late")
    assert passes("taps_cancelled_late", True) == [174, 175, 176, 177]
    assert cancelled.counters["CANCEL_DROPPED"] == 4
    period = next(period for period in cancelled.model.periods if period.block == 19)
    assert period.busy == cycles.FIRST_PASS_CYCLES + cycles.TAP_JOB_CYCLES
