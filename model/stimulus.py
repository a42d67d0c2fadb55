# Transmitted and received signals

import math

import numpy as np

from . import scrambling
from .framing import BLOCK_CHIPS, GUARD_POINTS, SLOT_CHIPS, TTI_BLOCKS
from .regenerator import OVSF
from .soft import QAM16, QAM64, QPSK

SYMBOL_CHIPS = 16
TTI_SYMBOLS = TTI_BLOCKS * BLOCK_CHIPS // SYMBOL_CHIPS
TAPS = 64
CHIP_LIMIT = 511

# amplitude levels of the 64QAM amplitude bits (second, third)
QAM64_LEVEL = np.array([3, 1, 5, 7])


def constellation(modulation, bits):
    """Ideal unit-energy symbols from six bits per symbol (I from bits 0, 2, 4)."""
    sign_real = 1 - 2 * bits[..., 0]
    sign_imag = 1 - 2 * bits[..., 1]
    qpsk = (sign_real + 1j * sign_imag) / math.sqrt(2)
    qam16 = (sign_real * (1 + 2 * bits[..., 2]) + 1j * sign_imag * (1 + 2 * bits[..., 3])) / math.sqrt(10)
    level_real = QAM64_LEVEL[2 * bits[..., 2] + bits[..., 4]]
    level_imag = QAM64_LEVEL[2 * bits[..., 3] + bits[..., 5]]
    qam64 = (sign_real * level_real + 1j * sign_imag * level_imag) / math.sqrt(42)
    return np.select([modulation == QPSK, modulation == QAM16, modulation == QAM64], [qpsk, qam16, qam64], 0)


def quantize_taps(taps):
    taps = np.asarray(taps) * 16384
    real = np.clip(np.round(taps.real), -32768, 32767)
    imag = np.clip(np.round(taps.imag), -32768, 32767)
    return (real + 1j * imag).astype(complex)


class FadingChannel:
    """Two antennas' multipath taps whose path gains change from slot to slot.

    Path delays are fixed, and each slot's gains keep a correlation of 0.95
    with the previous slot's, so neighbouring slots differ by about -10 dB.
    """

    def __init__(self, rng, paths=(2, 6), spread=64, correlation=0.95):
        self.rng = rng
        self.correlation = correlation
        self.delays = []
        self.powers = []
        for _ in range(2):
            count = rng.integers(paths[0], paths[1] + 1)
            delays = np.unique(np.r_[0, rng.integers(0, spread, count - 1)])
            self.delays.append(delays)
            self.powers.append(np.exp(-delays / 16.0))
        self.gains = [self.draw(antenna) for antenna in range(2)]

    def draw(self, antenna):
        size = self.delays[antenna].size
        return (self.rng.normal(size=size) + 1j * self.rng.normal(size=size)) * np.sqrt(self.powers[antenna] / 2)

    def next_slot(self):
        taps = np.zeros((2, TAPS), dtype=complex)
        for antenna in range(2):
            fresh = self.draw(antenna)
            self.gains[antenna] = self.correlation * self.gains[antenna] + \
                math.sqrt(1 - self.correlation ** 2) * fresh
            gains = self.gains[antenna] / np.sqrt(np.sum(np.abs(self.gains[antenna]) ** 2))
            taps[antenna, self.delays[antenna]] = gains
        return quantize_taps(taps)


