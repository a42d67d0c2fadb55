# Bin unit and soft mapper tests

import numpy as np

from model import bin_unit, soft


def test_reciprocal_table():
    assert bin_unit.RECIPROCAL[0] == 32768 and bin_unit.RECIPROCAL[127] == 16448
    exact = 2.0 ** 22 / (128 + np.arange(128))
    assert np.all(np.abs(bin_unit.RECIPROCAL - exact) <= 0.5)


def test_reciprocal_index():
    table, exponent = bin_unit.reciprocal(np.array([1, 2, 3, 255, 4096, 4096 + 2048, (1 << 20) + 1]))
    assert list(exponent) == [0, 1, 1, 7, 12, 12, 20]
    assert list(table) == [bin_unit.RECIPROCAL[index] for index in (0, 0, 64, 127, 0, 64, 0)]


def test_rotation():
    real, imag = bin_unit.rotate(np.full(8, 1000), np.zeros(8, dtype=np.int64), np.arange(8))
    assert list(real) == [1000, 707, 0, -707, -1000, -707, 0, 707]
    assert list(imag) == [0, 707, 1000, 707, 0, -707, -1000, -707]
    real, imag = bin_unit.rotate(np.array([3]), np.array([-5]), np.array([1]))
    assert (real[0], imag[0]) == (6, -1)
    real, imag = bin_unit.rotate(np.array([100000]), np.array([0]), np.array([1]))
    assert (real[0], imag[0]) == (70709, 70709)
    real, imag = bin_unit.rotate(np.array([0]), np.array([300001]), np.array([7]))
    assert (real[0], imag[0]) == (212128, 212128)


def test_sweep_against_floating_point():
    rng = np.random.default_rng(4)
    received = [(rng.integers(-8000, 8000, 256), rng.integers(-8000, 8000, 256)) for _ in range(2)]
    channel = [(rng.integers(-6000, 6000, 256), rng.integers(-6000, 6000, 256)) for _ in range(2)]
    regenerated = (rng.integers(-3000, 3000, 256), rng.integers(-3000, 3000, 256))
    noise = 300
    for cancel in (False, True):
        real, imag = bin_unit.sweep(received, channel, noise, regenerated if cancel else None)
        r = [a + 1j * b for a, b in received]
        h = [a + 1j * b for a, b in channel]
        g = regenerated[0] + 1j * regenerated[1]
        e = [r[a] - h[a] * g / 4096 if cancel else r[a] for a in range(2)]
        value = (np.conj(h[0]) * e[0] + np.conj(h[1]) * e[1]) / ((abs(h[0]) ** 2 + abs(h[1]) ** 2) / 4096 + noise)

        # the 7-bit reciprocal index leaves up to 1/128 relative error before G is added
        tolerance = 2 + np.abs(value) / 120
        if cancel:
            value = value + g
        k = np.array([int(f"{p:08b}"[6:8] + f"{p:08b}"[4:6] + f"{p:08b}"[2:4] + f"{p:08b}"[0:2], 2)
                      for p in range(256)])
        value = value * np.exp(1j * np.pi * (k % 8) / 4)
        value = np.clip(value.real, -32768, 32767) + 1j * np.clip(value.imag, -32768, 32767)
        error = np.abs(real + 1j * imag - value)
        assert np.all(error <= tolerance), (error - tolerance).max()


def test_tanh_table():
    assert soft.TANH[0] == 0 and soft.TANH[16] == 473 and soft.TANH[32] == 780
    assert soft.TANH[64] == 987 and soft.TANH[127] == 1023
    assert np.all(np.diff(soft.TANH) >= 0)
    assert list(soft.mapped([-128, -127, 0, 127])) == [-1023, -1023, 0, 1023]


def test_mapper_points():
    def one(modulation, llrs, gain=32):
        real, imag = soft.symbols(np.array([llrs]), np.array([modulation]), np.array([gain]))
        return int(real[0]), int(imag[0])

    strong = 127
    assert one(soft.QPSK, [strong, -strong, 5, 5, 5, 5]) == (723, -723)
    assert one(soft.QAM16, [strong, strong, strong, -strong, 0, 0]) == (324, 971)
    levels = {(strong, strong): 474, (strong, -strong): 158, (-strong, strong): 789, (-strong, -strong): 1104}
    for (second, third), level in levels.items():
        assert one(soft.QAM64, [strong, -strong, second, second, third, third]) == (level, -level)
    assert one(soft.UNUSED, [strong] * 6, 63) == (0, 0)
    assert one(soft.QPSK, [0, 0, 0, 0, 0, 0]) == (0, 0)
    assert one(soft.QPSK, [strong, strong, 0, 0, 0, 0], 63) == ((723 * 63 + 16) >> 5,) * 2
    assert one(soft.QPSK, [strong, strong, 0, 0, 0, 0], 0) == (0, 0)


def test_store_addresses():
    addresses = [soft.store_address(beat // 15, beat % 15 + 1) for beat in range(240)]
    assert addresses == list(range(16, 256))
