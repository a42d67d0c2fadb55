# Soft mapper

import math

import numpy as np

from .arith import round_half_away, round_shift, sat16

QPSK = 0
QAM16 = 1
QAM64 = 2
UNUSED = 3

TANH = np.array([round_half_away(1024 * math.tanh(a / 32)) for a in range(128)], dtype=np.int64)

SYMBOL_BASE = 16


def mapped(llr):
    """t(L) for signed 8-bit LLRs."""
    llr = np.asarray(llr, dtype=np.int64)
    return np.sign(llr) * TANH[np.minimum(np.abs(llr), 127)]


def dimension(modulation, sign, second, third):
    """Soft amplitude v of one dimension from mapped LLRs."""
    qpsk = round_shift(sign * 724, 10)
    qam16 = round_shift(sign * (2048 - second) * 324, 20)
    qam64 = round_shift(sign * (4096 + round_shift(second * (third - 2048), 10)) * 158, 20)
    return np.select([modulation == QPSK, modulation == QAM16, modulation == QAM64], [qpsk, qam16, qam64], 0)


def symbols(llrs, modulation, gain):
    """Soft symbols (real, imag) from beats of six LLRs, LLR j in column j."""
    t = mapped(llrs)
    modulation = np.asarray(modulation, dtype=np.int64)
    gain = np.asarray(gain, dtype=np.int64)
    v_real = dimension(modulation, t[:, 0], t[:, 2], t[:, 4])
    v_imag = dimension(modulation, t[:, 1], t[:, 3], t[:, 5])
    real = sat16(round_shift(v_real * gain, 5))
    imag = sat16(round_shift(v_imag * gain, 5))
    unused = modulation == UNUSED
    return np.where(unused, 0, real), np.where(unused, 0, imag)


def store_address(period, code):
    return SYMBOL_BASE + 15 * period + code - 1
