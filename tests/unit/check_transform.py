# 256-point transforms from the golden butterfly against numpy

import sys

import numpy as np

from arith_golden import digitrev, transform

FORWARD_SHIFTS = [2, 2, 1, 1]
INVERSE_SHIFTS = [1, 1, 0, 0]
TRIALS = 20
RMS_LIMIT = 8.0
PEAK_LIMIT = 32.0


def to_complex(points):
    return np.array([complex(real, imag) for real, imag in points])


def errors(fixed, reference):
    difference = np.abs(fixed - reference)
    return float(np.sqrt(np.mean(difference ** 2))), float(np.max(difference))


def off(name, trial, rms, peak):
    # A wrong index or twiddle formula gives errors of the size of the signal.
    # Rounding alone stays near a few LSB.
    if rms > RMS_LIMIT or peak > PEAK_LIMIT:
        print(f"trial {trial}: {name} error rms {rms:.2f} LSB, peak {peak:.2f} LSB")
        return 1
    return 0


def main():
    rng = np.random.default_rng(7)
    failures = 0
    worst_forward = 0.0
    worst_inverse = 0.0
    for trial in range(TRIALS):
        chips = rng.integers(-512, 512, size=(256, 2)) << 5
        points = [(int(real), int(imag)) for real, imag in chips]

        # forward result holds bin digitrev(p) at position p
        spectrum = transform(points, inverse=False, shifts=FORWARD_SHIFTS)
        reference = np.fft.fft(to_complex(points)) / 2 ** sum(FORWARD_SHIFTS)
        ordered = np.array([reference[digitrev(p)] for p in range(256)])
        rms, peak = errors(to_complex(spectrum), ordered)
        worst_forward = max(worst_forward, peak)
        failures += off("forward", trial, rms, peak)

        # inverse takes digit-reversed bins and gives natural order
        bins = rng.integers(-1000, 1000, size=(256, 2))
        stored = [(int(real), int(imag)) for real, imag in bins]
        natural = np.zeros(256, dtype=complex)
        for position in range(256):
            natural[digitrev(position)] = complex(*stored[position])
        chips_out = transform(stored, inverse=True, shifts=INVERSE_SHIFTS)
        reference = np.fft.ifft(natural) * 256 / 2 ** sum(INVERSE_SHIFTS)
        rms, peak = errors(to_complex(chips_out), reference)
        worst_inverse = max(worst_inverse, peak)
        failures += off("inverse", trial, rms, peak)

    print(f"transform check: {TRIALS} trials, peak forward error {worst_forward:.2f} LSB, "
          f"peak inverse error {worst_inverse:.2f} LSB")
    if failures:
        print(f"FAIL: {failures} transforms off numpy")
        return 1
    print("PASS: forward DIF and inverse DIT match numpy")
    return 0


if __name__ == "__main__":
    sys.exit(main())
