#!/usr/bin/env python3
# Scrambling code state masks and jump matrices

import argparse
import sys

WIDTH = 18
X_TAPS = (0, 7)
Y_TAPS = (0, 5, 7, 10)
Q_OFFSET = 131072


def step_matrix(taps):
    rows = [1 << (k + 1) for k in range(WIDTH - 1)]
    rows.append(sum(1 << t for t in taps))
    return rows


def parity(value):
    return bin(value).count("1") & 1


def multiply(a, b):
    rows = []
    for row in a:
        combined = 0
        for j in range(WIDTH):
            if (row >> j) & 1:
                combined ^= b[j]
        rows.append(combined)
    return rows


def power(matrix, exponent):
    result = [1 << k for k in range(WIDTH)]
    base = matrix
    while exponent:
        if exponent & 1:
            result = multiply(base, result)
        base = multiply(base, base)
        exponent >>= 1
    return result


def apply(matrix, state):
    return sum(parity(row & state) << k for k, row in enumerate(matrix))


def sequence(state, taps, length):
    bits = [(state >> k) & 1 for k in range(WIDTH)]
    while len(bits) < length:
        i = len(bits) - WIDTH
        bits.append(sum(bits[i + t] for t in taps) & 1)
    return bits


def derive():
    x_step = step_matrix(X_TAPS)
    y_step = step_matrix(Y_TAPS)
    all_ones = (1 << WIDTH) - 1
    return {
        "Q_MASK_X": power(x_step, Q_OFFSET)[0],
        "Q_MASK_Y": power(y_step, Q_OFFSET)[0],
        "Y_STATE_160": apply(power(y_step, 160), all_ones),
        "X_JUMP_160": power(x_step, 160),
        "X_JUMP_192": power(x_step, 192),
        "Y_JUMP_192": power(y_step, 192),
    }


def check_against_sequences(constants):
    # compare every constant with plain recursion from a few start states
    y_bits = sequence((1 << WIDTH) - 1, Y_TAPS, Q_OFFSET + 400)
    for init in (1, 0x2A5F3, 0x3FFFF, 0x10001):
        x_bits = sequence(init, X_TAPS, Q_OFFSET + 400)
        for i in (0, 1, 17, 160, 352):
            x_state = sum(x_bits[i + k] << k for k in range(WIDTH))
            y_state = sum(y_bits[i + k] << k for k in range(WIDTH))
            if parity(constants["Q_MASK_X"] & x_state) != x_bits[i + Q_OFFSET]:
                return f"Q_MASK_X wrong at chip {i}"
            if parity(constants["Q_MASK_Y"] & y_state) != y_bits[i + Q_OFFSET]:
                return f"Q_MASK_Y wrong at chip {i}"
            x_next = sum(x_bits[i + 192 + k] << k for k in range(WIDTH))
            y_next = sum(y_bits[i + 192 + k] << k for k in range(WIDTH))
            if apply(constants["X_JUMP_192"], x_state) != x_next:
                return f"X_JUMP_192 wrong at chip {i}"
            if apply(constants["Y_JUMP_192"], y_state) != y_next:
                return f"Y_JUMP_192 wrong at chip {i}"
        x_160 = sum(x_bits[160 + k] << k for k in range(WIDTH))
        if apply(constants["X_JUMP_160"], init) != x_160:
            return "X_JUMP_160 wrong"
    if constants["Y_STATE_160"] != sum(y_bits[160 + k] << k for k in range(WIDTH)):
        return "Y_STATE_160 wrong"
    return None


def render(constants):
    lines = []
    for name in ("Q_MASK_X", "Q_MASK_Y", "Y_STATE_160"):
        lines.append(f"  localparam logic [17:0] {name} = 18'h{constants[name]:05x};")
    for name in ("X_JUMP_160", "X_JUMP_192", "Y_JUMP_192"):
        rows = constants[name]
        lines.append(f"  localparam logic [17:0][17:0] {name} = {{")
        for k in range(WIDTH - 1, -1, -1):
            separator = "," if k else ""
            lines.append(f"    18'h{rows[k]:05x}{separator}")
        lines.append("  };")
    return lines


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--check", metavar="SV_FILE",
                        help="fail unless the file holds exactly these constants")
    args = parser.parse_args()

    constants = derive()
    problem = check_against_sequences(constants)
    if problem:
        print(f"FAIL: {problem}")
        return 1
    lines = render(constants)

    if not args.check:
        print("\n".join(lines))
        return 0

    with open(args.check) as handle:
        text = handle.read()
    missing = [line for line in lines if line not in text.splitlines()]
    if missing:
        print(f"FAIL: {args.check} differs from the derived constants, first: {missing[0].strip()}")
        return 1
    print(f"PASS: {args.check} holds the derived scrambler constants")
    return 0


if __name__ == "__main__":
    sys.exit(main())
