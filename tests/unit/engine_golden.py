#!/usr/bin/env python3
"""Engine unit test images and reference results."""

import argparse
import math
import random
import sys
from pathlib import Path

CHIP_SHIFTS = (2, 2, 1, 1)
TAP_SHIFTS = (1, 1, 0, 0)
INVERSE_SHIFTS = (1, 1, 0, 0)

# Region bases and offsets in the banks
REGIONS = {
    "R0": (0, 0), "R1": (64, 1), "HL0": (128, 2), "HL1": (192, 3),
    "HC0": (256, 2), "HC1": (320, 3), "G": (384, 0), "Y": (448, 0),
}


def round_half_away(value):
    return int(math.floor(abs(value) + 0.5)) * (1 if value >= 0 else -1)


TWIDDLE = [(round_half_away(16384 * math.cos(2 * math.pi * e / 256)),
            round_half_away(-16384 * math.sin(2 * math.pi * e / 256))) for e in range(256)]


def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat16(value):
    return max(-32768, min(32767, value))


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack(word):
    return complex(signed(word, 16), signed(word >> 16, 16))


def pack(real, imag):
    return (real & 0xFFFF) | ((imag & 0xFFFF) << 16)


def digitsum(p):
    return sum((p >> (2 * d)) & 3 for d in range(4))


def digitrev(p):
    return sum(((p >> (2 * d)) & 3) << (2 * (3 - d)) for d in range(4))


def twiddle(x, exponent, conjugate=False):
    w_real, w_imag = TWIDDLE[exponent % 256]
    if conjugate:
        w_imag = -w_imag
    return rnd(x[0] * w_real - x[1] * w_imag, 14), rnd(x[0] * w_imag + x[1] * w_real, 14)


def forward(points, shifts):
    x = [list(p) for p in points]
    for stage in range(4):
        length = 256 >> (2 * stage)
        quarter = length // 4
        for butterfly in range(64):
            group, index = divmod(butterfly, quarter)
            idx = [group * length + index + m * quarter for m in range(4)]
            v = [x[i] for i in idx]
            a = (v[0][0] + v[2][0], v[0][1] + v[2][1])
            c = (v[1][0] + v[3][0], v[1][1] + v[3][1])
            d0 = (v[0][0] - v[2][0], v[0][1] - v[2][1])
            d1 = (v[1][0] - v[3][0], v[1][1] - v[3][1])
            y = [(a[0] + c[0], a[1] + c[1]), (d0[0] + d1[1], d0[1] - d1[0]),
                 (a[0] - c[0], a[1] - c[1]), (d0[0] - d1[1], d0[1] + d1[0])]
            for m in range(4):
                z = (sat16(rnd(y[m][0], shifts[stage])), sat16(rnd(y[m][1], shifts[stage])))
                out = twiddle(z, m * index * 4 ** stage)
                x[idx[m]] = [sat16(out[0]), sat16(out[1])]
    return x


