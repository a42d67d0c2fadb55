# Chip regenerator

import numpy as np

from .arith import round_shift, sat16
from .scrambling import chip_code
from .soft import store_address


def ovsf(code, chip):
    """SF16 OVSF chip value for code 0 to 15 and chip 0 to 15."""
    parity = 0
    for bit in range(4):
        parity ^= ((code >> bit) & 1) & ((chip >> (3 - bit)) & 1)
    return 1 - 2 * parity


OVSF = np.array([[ovsf(code, chip) for chip in range(16)] for code in range(16)], dtype=np.int64)


class SoftStore:
    """256-word store that checks chips never overwrite unread symbols."""

    def __init__(self):
        self.real = np.zeros(256, dtype=np.int64)
        self.imag = np.zeros(256, dtype=np.int64)
        self.unread = np.zeros(256, dtype=bool)

    def write_symbol(self, address, real, imag):
        self.real[address] = real
        self.imag[address] = imag
        self.unread[address] = True

    def read_symbol(self, address):
        if not self.unread[address]:
            raise AssertionError(f"soft store address {address} read without a symbol")
        self.unread[address] = False
        return self.real[address], self.imag[address]

    def write_chip(self, address, real, imag):
        if self.unread[address]:
            raise AssertionError(f"chip write to address {address} overwrites an unread symbol")
        self.real[address] = real
        self.imag[address] = imag


def fill_store(symbol_real, symbol_imag):
    """Write a window's 240 soft symbols, in beat order, to a new store."""
    store = SoftStore()
    for beat in range(240):
        period, code = divmod(beat, 15)
        store.write_symbol(store_address(period, code + 1), symbol_real[beat], symbol_imag[beat])
    return store


def regenerate(store, block, init=1):
    """Regenerate the window's 256 chips in place and return them (real, imag)."""
    first_chip = 192 * block - 32
    for period in range(16):
        u_real = np.zeros(16, dtype=np.int64)
        u_imag = np.zeros(16, dtype=np.int64)
        for code in range(1, 16):
            real, imag = store.read_symbol(store_address(period, code))
            u_real += OVSF[code] * real
            u_imag += OVSF[code] * imag

        # scramble and write back over read symbols
        z_i, z_q = chip_code(first_chip + 16 * period + np.arange(16), init)
        chip_real = sat16(round_shift(u_real * z_i - u_imag * z_q, 1))
        chip_imag = sat16(round_shift(u_real * z_q + u_imag * z_i, 1))
        for i in range(16):
            store.write_chip(16 * period + i, chip_real[i], chip_imag[i])
    return store.real.copy(), store.imag.copy()
