# Equalizer quality and cycle constant tests

import numpy as np

from model import cycles, equalizer, framing, scrambling
from model.stimulus import Signal


def error_db(values, reference):
    return 10 * np.log10(np.mean(np.abs(values - reference) ** 2) / np.mean(np.abs(reference) ** 2))


def test_round_trip_quality():
    signal = Signal(8, 192 * 300, 192 * 306, init=scrambling.init_for_code(64), snr_db=25.0,
                    snr_spread_db=0.0, perfect_llrs=True)
    for block in (301, 303):
        taps, noise = signal.slot_taps(192 * block // framing.SLOT_CHIPS)
        spectra = equalizer.channel_spectra(taps)
        window = signal.window(block)
        sent = 32 * signal.transmitted_chips(192 * block, 192)
        real, imag = equalizer.first_pass(window, spectra, noise)
        first = real + 1j * imag
        assert error_db(first, equalizer.float_pass(window, taps, noise)) < -40
        assert error_db(first, sent) < -12
        llrs, modulation, gain = signal.llr_window(block)
        chips = equalizer.regenerated_chips(llrs, modulation, gain, block % 200, signal.init)
        real, imag = equalizer.cancel_pass(window, spectra, noise, chips)
        cancelled = real + 1j * imag
        floating = equalizer.float_pass(window, taps, noise, signal.regenerated_ideal(block))
        assert error_db(cancelled, floating) < -40
        assert error_db(cancelled, sent) < -12


def test_guard_zeros_only_touch_the_edge():
    signal = Signal(9, 192 * 300, 192 * 304, snr_db=30.0, snr_spread_db=0.0)
    taps, noise = signal.slot_taps(192 * 301 // framing.SLOT_CHIPS)
    spectra = equalizer.channel_spectra(taps)
    window = signal.window(301)
    zeroed = window.copy()
    zeroed[:, :32] = 0
    full = np.array(equalizer.first_pass(window, spectra, noise))
    edge = np.array(equalizer.first_pass(zeroed, spectra, noise))
    assert not np.array_equal(full, edge)


def test_job_lengths():
    assert cycles.job_lengths(4) == {"first": 1062, "cancel": 1392, "taps": 522}
    assert cycles.job_lengths(2) == {"first": 1832, "cancel": 2355, "taps": 1035}
    assert cycles.WORST_PERIOD_CYCLES == 3498
    assert cycles.job_lengths(2)["first"] + cycles.job_lengths(2)["cancel"] == 4187
    assert [cycles.latest_reference(t) for t in (0, 522, 1044)] == [2717, 2195, 1673]


def test_slots_and_windows():
    assert [block for block in framing.slot_start_blocks() if block < 40] == [0, 14, 27]
    assert framing.slot_of_block(13) == 0 and framing.slot_of_block(199) == 14
    assert framing.window_first_chip(0) == 38368 and framing.window_first_chip(1) == 160
    assert framing.block_distance(3, 198) == 5