def inverse(points):
    x = [list(p) for p in points]
    for stage in range(4):
        length = 4 << (2 * stage)
        quarter = length // 4
        for butterfly in range(64):
            group, index = divmod(butterfly, quarter)
            idx = [group * length + index + m * quarter for m in range(4)]
            t = []
            for m in range(4):
                out = twiddle(x[idx[m]], m * index * (256 // length), conjugate=True)
                t.append((sat16(out[0]), sat16(out[1])))
            a = (t[0][0] + t[2][0], t[0][1] + t[2][1])
            c = (t[1][0] + t[3][0], t[1][1] + t[3][1])
            d0 = (t[0][0] - t[2][0], t[0][1] - t[2][1])
            d1 = (t[1][0] - t[3][0], t[1][1] - t[3][1])
            y = [(a[0] + c[0], a[1] + c[1]), (d0[0] - d1[1], d0[1] + d1[0]),
                 (a[0] - c[0], a[1] - c[1]), (d0[0] + d1[1], d0[1] - d1[0])]
            for m in range(4):
                x[idx[m]] = [sat16(rnd(y[m][0], INVERSE_SHIFTS[stage])), sat16(rnd(y[m][1], INVERSE_SHIFTS[stage]))]
    return x


def rotate(v, r):
    real, imag = v
    for _ in range(r // 2):
        real, imag = -imag, real
    if r % 2:
        real, imag = rnd(23170 * (real - imag), 15), rnd(23170 * (real + imag), 15)
    return real, imag


def bin_unit(r0, r1, h0, h1, g, noise, cancel):
    out = []
    for p in range(256):
        e_a = []
        for r, h in ((r0[p], h0[p]), (r1[p], h1[p])):
            if cancel:
                hg = (rnd(h[0] * g[p][0] - h[1] * g[p][1], 12), rnd(h[0] * g[p][1] + h[1] * g[p][0], 12))
                e_a.append((sat16(r[0] - hg[0]), sat16(r[1] - hg[1])))
            else:
                e_a.append(tuple(r))
        num_real = h0[p][0] * e_a[0][0] + h0[p][1] * e_a[0][1] + h1[p][0] * e_a[1][0] + h1[p][1] * e_a[1][1]
        num_imag = h0[p][0] * e_a[0][1] - h0[p][1] * e_a[0][0] + h1[p][0] * e_a[1][1] - h1[p][1] * e_a[1][0]
        power = rnd(h0[p][0] ** 2 + h0[p][1] ** 2 + h1[p][0] ** 2 + h1[p][1] ** 2, 12) + noise
        den = max(power, 1)
        e = den.bit_length() - 1
        index = ((den >> (e - 7)) if e >= 7 else (den << (7 - e))) & 127
        t = ((1 << 22) + (128 + index) // 2) // (128 + index)
        v = [rnd(num_real * t, 15 + e), rnd(num_imag * t, 15 + e)]
        if cancel:
            v = [v[0] + g[p][0], v[1] + g[p][1]]
        v = [max(-(1 << 19), min((1 << 19) - 1, part)) for part in v]
        k = digitrev(p)
        real, imag = rotate(v, k % 8)
        out.append([sat16(real), sat16(imag)])
    return out


def chip_point(word):
    return [signed(word, 10) << 5, signed(word >> 10, 10) << 5]


def read_hex(path, count):
    words = []
    for line in Path(path).read_text().split():
        if line.startswith("//"):
            continue
        words.append(int(line, 16) if "x" not in line.lower() else None)
    if len(words) != count:
        raise SystemExit(f"FAIL {path}: {len(words)} words, expected {count}")
    return words


def write_hex(path, words):
    Path(path).write_text("".join(f"{w & 0xFFFFFFFF:08x}\n" for w in words))


class Test:
    """Inputs of one run and the jobs the testbench issues."""

    def __init__(self, seed):
        rng = random.Random(seed)
        self.block = rng.randrange(200)
        self.noise = [rng.randrange(1, 20000) for _ in range(3)]
        self.chips = [[rng.getrandbits(20) for _ in range(512)] for _ in range(2)]
        self.taps = []
        for _ in range(512):
            scale = rng.choice((1024, 4096, 16384))
            self.taps.append(pack(rng.randrange(-scale, scale), rng.randrange(-scale, scale)))
        self.soft = [pack(rng.randrange(-4096, 4096), rng.randrange(-4096, 4096)) for _ in range(256)]
        self.banks = [[rng.getrandbits(32) for _ in range(512)] for _ in range(4)]

    def tap_spectra(self, place):
        spectra = []
        for antenna in range(2):
            points = [[0, 0] for _ in range(256)]
            for t in range(64):
                value = unpack(self.taps[128 * place + 64 * antenna + t])
                points[t] = [int(value.real), int(value.imag)]
            spectra.append(forward(points, TAP_SHIFTS))
        return spectra

    def window(self, antenna, replay):
        if replay:
            return [chip_point(self.chips[antenna][256 + n]) for n in range(256)]
        base = (192 * self.block - 32) % 256
        return [chip_point(self.chips[antenna][(base + n) % 256]) for n in range(256)]

    def expected(self):
        """Reorder buffer and H regions after the testbench's job sequence."""
        live = self.tap_spectra(0)
        cancelled = self.tap_spectra(2)
        reorder = [None] * 512

        # first pass
        r = [forward(self.window(a, False), CHIP_SHIFTS) for a in range(2)]
        y = bin_unit(r[0], r[1], live[0], live[1], None, self.noise[0], False)
        out = inverse(y)
        for n in range(192):
            reorder[n] = pack(*out[n])

        # cancellation pass
        r = [forward(self.window(a, True), CHIP_SHIFTS) for a in range(2)]
        g = forward([list(map(int, (unpack(w).real, unpack(w).imag))) for w in self.soft], CHIP_SHIFTS)
        y = bin_unit(r[0], r[1], cancelled[0], cancelled[1], g, self.noise[1], True)
        out = inverse(y)
        for n in range(192):
            reorder[256 + n] = pack(*out[n])

        # channel spectra before the first pass and after the last tap job
        before = {"HL0": live[0], "HL1": live[1], "HC0": cancelled[0], "HC1": cancelled[1]}
        after = dict(before)
        after["HL0"], after["HL1"] = self.tap_spectra(1)
        return reorder, {"first": before, "out": after}


def make(args):
    test = Test(args.seed)
    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    for antenna in range(2):
        write_hex(work / f"chip{antenna}.hex", test.chips[antenna])
    write_hex(work / "taps.hex", test.taps)
    write_hex(work / "soft.hex", test.soft)
    for bank in range(4):
        write_hex(work / f"bank{bank}.hex", test.banks[bank])
    write_hex(work / "job.hex", [test.block] + test.noise)
    print(f"images written to {work} (seed {args.seed}, block {test.block})")


def check(args):
    test = Test(args.seed)
    work = Path(args.work)
    reorder, regions = test.expected()
    got_reorder = read_hex(work / "reorder_out.hex", 512)
    misses = 0
    for name, first in (("first pass", 0), ("cancellation pass", 256)):
        bad = [n for n in range(192) if got_reorder[first + n] != reorder[first + n]]
        print(f"{name}: {192 - len(bad)} of 192 outputs match")
        for n in bad[:4]:
            got = got_reorder[first + n]
            print(f"  output {n}: got {'x' if got is None else f'{got:08x}'}, expected {reorder[first + n]:08x}")
        misses += len(bad)
    for dump, expected in regions.items():
        got_banks = [read_hex(work / f"bank{bank}_{dump}.hex", 512) for bank in range(4)]
        for name, values in expected.items():
            base, offset = REGIONS[name]
            bad = []
            for p in range(256):
                got = got_banks[(digitsum(p) + offset) % 4][base + (p >> 2)]
                if got != pack(*values[p]):
                    bad.append(p)
            print(f"region {name} ({dump} dump): {256 - len(bad)} of 256 positions match")
            misses += len(bad)
    return misses


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=("make", "check"))
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--work", required=True)
    args = parser.parse_args()
    if args.command == "make":
        make(args)
        return 0
    misses = check(args)
    print(f"data {'PASS' if misses == 0 else 'FAIL'}: {misses} mismatches")
    return 1 if misses else 0


if __name__ == "__main__":
    sys.exit(main())
