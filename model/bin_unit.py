# MMSE bin unit

import numpy as np

from .arith import DIGIT_REVERSE, round_shift, round_shift_var, sat16

RECIPROCAL = np.array([((1 << 22) + (128 + index) // 2) // (128 + index) for index in range(128)],
                      dtype=np.int64)
ROTATE_SCALE = 23170
V_LIMIT = 1 << 19


def leading_one(den):
    """Bit position of the leading one of every element of a positive int64 array."""
    return np.frexp(den.astype(np.float64))[1].astype(np.int64) - 1


def reciprocal(den):
    """T and e of the spec for every den."""
    exponent = leading_one(den)
    index = ((den << 7) >> exponent) & 127
    return RECIPROCAL[index], exponent


def rotate(v_real, v_imag, r):
    """Multiply by exp(+j*pi*r/4) with the spec's exact and rounded steps."""
    r = np.asarray(r)
    even = r & 6
    out_real = np.select([even == 0, even == 2, even == 4, even == 6], [v_real, -v_imag, -v_real, v_imag])
    out_imag = np.select([even == 0, even == 2, even == 4, even == 6], [v_imag, v_real, -v_imag, -v_real])
    odd = (r & 1) == 1
    half_real = round_shift(ROTATE_SCALE * (out_real - out_imag), 15)
    half_imag = round_shift(ROTATE_SCALE * (out_real + out_imag), 15)
    return np.where(odd, half_real, out_real), np.where(odd, half_imag, out_imag)


def sweep(received, channel, noise, regenerated=None):
    """Bin sweep over the 256 positions.

    received and channel are pairs (antenna 0, antenna 1) of (real, imag)
    position-ordered arrays, regenerated is (real, imag) for a cancellation pass.
    """
    e_parts = []
    for antenna in range(2):
        r_real, r_imag = received[antenna]
        if regenerated is None:
            e_parts.append((r_real, r_imag))
            continue
        h_real, h_imag = channel[antenna]
        g_real, g_imag = regenerated
        filtered_real = round_shift(h_real * g_real - h_imag * g_imag, 12)
        filtered_imag = round_shift(h_real * g_imag + h_imag * g_real, 12)
        e_parts.append((sat16(r_real - filtered_real), sat16(r_imag - filtered_imag)))

    # matched filter and power
    num_real = np.zeros(256, dtype=np.int64)
    num_imag = np.zeros(256, dtype=np.int64)
    power = np.zeros(256, dtype=np.int64)
    for antenna in range(2):
        h_real, h_imag = channel[antenna]
        e_real, e_imag = e_parts[antenna]
        num_real += h_real * e_real + h_imag * e_imag
        num_imag += h_real * e_imag - h_imag * e_real
        power += h_real * h_real + h_imag * h_imag
    den = np.maximum(round_shift(power, 12) + int(noise), 1)

    # reciprocal and scaling
    table, exponent = reciprocal(den)
    v_real = round_shift_var(num_real * table, 15 + exponent)
    v_imag = round_shift_var(num_imag * table, 15 + exponent)
    if regenerated is not None:
        v_real = v_real + regenerated[0]
        v_imag = v_imag + regenerated[1]
    v_real = np.clip(v_real, -V_LIMIT, V_LIMIT - 1)
    v_imag = np.clip(v_imag, -V_LIMIT, V_LIMIT - 1)

    # rotate by 32 points
    out_real, out_imag = rotate(v_real, v_imag, DIGIT_REVERSE % 8)
    return sat16(out_real), sat16(out_imag)
