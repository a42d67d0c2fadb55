# Testbench vector tests

import filecmp
import tempfile
from pathlib import Path

import numpy as np

from model import gen_cases
from model.gen_cases import CASES, HEADER

ROOT = Path(__file__).resolve().parents[2]
CASE_DIR = ROOT / "tests" / "cases"
DIGITS = {"case": 8, "chips": 12, "taps": 11, "tap_offer": 8, "replay": 13, "replay_offer": 8, "llr": 17,
          "llr_offer": 8, "passes": 8, "expected": 11, "llr_place": 8}


def read(case, name):
    lines = (CASE_DIR / case / f"{name}.hex").read_text().splitlines()
    assert lines[0] + "\n" == HEADER, (case, name)
    for line in lines[1:]:
        assert len(line) == DIGITS[name], (case, name, line)
    return [int(line, 16) for line in lines[1:]]


def test_vectors_are_current():
    with tempfile.TemporaryDirectory() as directory:
        signals = {}
        for case in CASES:
            writer = gen_cases.CaseWriter(case, signals)
            writer.run_model()
            writer.write(Path(directory) / case.name)
            fresh_names = sorted(path.name for path in (Path(directory) / case.name).iterdir())
            committed_names = sorted(path.name for path in (CASE_DIR / case.name).glob("*.hex"))
            assert fresh_names == committed_names, (case.name, fresh_names, committed_names)
            for name in fresh_names:
                fresh = Path(directory) / case.name / name
                committed = CASE_DIR / case.name / name
                assert filecmp.cmp(fresh, committed, shallow=False), f"{committed} differs from the model"


def test_vector_format():
    total = {"a": 0, "b": 0}
    for case in CASES:
        words = read(case.name, "case")
        assert len(words) == 22
        counts = {name: len(read(case.name, name)) for name in DIGITS if name not in ("case", "llr_place")}
        assert [words[3], words[4], words[5], words[6], words[7], words[8], words[9], words[10]] == [
            counts["chips"], counts["taps"], counts["tap_offer"], counts["replay"], counts["replay_offer"],
            counts["llr"], counts["llr_offer"], counts["passes"]]
        assert counts["expected"] == 192 * counts["passes"] and words[20:] == [1100, 1400]
        total[case.revision] += words[3]
        if case.llr_place:
            assert len(read(case.name, "llr_place")) == counts["llr_offer"]

        # tlast on the last beat of every window and pass
        replay = read(case.name, "replay")
        assert [index for index, word in enumerate(replay) if word >> 48 & 1] == \
            list(range(255, len(replay), 256))
        llr = read(case.name, "llr")
        assert [index for index, word in enumerate(llr) if word >> 64 & 1] == list(range(239, len(llr), 240))
        expected = read(case.name, "expected")
        passes = read(case.name, "passes")
        for number, entry in enumerate(passes):
            beats = expected[192 * number:192 * (number + 1)]
            assert {word >> 32 & 0x1FF for word in beats} == {entry & 0x1FF}
            assert [word >> 41 & 1 for word in beats] == [0] * 191 + [1]
        taps = read(case.name, "taps")
        assert sum(word >> 38 & 1 for word in taps) == words[5]
    assert total["a"] < 75 * 192, total["a"] / 192
    assert total["b"] < 25 * 192, total["b"] / 192
    size = sum(path.stat().st_size for path in CASE_DIR.rglob("*.hex"))
    assert size < 10_000_000, size


def test_expected_chips_follow_the_sent_chips():
    writer = gen_cases.CaseWriter(CASES[0], {})
    writer.run_model()
    expected = read("workload", "expected")
    for number, sent in enumerate(writer.model.passes):
        beats = np.array(expected[192 * number:192 * (number + 1)])
        real = (beats & 0xFFFF).astype(np.int64)
        imag = (beats >> 16 & 0xFFFF).astype(np.int64)
        values = np.where(real > 32767, real - 65536, real) + 1j * np.where(imag > 32767, imag - 65536, imag)
        chips = 32 * writer.signal.transmitted_chips(192 * sent.absolute_block, 192)
        error = np.mean(np.abs(values - chips) ** 2) / np.mean(np.abs(chips) ** 2)
        assert 10 * np.log10(error) < -6, (sent.block, sent.cancel, 10 * np.log10(error))
