# Transform and bank map tests

import numpy as np

from model import arith, regions, transform


def bin_order(real, imag):
    out = np.empty(256, dtype=complex)
    out[arith.DIGIT_REVERSE] = real + 1j * imag
    return out


def test_twiddle_table():
    assert arith.TWIDDLE_REAL[0] == 16384 and arith.TWIDDLE_IMAG[0] == 0
    assert arith.TWIDDLE_REAL[64] == 0 and arith.TWIDDLE_IMAG[64] == -16384
    assert arith.TWIDDLE_REAL[32] == 11585 and arith.TWIDDLE_IMAG[32] == -11585
    assert arith.TWIDDLE_REAL[1] == 16379 and arith.TWIDDLE_IMAG[1] == -402
    values = np.array([0, 1, -1, 32767, -32768])
    real, imag = transform.twiddle(values, -values, np.zeros(5, dtype=np.int64))
    assert np.array_equal(real, values) and np.array_equal(imag, -values)


def test_digit_reverse():
    assert arith.digit_reverse(1) == 64 and arith.digit_reverse(0b00011011) == 0b11100100
    assert all(arith.digit_reverse(arith.digit_reverse(p)) == p for p in range(256))


def test_forward_against_numpy():
    rng = np.random.default_rng(1)
    for amplitude in (16, 200, 511):
        x = rng.integers(-amplitude, amplitude + 1, 256) << 5
        y = rng.integers(-amplitude, amplitude + 1, 256) << 5
        got = bin_order(*transform.forward_chips(x, y))
        error = np.abs(got - np.fft.fft(x + 1j * y) / 64)
        assert error.max() < 4, error.max()


def test_tap_transform_against_numpy():
    rng = np.random.default_rng(2)
    taps = rng.integers(-4000, 4000, 64) + 1j * rng.integers(-4000, 4000, 64)
    got = bin_order(*transform.forward_taps(taps.real.astype(np.int64), taps.imag.astype(np.int64)))
    error = np.abs(got - np.fft.fft(np.r_[taps, np.zeros(192)]) / 4)
    assert np.sqrt(np.mean(error ** 2)) < 5 and error.max() < 25, (np.sqrt(np.mean(error ** 2)), error.max())
    single = bin_order(*transform.forward_taps(np.r_[16384, np.zeros(63, dtype=np.int64)], np.zeros(64, np.int64)))
    assert np.all(single == 4096)


def test_inverse_against_numpy():
    rng = np.random.default_rng(3)
    spectrum = rng.integers(-1500, 1500, 256) + 1j * rng.integers(-1500, 1500, 256)
    positions = spectrum[arith.DIGIT_REVERSE]
    real, imag = transform.inverse(positions.real.astype(np.int64), positions.imag.astype(np.int64))
    error = np.abs(real + 1j * imag - np.fft.ifft(spectrum) * 64)
    assert np.sqrt(np.mean(error ** 2)) < 5 and error.max() < 25, (np.sqrt(np.mean(error ** 2)), error.max())


def test_saturation():
    ones = np.full(256, 16352, dtype=np.int64)
    real, imag = transform.forward_chips(ones, ones)
    assert real.max() <= 32767 and real[0] == 32767


def test_butterflies_cover_every_point():
    for stage in range(4):
        for group_length in (256 >> (2 * stage), 4 << (2 * stage)):
            points, _ = transform.stage_points(group_length)
            assert sorted(points.reshape(-1)) == list(range(256))


def test_bank_map():
    for region in regions.REGIONS:
        places = {regions.location(region, point) for point in range(256)}
        assert len(places) == 256
    for stage in range(4):
        for group_length in (256 >> (2 * stage), 4 << (2 * stage)):
            points, _ = transform.stage_points(group_length)
            for column in points.T:
                assert len({regions.location("R0", int(point))[0] for point in column}) == 4


def test_bin_unit_ports():
    for point in range(256):
        for channel in (("HL0", "HL1"), ("HC0", "HC1")):
            banks = {regions.location(region, point)[0] for region in ("R0", "R1") + channel}
            assert len(banks) == 4
        if point >= 16:
            assert regions.location("G", point)[0] != regions.location("Y", point - 16)[0]
