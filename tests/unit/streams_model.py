# Stream unit golden model

import math

FRAME_CHIPS = 38400
BLOCKS = 200
Q_OFFSET = 131072


def round_shift(value, bits):
    if bits == 0:
        return value
    return (value + (1 << (bits - 1))) >> bits


def sat16(value):
    return max(-32768, min(32767, value))


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def pack16(real, imag):
    return ((imag & 0xFFFF) << 16) | (real & 0xFFFF)


# soft mapper

def tanh_table():
    table = []
    for a in range(128):
        exact = 1024 * math.tanh(a / 32)
        table.append(int(math.floor(exact + 0.5)))
    return table


TANH = tanh_table()


def mapped(llr):
    magnitude = TANH[min(abs(llr), 127)]
    return -magnitude if llr < 0 else magnitude


def soft_dimension(sign_llr, second_llr, third_llr, modulation, gain):
    ts = mapped(sign_llr)
    t2 = mapped(second_llr)
    t3 = mapped(third_llr)
    if modulation == 0:
        v = round_shift(ts * 724, 10)
    elif modulation == 1:
        v = round_shift(ts * (2048 - t2) * 324, 20)
    elif modulation == 2:
        v = round_shift(ts * (4096 + round_shift(t2 * (t3 - 2048), 10)) * 158, 20)
    else:
        return 0
    return sat16(round_shift(v * gain, 5))


def soft_symbol(llrs, modulation, gain):
    real = soft_dimension(llrs[0], llrs[2], llrs[4], modulation, gain)
    imag = soft_dimension(llrs[1], llrs[3], llrs[5], modulation, gain)
    return real, imag


# scrambling code

def x_sequence(init, length):
    bits = [(init >> k) & 1 for k in range(18)]
    while len(bits) < length:
        i = len(bits) - 18
        bits.append(bits[i + 7] ^ bits[i])
    return bits


def y_sequence(length):
    bits = [1] * 18
    while len(bits) < length:
        i = len(bits) - 18
        bits.append(bits[i + 10] ^ bits[i + 7] ^ bits[i + 5] ^ bits[i])
    return bits


class ScramblingCode:
    def __init__(self, init):
        length = Q_OFFSET + FRAME_CHIPS
        self.x = x_sequence(init, length)
        self.y = y_sequence(length)

    def chip(self, c):
        """Code bits (I, Q) of frame chip c, 1 standing for -1."""
        return (self.x[c] ^ self.y[c],
                self.x[c + Q_OFFSET] ^ self.y[c + Q_OFFSET])

    def window(self, w):
        return [self.chip((192 * w - 32 + n) % FRAME_CHIPS) for n in range(256)]


# regenerator

def ovsf(code, i):
    exponent = sum(((code >> b) & 1) * ((i >> (3 - b)) & 1) for b in range(4))
    return -1 if exponent & 1 else 1


def regenerate(store, code_bits):
    """store: 256 words as the soft mapper left them; code_bits: 256 (I, Q)."""
    chips = []
    for p in range(16):
        symbols = {}
        for c in range(1, 16):
            word = store[16 + 15 * p + c - 1]
            symbols[c] = (to_signed(word, 16), to_signed(word >> 16, 16))
        for i in range(16):
            u_real = sum(ovsf(c, i) * symbols[c][0] for c in range(1, 16))
            u_imag = sum(ovsf(c, i) * symbols[c][1] for c in range(1, 16))
            bit_i, bit_q = code_bits[16 * p + i]
            z_i = -1 if bit_i else 1
            z_q = -1 if bit_q else 1
            real = sat16(round_shift(u_real * z_i - u_imag * z_q, 1))
            imag = sat16(round_shift(u_real * z_q + u_imag * z_i, 1))
            chips.append(pack16(real, imag))
    return chips


# window arithmetic shared by the replay and LLR streams

def classify(index, expected):
    """Expected, older (discarded) or newer (waits)."""
    if index >= BLOCKS:
        return "older"
    behind = (expected - index) % BLOCKS
    if behind == 0:
        return "expected"
    if behind <= 100:
        return "older"
    return "newer"


# live framing

def live_windows(beats, resets=()):
    """beats: (block index, chip word) in offering order. A core reset comes
    before every beat index in resets. Returns the completed windows as
    (beat index that completes it, w, 256 points) and the framing errors."""
    windows = []
    errors = 0
    seen = False
    framed = False
    previous = None
    for k, (index, word) in enumerate(beats):
        if k in resets:
            seen = False
            framed = False
        if not seen:
            seen = True
            previous = index
            continue
        if index != previous:
            if framed and chips == 192 and index == (previous + 1) % BLOCKS:
                run_block += 1
            else:
                # a short block or a skipped index restarts the framing here
                errors += int(framed)
                framed = True
                run = []
                run_block = 0
            block = index
            chips = 0
        elif framed and chips == 192:
            # a long block is dropped up to the next boundary
            errors += 1
            framed = False
        if framed:
            run.append(word)
            chips += 1
            if run_block >= 1 and chips == 32:
                start = 192 * (run_block - 1) - 32
                points = [run[start + n] if start + n >= 0 else 0 for n in range(256)]
                windows.append((k, (block - 1) % BLOCKS, points))
        previous = index
    return windows, errors


# tap places

class TapPlaces:
    """Places 0 and 1 hold live sets, 2 and 3 cancelled sets."""

    def __init__(self):
        self.valid = [False] * 4
        self.slot = [0] * 4
        self.newest = {False: 0, True: 2}

    def choose(self, cancelled, slot, live_slot, next_slot):
        places = (2, 3) if cancelled else (0, 1)
        for q in places:
            if self.valid[q] and self.slot[q] == slot:
                return q
        for q in places:
            if not self.valid[q]:
                return q
        if cancelled:
            return places[1] if self.newest[True] == places[0] else places[0]
        spare = [q for q in places if self.slot[q] not in (live_slot, next_slot)]
        return spare[0] if spare else None

    def write(self, place, slot, complete):
        self.valid[place] = complete
        if complete:
            self.slot[place] = slot
            self.newest[place >= 2] = place
