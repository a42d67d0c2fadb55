# Fixed-point primitives

import math

import numpy as np

SAT16_MIN = -32768
SAT16_MAX = 32767


def round_shift(x, k):
    """round(x, k) of the spec on Python ints or int64 arrays."""
    if k == 0:
        return x
    return (x + (1 << (k - 1))) >> k


def round_shift_var(x, k):
    """round(x, k) with an array of shifts, every shift at least 1."""
    return (x + np.left_shift(np.int64(1), k - 1)) >> k


def sat16(x):
    return np.clip(x, SAT16_MIN, SAT16_MAX)


def round_half_away(x):
    return int(math.copysign(math.floor(abs(x) + 0.5), x))


def digit_reverse(p):
    return ((p & 3) << 6) | (((p >> 2) & 3) << 4) | (((p >> 4) & 3) << 2) | ((p >> 6) & 3)


def digit_sum(p):
    return (p & 3) + ((p >> 2) & 3) + ((p >> 4) & 3) + ((p >> 6) & 3)


DIGIT_REVERSE = np.array([digit_reverse(p) for p in range(256)], dtype=np.int64)

# twiddle table
TWIDDLE_REAL = np.array([round_half_away(16384 * math.cos(2 * math.pi * e / 256)) for e in range(256)],
                        dtype=np.int64)
TWIDDLE_IMAG = np.array([round_half_away(-16384 * math.sin(2 * math.pi * e / 256)) for e in range(256)],
                        dtype=np.int64)
