# Width-2 schedule tests

import filecmp
import tempfile
from pathlib import Path

from model import cycles
from model.gen_cases import WIDTH2_CASES, CaseWriter, HEADER

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases"
NAMES = ("case", "chips", "taps", "tap_offer", "replay", "replay_offer", "llr", "llr_offer", "passes", "expected")
WRITERS = {}


def writer(name):
    if name not in WRITERS:
        case = next(case for case in WIDTH2_CASES if case.name == name)
        WRITERS[name] = CaseWriter(case, {})
        WRITERS[name].run_model()
    return WRITERS[name]


def cancelled(name):
    return [sent.block for sent in writer(name).model.passes if sent.cancel]


def case_words(directory):
    lines = (directory / "case.hex").read_text().splitlines()
    return lines[0] + "\n", [int(line, 16) for line in lines[1:]]


def test_width2_timing():
    timing = cycles.timing(2)
    assert (timing["first"], timing["cancel"], timing["taps"]) == (1832, 2355, 1035)
    assert timing["before_suspend"] == 1832 and timing["resume"] == 650
    assert cycles.latest_reference_at(0, 2) == 2277
    assert cycles.latest_reference_at(timing["taps"], 2) < timing["first"]
    assert cycles.latest_reference_at(0, 4) == cycles.latest_reference(0)


def test_width2_cases_have_clear_margins():
    for case in WIDTH2_CASES:
        assert not writer(case.name).model.problems, (case.name, writer(case.name).model.problems)


def test_width2_workload():
    model = writer("width2_workload").model
    assert cancelled("width2_workload") == [10, 12, 14]
    assert [period.block for period in model.periods if period.cancel_alive] == [10, 12, 14, 16]
    counters = writer("width2_workload").counters
    assert (counters["BLOCKS_DONE"], counters["CANCEL_DONE"], counters["CANCEL_DROPPED"]) == (8, 3, 1)
    assert writer("width2_workload").engine_max == 2 * 1832

    # every pass resumes as the next period's first pass ends, and goes out 700 cycles later
    starts = {period.block: period.start for period in model.periods}
    for block, resume in model.resumes:
        assert resume == starts[block + 2 + 1] + 1832
    emits = {sent.block: sent.emit for sent in model.passes if sent.cancel}
    assert all(emits[block] == resume + 700 for block, resume in model.resumes)


def test_width2_late_and_missing_windows():
    counters = writer("width2_late").counters
    assert cancelled("width2_late") == [30, 36]
    assert (counters["CANCEL_DROPPED"], counters["WINDOW_DISCARDED"], counters["TAP_ERRORS"]) == (3, 1, 1)


def test_width2_reset_in_suspension():
    model = writer("width2_reset").model
    suspended = [block for block, resume in model.resumes
                 if model.reset_cycle < resume < model.reset_cycle + cycles.BLOCK_PERIOD]
    assert suspended == [120]
    assert cancelled("width2_reset") == [126]
    assert writer("width2_reset").counters["CANCEL_DONE"] == 1


def test_width2_vectors_are_current():
    with tempfile.TemporaryDirectory() as directory:
        for case in WIDTH2_CASES:
            writer(case.name).write(Path(directory) / case.name)
            for name in NAMES:
                committed = CASE_DIR / case.name / f"{name}.hex"
                assert committed.exists(), f"{committed} missing, run python3 -m model.gen_cases"
                assert filecmp.cmp(Path(directory) / case.name / f"{name}.hex", committed, shallow=False), \
                    f"{committed} differs from the model"
            header, words = case_words(CASE_DIR / case.name)
            assert header == HEADER and words[20:] == [1870, 700]


def test_width2_bad_case_is_caught():
    header, words = case_words(CASE_DIR / "width2_bad_latency")
    _, good = case_words(CASE_DIR / "width2_workload")
    assert header != HEADER and words[:21] == good[:21] and words[21] == good[21] + 1