class Signal:
    """A transmitted code mix and its received chips over a range of absolute chips.

    Absolute chip C is chip C mod 38,400 of frame C // 38,400, so absolute
    block B is block B mod 200 of its frame.
    """

    def __init__(self, seed, first_chip, last_chip, init=1, snr_db=18.0, snr_spread_db=3.0,
                 gain_range=(16, 36), reliability=6.0, channel=None, code_plan=None, perfect_llrs=False):
        self.seed = seed
        self.rng = np.random.default_rng(seed)
        self.init = init
        self.reliability = reliability
        self.perfect_llrs = perfect_llrs
        self.first_symbol = (first_chip - TAPS) // SYMBOL_CHIPS - 1
        self.last_symbol = last_chip // SYMBOL_CHIPS + 1
        symbol_count = self.last_symbol - self.first_symbol
        self.first_chip = self.first_symbol * SYMBOL_CHIPS
        chip_count = symbol_count * SYMBOL_CHIPS

        # code plan and bits
        symbols = np.arange(self.first_symbol, self.last_symbol)
        if code_plan is None:
            code_plan = self.tti_code_plan(gain_range)
        self.modulation, self.gain = code_plan(symbols)
        self.bits = self.rng.integers(0, 2, size=(symbol_count, 15, 6))
        self.ideal = constellation(self.modulation, self.bits)

        # spreading and scrambling
        chips = self.first_chip + np.arange(chip_count)
        spread = np.einsum("sc,sc,ci->si", self.ideal, self.gain, OVSF[1:16]).reshape(-1)
        z_i, z_q = scrambling.chip_code(chips, init)
        self.transmitted = spread * (z_i + 1j * z_q) / 2
        self.signal_power = float(np.mean(np.abs(self.transmitted) ** 2))

        # channels and noise per slot
        first_slot = self.first_chip // SLOT_CHIPS
        last_slot = (self.first_chip + chip_count - 1) // SLOT_CHIPS
        self.taps = {}
        self.noise_term = {}
        self.received = np.zeros((2, chip_count), dtype=complex)
        fading = FadingChannel(self.rng) if channel is None else None
        for slot in range(first_slot, last_slot + 1):
            taps = channel(slot) if channel is not None else fading.next_slot()
            snr = snr_db + self.rng.uniform(-snr_spread_db, snr_spread_db)
            noise_power = self.signal_power / 10 ** (snr / 10)
            self.taps[slot] = taps
            self.noise_term[slot] = int(min(65535, round(4096 * noise_power / self.signal_power)))
            start = max(slot * SLOT_CHIPS, self.first_chip) - self.first_chip
            stop = min((slot + 1) * SLOT_CHIPS, self.first_chip + chip_count) - self.first_chip
            for antenna in range(2):
                history = max(start - (TAPS - 1), 0)
                filtered = np.convolve(self.transmitted[history:stop], taps[antenna] / 16384)
                self.received[antenna, start:stop] = filtered[start - history:stop - history]
                noise = self.rng.normal(size=(2, stop - start)) * math.sqrt(noise_power / 2)
                self.received[antenna, start:stop] += noise[0] + 1j * noise[1]
        self.chips = (np.clip(np.round(self.received.real), -CHIP_LIMIT - 1, CHIP_LIMIT)
                      + 1j * np.clip(np.round(self.received.imag), -CHIP_LIMIT - 1, CHIP_LIMIT))

    def tti_code_plan(self, gain_range):
        """Random modulation and gain per code, fixed within each TTI."""
        def plan(symbols):
            ttis = symbols // TTI_SYMBOLS
            modulation = np.zeros((symbols.size, 15), dtype=np.int64)
            gain = np.zeros((symbols.size, 15), dtype=np.int64)
            for tti in np.unique(ttis):
                rng = np.random.default_rng([int(self.rng.integers(1 << 30)), int(tti)])
                rows = ttis == tti
                modulation[rows] = rng.integers(0, 3, 15)
                gain[rows] = rng.integers(gain_range[0], gain_range[1] + 1, 15)
            return modulation, gain
        return plan

    # views by absolute chip and block
    def chip_slice(self, first, count):
        start = first - self.first_chip
        if start < 0 or start + count > self.chips.shape[1]:
            raise ValueError("chip range outside the generated signal")
        return slice(start, start + count)

    def received_chips(self, first, count):
        return self.chips[:, self.chip_slice(first, count)]

    def transmitted_chips(self, first, count):
        return self.transmitted[self.chip_slice(first, count)]

    def window(self, block):
        return self.received_chips(BLOCK_CHIPS * block - GUARD_POINTS, 256)

    def slot_taps(self, slot):
        return self.taps[slot], self.noise_term[slot]

    def llr_window(self, block):
        """240 LLR beats of an absolute block: (llrs[240, 6], modulation[240], gain[240])."""
        first = (BLOCK_CHIPS * block - GUARD_POINTS) // SYMBOL_CHIPS - self.first_symbol
        rows = slice(first, first + 16)
        bits = self.bits[rows].reshape(240, 6)
        modulation = self.modulation[rows].reshape(240)
        gain = self.gain[rows].reshape(240)
        rng = np.random.default_rng([self.seed, block])
        if self.perfect_llrs:
            llrs = np.where(bits == 0, 127, -128)
        else:
            mean = self.reliability * (1 - 2 * bits)
            values = mean + math.sqrt(2 * self.reliability) * rng.normal(size=bits.shape)
            llrs = np.clip(np.round(16 * values), -128, 127).astype(np.int64)

        # fields the modulation leaves unused carry arbitrary values
        used = np.zeros((240, 6), dtype=bool)
        for modulation_kind, count in ((QPSK, 2), (QAM16, 4), (QAM64, 6)):
            used[modulation == modulation_kind, :count] = True
        llrs = np.where(used, llrs, rng.integers(-128, 128, size=llrs.shape))
        return llrs.astype(np.int64), modulation, gain

    def regenerated_ideal(self, block):
        """Ideal regenerated chips of a window in transform input units."""
        return 32 * self.transmitted_chips(BLOCK_CHIPS * block - GUARD_POINTS, 256)

