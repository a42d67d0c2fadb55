# Golden arithmetic for the butterfly and the bin unit

import math


def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat16(value):
    return max(-32768, min(32767, value))


def clip20(value):
    return max(-(1 << 19), min((1 << 19) - 1, value))


def round_half_away(value):
    magnitude = math.floor(abs(value) + 0.5)
    return magnitude if value >= 0 else -magnitude


TWIDDLE = [
    (round_half_away(16384 * math.cos(2 * math.pi * e / 256)),
     round_half_away(-16384 * math.sin(2 * math.pi * e / 256)))
    for e in range(256)
]


def reciprocal(index):
    divisor = 128 + index
    return ((1 << 22) + divisor // 2) // divisor


def digitrev(position):
    digits = [(position >> (2 * d)) & 3 for d in range(4)]
    return (digits[0] << 6) | (digits[1] << 4) | (digits[2] << 2) | digits[3]


def twiddle(point, exponent, conjugate=False):
    real, imag = point
    w_real, w_imag = TWIDDLE[exponent % 256]
    if conjugate:
        w_imag = -w_imag
    return (round_shift(real * w_real - imag * w_imag, 14),
            round_shift(real * w_imag + imag * w_real, 14))


def sat_point(point):
    return (sat16(point[0]), sat16(point[1]))


def radix4(x, inverse):
    a = (x[0][0] + x[2][0], x[0][1] + x[2][1])
    c = (x[1][0] + x[3][0], x[1][1] + x[3][1])
    d0 = (x[0][0] - x[2][0], x[0][1] - x[2][1])
    d1 = (x[1][0] - x[3][0], x[1][1] - x[3][1])
    y0 = (a[0] + c[0], a[1] + c[1])
    y2 = (a[0] - c[0], a[1] - c[1])
    minus_j = (d0[0] + d1[1], d0[1] - d1[0])
    plus_j = (d0[0] - d1[1], d0[1] + d1[0])
    if inverse:
        return [y0, plus_j, y2, minus_j]
    return [y0, minus_j, y2, plus_j]


def butterfly_dif(points, shift, exponents):
    y = radix4(points, inverse=False)
    z = [sat_point((round_shift(p[0], shift), round_shift(p[1], shift))) for p in y]
    return [sat_point(twiddle(z[m], exponents[m])) for m in range(4)]


def butterfly_dit(points, shift, exponents):
    t = [sat_point(twiddle(points[m], exponents[m], conjugate=True)) for m in range(4)]
    y = radix4(t, inverse=True)
    return [sat_point((round_shift(p[0], shift), round_shift(p[1], shift))) for p in y]


def butterfly(points, inverse, shift, step):
    exponents = [(m * step) % 256 for m in range(4)]
    if inverse:
        return butterfly_dit(points, shift, exponents)
    return butterfly_dif(points, shift, exponents)


def transform(points, inverse, shifts):
    data = list(points)
    for stage in range(4):
        if inverse:
            length = 4 << (2 * stage)
        else:
            length = 256 >> (2 * stage)
        quarter = length // 4
        for index in range(64):
            group, offset = divmod(index, quarter)
            where = [group * length + offset + m * quarter for m in range(4)]
            if inverse:
                step = (offset * (256 // length)) % 256
            else:
                step = (offset * 4 ** stage) % 256
            out = butterfly([data[k] for k in where], inverse, shifts[stage], step)
            for k, value in zip(where, out):
                data[k] = value
    return data


def complex_mul(a, b):
    return (a[0] * b[0] - a[1] * b[1], a[0] * b[1] + a[1] * b[0])


def conj(a):
    return (a[0], -a[1])


def rotate(value, turn):
    real, imag = value
    for _ in range(turn // 2):
        real, imag = -imag, real
    if turn % 2:
        real, imag = (round_shift(23170 * (real - imag), 15),
                      round_shift(23170 * (real + imag), 15))
    return real, imag


def bin_unit(cancel, noise, position, received, channel, regenerated):
    equalized = []
    for antenna in range(2):
        if cancel:
            product = complex_mul(channel[antenna], regenerated)
            equalized.append((sat16(received[antenna][0] - round_shift(product[0], 12)),
                              sat16(received[antenna][1] - round_shift(product[1], 12))))
        else:
            equalized.append(received[antenna])
    terms = [complex_mul(conj(channel[a]), equalized[a]) for a in range(2)]
    numerator = (terms[0][0] + terms[1][0], terms[0][1] + terms[1][1])
    energy = sum(h[0] * h[0] + h[1] * h[1] for h in channel)
    power = round_shift(energy, 12) + noise
    denominator = max(power, 1)
    exponent = denominator.bit_length() - 1
    index = ((denominator << 7) >> exponent) & 127
    scale = reciprocal(index)
    value = [round_shift(part * scale, 15 + exponent) for part in numerator]
    if cancel:
        value = [value[0] + regenerated[0], value[1] + regenerated[1]]
    value = (clip20(value[0]), clip20(value[1]))
    turn = digitrev(position) % 8
    return sat_point(rotate(value, turn))


def pack(point):
    return ((point[1] & 0xFFFF) << 16) | (point[0] & 0xFFFF)


def unpack(word):
    real = word & 0xFFFF
    imag = (word >> 16) & 0xFFFF
    return (real - 65536 if real & 0x8000 else real,
            imag - 65536 if imag & 0x8000 else imag)
