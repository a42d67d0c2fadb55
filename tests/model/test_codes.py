# Scrambling, spreading and regenerator tests

import numpy as np

from model import equalizer, regenerator, scrambling, soft
from model.stimulus import Signal

PERIOD = scrambling.SEQUENCE_LENGTH


def test_sequences_are_m_sequences():
    for sequence in (scrambling.x_sequence(1), scrambling.y_sequence()):
        assert np.array_equal(sequence[PERIOD:PERIOD + 64], sequence[:64])
        assert int(np.sum(sequence[:PERIOD])) == 1 << 17
        for divisor in (3, 7, 19, 73, 87211):
            assert not np.array_equal(sequence[PERIOD // divisor:PERIOD // divisor + 64], sequence[:64])


def test_code_zero_start():
    z_i, z_q = scrambling.frame_code(1)
    assert list(z_i[:18]) == [1] + [-1] * 17
    x = scrambling.x_sequence(1)
    assert [i for i in range(40) if x[i]] == [0, 18, 29, 36]
    y = scrambling.y_sequence()
    assert list(y[:30]) == [1] * 18 + [0] * 8 + [1, 1, 1, 0]


def test_q_branch_offset():
    for code in (0, 16, 8176):
        init = scrambling.init_for_code(code)
        x = scrambling.x_sequence(init).astype(np.int64)
        y = scrambling.y_sequence().astype(np.int64)
        z_i, z_q = scrambling.frame_code(init)
        chips = np.arange(0, 38400, 97)
        assert np.array_equal(z_q[chips], 1 - 2 * (x[chips + 131072] ^ y[chips + 131072]))
        assert np.array_equal(z_i[chips], 1 - 2 * (x[chips] ^ y[chips]))


def test_init_register():
    assert scrambling.init_for_code(0) == 1
    base = scrambling.x_sequence(1)
    for code in (1, 16, 4000, 8191 * 16 // 16):
        shifted = scrambling.x_sequence(scrambling.init_for_code(code))
        assert np.array_equal(shifted[:2000], base[code:code + 2000])


def test_gold_cross_correlation():
    y = scrambling.y_sequence()[:PERIOD].astype(np.int64)
    x = scrambling.x_sequence(1)[:PERIOD].astype(np.int64)
    code_a = 1 - 2 * (x ^ y)
    for shift in (16, 4096, 100001):
        code_b = 1 - 2 * (np.roll(x, -shift) ^ y)
        assert int(np.dot(code_a, code_b)) in (-1, -1025, 1023)


def test_frame_restart():
    z_i, z_q = scrambling.chip_code(np.array([0, 38400, 76800, 38399, -1]), 1)
    assert z_i[0] == z_i[1] == z_i[2] and z_i[3] == z_i[4] and z_q[3] == z_q[4]


def test_ovsf():
    assert np.all(regenerator.OVSF[0] == 1)
    assert list(regenerator.OVSF[1]) == [1] * 8 + [-1] * 8
    assert list(regenerator.OVSF[15]) == [1, -1, -1, 1, -1, 1, 1, -1, -1, 1, 1, -1, 1, -1, -1, 1]
    assert np.array_equal(regenerator.OVSF @ regenerator.OVSF.T, 16 * np.eye(16, dtype=np.int64))


def test_soft_store_in_place():
    rng = np.random.default_rng(5)
    store = regenerator.fill_store(rng.integers(-3000, 3000, 240), rng.integers(-3000, 3000, 240))
    regenerator.regenerate(store, 57, scrambling.init_for_code(32))
    assert not store.unread.any()

    # a period written before it is read is caught
    store = regenerator.fill_store(np.ones(240, dtype=np.int64), np.ones(240, dtype=np.int64))
    try:
        store.write_chip(16 * 2 + 15, 0, 0)
    except AssertionError:
        return
    raise AssertionError("overwrite of an unread symbol not detected")


def test_regenerated_chips_match_transmitted():
    signal = Signal(6, 192 * 205, 192 * 212, init=scrambling.init_for_code(48), perfect_llrs=True)
    for block in (206, 210):
        llrs, modulation, gain = signal.llr_window(block)
        real, imag = equalizer.regenerated_chips(llrs, modulation, gain, block % 200, signal.init)
        ideal = signal.regenerated_ideal(block)
        error = np.mean(np.abs(real + 1j * imag - ideal) ** 2) / np.mean(np.abs(ideal) ** 2)
        assert 10 * np.log10(error) < -50, 10 * np.log10(error)


def test_unused_codes_are_silent():
    llrs = np.full((240, 6), 127, dtype=np.int64)
    modulation = np.full(240, soft.UNUSED)
    real, imag = equalizer.regenerated_chips(llrs, modulation, np.full(240, 63), 3, 1)
    assert not real.any() and not imag.any()
