# FFT bank regions

from .arith import digit_sum

REGIONS = {
    "R0": (0, 0),
    "R1": (64, 1),
    "HL0": (128, 2),
    "HL1": (192, 3),
    "HC0": (256, 2),
    "HC1": (320, 3),
    "G": (384, 0),
    "Y": (448, 0),
}


def location(region, point):
    """(bank, address) of a point of a region."""
    base, offset = REGIONS[region]
    return (digit_sum(point) + offset) % 4, base + (point >> 2)
