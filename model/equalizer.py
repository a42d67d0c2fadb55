# Equalizer passes

import numpy as np

from . import bin_unit, regenerator, soft, transform

KEPT = slice(0, 192)


def channel_spectra(taps):
    """Channel spectra of both antennas from a tap set's 2 x 64 complex taps."""
    return [transform.forward_taps(taps[antenna].real.astype(np.int64), taps[antenna].imag.astype(np.int64))
            for antenna in range(2)]


def received_spectra(window):
    """Spectra of a 2 x 256 window of 10-bit chips."""
    return [transform.forward_chips(window[antenna].real.astype(np.int64) << 5,
                                    window[antenna].imag.astype(np.int64) << 5)
            for antenna in range(2)]


def regenerated_chips(llrs, modulation, gain, block, init):
    """Regenerated chips of a window from its 240 LLR beats."""
    symbol_real, symbol_imag = soft.symbols(llrs, modulation, gain)
    store = regenerator.fill_store(symbol_real, symbol_imag)
    return regenerator.regenerate(store, block, init)


def first_pass(window, spectra, noise):
    """Equalized chips (real, imag) of outputs 0 to 191."""
    out_real, out_imag = bin_unit.sweep(received_spectra(window), spectra, noise)
    real, imag = transform.inverse(out_real, out_imag)
    return real[KEPT], imag[KEPT]


def cancel_pass(window, spectra, noise, chips):
    regenerated = transform.forward_chips(*chips)
    out_real, out_imag = bin_unit.sweep(received_spectra(window), spectra, noise, regenerated)
    real, imag = transform.inverse(out_real, out_imag)
    return real[KEPT], imag[KEPT]


def float_pass(window, taps, noise, regenerated=None):
    """Floating-point frequency-domain MMSE on the same window, in output units.

    window is 2 x 256 complex chips, taps 2 x 64 complex taps with 1.0 = 16384,
    regenerated the window's chips in transform input units or None.
    """
    received = [np.fft.fft(32 * window[antenna]) / 64 for antenna in range(2)]
    channel = [np.fft.fft(np.r_[taps[antenna], np.zeros(192)]) / 4 for antenna in range(2)]
    regenerated_spectrum = None if regenerated is None else np.fft.fft(regenerated) / 64
    errors = []
    for antenna in range(2):
        if regenerated_spectrum is None:
            errors.append(received[antenna])
        else:
            errors.append(received[antenna] - channel[antenna] * regenerated_spectrum / 4096)
    num = np.conj(channel[0]) * errors[0] + np.conj(channel[1]) * errors[1]
    den = (np.abs(channel[0]) ** 2 + np.abs(channel[1]) ** 2) / 4096 + noise
    values = num / den
    if regenerated_spectrum is not None:
        values = values + regenerated_spectrum
    bins = np.arange(256)
    values = values * np.exp(2j * np.pi * 32 * bins / 256)
    return (np.fft.ifft(values) * 64)[KEPT]
