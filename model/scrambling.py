# Downlink scrambling code

from functools import lru_cache

import numpy as np

SEQUENCE_LENGTH = (1 << 18) - 1
Q_OFFSET = 131072
FRAME_CHIPS = 38400


def _run(state, taps, length):
    """Run an 18-stage Fibonacci sequence from its first 18 values."""
    sequence = bytearray(length + 18)
    sequence[:18] = state
    for i in range(length):
        value = 0
        for tap in taps:
            value ^= sequence[i + tap]
        sequence[i + 18] = value
    return np.frombuffer(bytes(sequence[:length]), dtype=np.uint8)


@lru_cache(maxsize=None)
def x_sequence(init=1):
    """x(i) for i from 0, started from the 18-bit state whose bit k is x(k)."""
    state = [(init >> k) & 1 for k in range(18)]
    return _run(state, (0, 7), SEQUENCE_LENGTH + Q_OFFSET)


@lru_cache(maxsize=None)
def y_sequence():
    return _run([1] * 18, (0, 5, 7, 10), SEQUENCE_LENGTH + Q_OFFSET)


def init_for_code(code_number):
    """SCRAMBLING_INIT for code number n: bit k is x(n + k) of the code-0 sequence."""
    x = x_sequence(1)
    return sum(int(x[code_number + k]) << k for k in range(18))


@lru_cache(maxsize=None)
def frame_code(init=1):
    """(zI, zQ) as +1/-1 int arrays for chips 0 to 38,399 of a frame."""
    x = x_sequence(init).astype(np.int64)
    y = y_sequence().astype(np.int64)
    chips = np.arange(FRAME_CHIPS)
    z_i = x[chips] ^ y[chips]
    z_q = x[chips + Q_OFFSET] ^ y[chips + Q_OFFSET]
    return 1 - 2 * z_i, 1 - 2 * z_q


def chip_code(chips, init=1):
    """Code at chip numbers taken modulo the frame."""
    z_i, z_q = frame_code(init)
    chips = np.asarray(chips) % FRAME_CHIPS
    return z_i[chips], z_q[chips]
