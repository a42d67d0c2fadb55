# Vectors for the butterfly and bin unit testbenches

import argparse
import os
import random
import sys

from arith_golden import bin_unit, butterfly, pack

BUTTERFLY_VECTORS = 6000
BIN_SWEEPS = 20
BIN_SCATTERED = 1500
EXTREMES = [-32768, -32767, -1, 0, 1, 32767]


def sample(rng, kind):
    if kind == "full":
        return rng.randint(-32768, 32767)
    if kind == "small":
        return rng.randint(-256, 255)
    if kind == "extreme":
        return rng.choice(EXTREMES)
    if kind == "chip":
        return rng.randint(-512, 511) << 5
    return rng.randint(-4096, 4095)


def point(rng, kind=None):
    kind = kind or rng.choice(["full", "full", "small", "extreme", "chip", "medium"])
    return (sample(rng, kind), sample(rng, kind))


def write(path, words):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word & 0xFFFFFFFF:08x}\n")


def butterfly_vectors(rng):
    words = [BUTTERFLY_VECTORS]
    inverse = 0
    left_in_run = 0
    for index in range(BUTTERFLY_VECTORS):
        gap = 0
        if left_in_run == 0:
            # change direction only once the pipeline has drained
            inverse = rng.randint(0, 1) if index else 0
            left_in_run = rng.randint(1, 200)
            gap = rng.randint(7, 12) if index else 0
        elif rng.random() < 0.05:
            gap = rng.randint(1, 40)
        left_in_run -= 1

        shift = rng.randint(0, 2)
        step = 0 if rng.random() < 0.05 else rng.randint(0, 255)
        if rng.random() < 0.1:
            kind = rng.choice(["full", "extreme"])
            points = [point(rng, kind) for _ in range(4)]
        else:
            points = [point(rng) for _ in range(4)]
        expected = butterfly(points, inverse, shift, step)

        words.append((gap << 24) | (inverse << 18) | (shift << 16) | step)
        words += [pack(p) for p in points]
        words += [pack(p) for p in expected]
    return words


def channel(rng, kind):
    if kind == "zero":
        return (0, 0)
    if kind == "tiny":
        return (rng.randint(-40, 40), rng.randint(-40, 40))
    if kind == "small":
        return (rng.randint(-1024, 1023), rng.randint(-1024, 1023))
    if kind == "unit":
        return (rng.randint(-16384, 16384), rng.randint(-16384, 16384))
    return point(rng, rng.choice(["full", "extreme"]))


def noise_term(rng):
    return rng.choice([0, 0, 1, 65535, rng.randint(0, 65535), rng.randint(0, 4096), rng.randint(0, 64)])


def bin_vector(rng, cancel, noise, position, gap):
    kinds = rng.choice([("unit", "unit"), ("full", "full"), ("small", "unit"), ("tiny", "tiny"),
                        ("zero", "zero"), ("zero", "tiny"), ("tiny", "full"), ("small", "small")])
    channels = [channel(rng, kinds[0]), channel(rng, kinds[1])]
    rng.shuffle(channels)
    received = [point(rng), point(rng)]
    regenerated = point(rng)
    expected = bin_unit(cancel, noise, position, received, channels, regenerated)
    words = [(cancel << 24) | (position << 16) | noise, gap]
    words += [pack(p) for p in received + channels + [regenerated]]
    words.append(pack(expected))
    return words


def corner_vectors(rng):
    # The largest quotients come with den = 1 and |H|^2 near 6,000: num can
    # then pass 2^22, beyond the window kept before the clip.
    vectors = []
    for position in range(0, 256, 9):
        for cancel in (0, 1):
            signs = [rng.choice([-1, 1]) for _ in range(2)]
            size = rng.choice([39, 38, 36, 30])
            channels = [(signs[0] * size, signs[1] * size)] * 2
            received = [tuple(32767 if s > 0 else -32768 for s in signs)] * 2
            if rng.random() < 0.5:
                received = [tuple(-32768 if s > 0 else 32767 for s in signs)] * 2
            vectors.append((cancel, 0, position, received, channels, point(rng, "extreme")))
    for position in range(0, 256, 31):
        for cancel in (0, 1):
            full = [point(rng, "extreme"), point(rng, "extreme")]
            vectors.append((cancel, 0, position, full, [(0, 0), (0, 0)], point(rng)))
            vectors.append((cancel, 65535, position, full, [(0, 0), (0, 0)], point(rng)))
            vectors.append((cancel, 65535, position, full, [(-32768, -32768)] * 2, point(rng)))
            vectors.append((cancel, 0, position, full, [(-32768, -32768), (-32768, 32767)], full[0]))
    return vectors


def bin_vectors(rng):
    body = []
    count = 0

    # corner cases first
    for cancel, noise, position, received, channels, regenerated in corner_vectors(rng):
        expected = bin_unit(cancel, noise, position, received, channels, regenerated)
        body += [(cancel << 24) | (position << 16) | noise, 0]
        body += [pack(p) for p in received + channels + [regenerated]]
        body.append(pack(expected))
        count += 1

    # sweeps in position order, as the engine runs them
    for sweep in range(BIN_SWEEPS):
        cancel = sweep % 2
        noise = noise_term(rng)
        for position in range(256):
            body += bin_vector(rng, cancel, noise, position, 0)
            count += 1

    # scattered bins with gaps and changing settings
    for _ in range(BIN_SCATTERED):
        gap = rng.randint(1, 20) if rng.random() < 0.1 else 0
        body += bin_vector(rng, rng.randint(0, 1), noise_term(rng), rng.randint(0, 255), gap)
        count += 1
    return [count] + body


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--output", default="build/unit")
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()
    os.makedirs(args.output, exist_ok=True)
    rng = random.Random(args.seed)

    words = butterfly_vectors(rng)
    write(os.path.join(args.output, "butterfly_vectors.hex"), words)
    print(f"wrote {words[0]} butterfly vectors")

    words = bin_vectors(rng)
    write(os.path.join(args.output, "bin_unit_vectors.hex"), words)
    print(f"wrote {words[0]} bin unit vectors")
    return 0


if __name__ == "__main__":
    sys.exit(main())
