# 256-point radix-4 transforms

import numpy as np

from .arith import TWIDDLE_IMAG, TWIDDLE_REAL, round_shift, sat16

CHIP_SHIFTS = (2, 2, 1, 1)
TAP_SHIFTS = (1, 1, 0, 0)
INVERSE_SHIFTS = (1, 1, 0, 0)

BUTTERFLY = np.arange(64)


def stage_points(group_length, butterfly=BUTTERFLY):
    """Point indices x0..x3 (rows) of every butterfly of a stage (columns)."""
    quarter = group_length // 4
    group = butterfly // quarter
    index = butterfly % quarter
    base = group * group_length + index
    return np.stack([base + m * quarter for m in range(4)]), index


def twiddle(real, imag, exponent, conjugate=False):
    w_real = TWIDDLE_REAL[exponent]
    w_imag = TWIDDLE_IMAG[exponent]
    if conjugate:
        w_imag = -w_imag
    return round_shift(real * w_real - imag * w_imag, 14), round_shift(real * w_imag + imag * w_real, 14)


def forward(real, imag, shifts):
    """DIF forward transform: natural order in, digit-reversed order out."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(4):
        points, index = stage_points(256 >> (2 * stage))
        x_real = real[points]
        x_imag = imag[points]

        # radix-4 butterfly
        a_real, a_imag = x_real[0] + x_real[2], x_imag[0] + x_imag[2]
        c_real, c_imag = x_real[1] + x_real[3], x_imag[1] + x_imag[3]
        d0_real, d0_imag = x_real[0] - x_real[2], x_imag[0] - x_imag[2]
        d1_real, d1_imag = x_real[1] - x_real[3], x_imag[1] - x_imag[3]
        y_real = np.stack([a_real + c_real, d0_real + d1_imag, a_real - c_real, d0_real - d1_imag])
        y_imag = np.stack([a_imag + c_imag, d0_imag - d1_real, a_imag - c_imag, d0_imag + d1_real])

        # scale, then twiddle
        z_real = sat16(round_shift(y_real, shifts[stage]))
        z_imag = sat16(round_shift(y_imag, shifts[stage]))
        for m in range(4):
            exponent = (m * index * 4 ** stage) % 256
            out_real, out_imag = twiddle(z_real[m], z_imag[m], exponent)
            real[points[m]] = sat16(out_real)
            imag[points[m]] = sat16(out_imag)
    return real, imag


def inverse(real, imag, shifts=INVERSE_SHIFTS):
    """DIT inverse transform: digit-reversed order in, natural order out."""
    real = np.array(real, dtype=np.int64)
    imag = np.array(imag, dtype=np.int64)
    for stage in range(4):
        group_length = 4 << (2 * stage)
        points, index = stage_points(group_length)
        t_real = np.empty((4, 64), dtype=np.int64)
        t_imag = np.empty((4, 64), dtype=np.int64)

        # conjugate twiddle first
        for m in range(4):
            exponent = (m * index * (256 // group_length)) % 256
            out_real, out_imag = twiddle(real[points[m]], imag[points[m]], exponent, conjugate=True)
            t_real[m] = sat16(out_real)
            t_imag[m] = sat16(out_imag)

        # radix-4 butterfly with +j
        a_real, a_imag = t_real[0] + t_real[2], t_imag[0] + t_imag[2]
        c_real, c_imag = t_real[1] + t_real[3], t_imag[1] + t_imag[3]
        d0_real, d0_imag = t_real[0] - t_real[2], t_imag[0] - t_imag[2]
        d1_real, d1_imag = t_real[1] - t_real[3], t_imag[1] - t_imag[3]
        y_real = np.stack([a_real + c_real, d0_real - d1_imag, a_real - c_real, d0_real + d1_imag])
        y_imag = np.stack([a_imag + c_imag, d0_imag + d1_real, a_imag - c_imag, d0_imag - d1_real])
        for m in range(4):
            real[points[m]] = sat16(round_shift(y_real[m], shifts[stage]))
            imag[points[m]] = sat16(round_shift(y_imag[m], shifts[stage]))
    return real, imag


def forward_chips(real, imag):
    """Forward transform of 256 received or regenerated chips in transform input units."""
    return forward(real, imag, CHIP_SHIFTS)


def forward_taps(tap_real, tap_imag):
    """Forward transform of 64 taps placed at points 0 to 63."""
    real = np.zeros(256, dtype=np.int64)
    imag = np.zeros(256, dtype=np.int64)
    real[:64] = tap_real
    imag[:64] = tap_imag
    return forward(real, imag, TAP_SHIFTS)
