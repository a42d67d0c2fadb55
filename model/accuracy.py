# Equalizer accuracy against floating point and the transmitted chips

import argparse
import math
import sys

import numpy as np

from . import equalizer
from .framing import FRAME_BLOCKS
from .stimulus import Signal, quantize_taps

FIRST_BLOCK = 210
BLOCKS = 24
SNR_DB = 30.0
REGIONS = {"first": slice(0, 32), "middle": slice(32, 160), "last": slice(160, 192)}

# limits in dB, as in the model guide, section Accuracy
LIMITS = {
    "float": -40.0,
    "edge_penalty": 1.0,
    "spread_first": -13.0,
    "spread_last": -4.0,
    "wrap_penalty": 10.0,
}


def single_path(delay, seed):
    rng = np.random.default_rng(seed)
    taps = np.zeros((2, 64), dtype=complex)
    taps[:, delay] = np.exp(2j * math.pi * rng.uniform(size=2))
    return quantize_taps(taps)


def spread_channel(seed, span=64):
    rng = np.random.default_rng(seed)
    taps = np.zeros((2, 64), dtype=complex)
    delays = np.arange(span)
    for antenna in range(2):
        gains = (rng.normal(size=span) + 1j * rng.normal(size=span)) * np.sqrt(np.exp(-delays / 24.0) / 2)
        taps[antenna, :span] = gains / np.sqrt(np.sum(np.abs(gains) ** 2))
    return quantize_taps(taps)


CHANNELS = [
    ("delay 0", lambda: single_path(0, 1)),
    ("delay 32", lambda: single_path(32, 2)),
    ("delay 40", lambda: single_path(40, 3)),
    ("delay 63", lambda: single_path(63, 4)),
    ("spread 32", lambda: spread_channel(5, 32)),
    ("spread 64", lambda: spread_channel(5)),
]


def decibels(error, power):
    return 10 * math.log10(max(error, 1e-30) / power)


def measure(name, taps, blocks=BLOCKS, seed=7):
    """Error figures in dB by pass, reference and region for one channel."""
    signal = Signal(seed, 192 * FIRST_BLOCK - 512, 192 * (FIRST_BLOCK + blocks + 2), snr_db=SNR_DB,
                    snr_spread_db=0.0, channel=lambda slot: taps, perfect_llrs=True)
    noise = next(iter(signal.noise_term.values()))
    spectra = equalizer.channel_spectra(taps)
    sums = {}
    for block in range(FIRST_BLOCK, FIRST_BLOCK + blocks):
        window = signal.window(block)
        sent = 32 * signal.transmitted_chips(192 * block, 192)
        llrs, modulation, gain = signal.llr_window(block)
        chips = equalizer.regenerated_chips(llrs, modulation, gain, block % FRAME_BLOCKS, signal.init)
        results = {
            "first": (equalizer.first_pass(window, spectra, noise), equalizer.float_pass(window, taps, noise)),
            "cancel": (equalizer.cancel_pass(window, spectra, noise, chips),
                       equalizer.float_pass(window, taps, noise, signal.regenerated_ideal(block))),
        }
        for pass_name, ((real, imag), floating) in results.items():
            fixed = real + 1j * imag
            for region, points in REGIONS.items():
                for reference, values in (("float", floating), ("sent", sent)):
                    key = (pass_name, reference, region)
                    error, power = sums.get(key, (0.0, 0.0))
                    error += float(np.sum(np.abs(fixed[points] - values[points]) ** 2))
                    power += float(np.sum(np.abs(sent[points]) ** 2))
                    sums[key] = (error, power)
    return {key: decibels(*value) for key, value in sums.items()}


def check(name, figures):
    """Limit violations of one channel's figures."""
    failures = []
    for pass_name in ("first", "cancel"):
        def figure(reference, region):
            return figures[(pass_name, reference, region)]

        # fixed point against floating point
        for region in REGIONS:
            if figure("float", region) > LIMITS["float"]:
                failures.append(f"{name} {pass_name}: {region} {figure('float', region):.1f} dB from float")

        # edges against the middle
        first_penalty = figure("sent", "first") - figure("sent", "middle")
        last_penalty = figure("sent", "last") - figure("sent", "middle")
        if name in ("delay 0", "delay 32"):
            for region, penalty in (("first", first_penalty), ("last", last_penalty)):
                if penalty > LIMITS["edge_penalty"]:
                    failures.append(f"{name} {pass_name}: {region} 32 points {penalty:.1f} dB worse than middle")
        if name in ("delay 40", "delay 63") and last_penalty < LIMITS["wrap_penalty"]:
            failures.append(f"{name} {pass_name}: wrap of the last points not seen ({last_penalty:.1f} dB)")
        if name == "spread 64":
            if figure("sent", "first") > LIMITS["spread_first"]:
                failures.append(f"{name} {pass_name}: first 32 points at {figure('sent', 'first'):.1f} dB")
            if figure("sent", "last") > LIMITS["spread_last"]:
                failures.append(f"{name} {pass_name}: last 32 points at {figure('sent', 'last'):.1f} dB")
    return failures


def report(channels=CHANNELS, blocks=BLOCKS):
    print(f"{blocks} windows per channel at {SNR_DB:.0f} dB SNR, error in dB relative to the sent chips")
    print(f"{'channel':10} {'pass':7} {'reference':9} {'first 32':>9} {'middle':>9} {'last 32':>9}")
    failures = []
    for name, make in channels:
        figures = measure(name, make(), blocks)
        for pass_name in ("first", "cancel"):
            for reference in ("float", "sent"):
                row = [figures[(pass_name, reference, region)] for region in REGIONS]
                print(f"{name:10} {pass_name:7} {reference:9} " + " ".join(f"{value:9.1f}" for value in row),
                      flush=True)
        failures += check(name, figures)
    return failures


def main():
    parser = argparse.ArgumentParser(description="Equalizer error by window region.")
    parser.add_argument("--blocks", type=int, default=BLOCKS)
    arguments = parser.parse_args()
    failures = report(blocks=arguments.blocks)
    for failure in failures:
        print(f"FAIL {failure}")
    print("accuracy " + ("FAIL" if failures else "PASS"))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
