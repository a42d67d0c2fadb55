#!/usr/bin/env python3
# Stream unit test vectors

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import streams_model as model  # noqa: E402


def write_hex(path, words, digits):
    with open(path, "w") as handle:
        for word in words:
            handle.write(f"{word:0{digits}x}\n")


def corrupt(words, enabled):
    # flip one golden bit to show that the bench catches a wrong value
    if enabled:
        words[len(words) // 2] ^= 1
    return words


def scrambler(out, rng, broken):
    cases = [(0, 1), (1, 1), (198, 1), (199, 1),
             (0, rng.randrange(1, 1 << 18)), (199, rng.randrange(1, 1 << 18)),
             (rng.randrange(2, 198), rng.randrange(1, 1 << 18)), (100, 0x3FFFF)]
    words = []
    codes = []
    for w, init in cases:
        words.append((init << 8) | w)
        code = model.ScramblingCode(init)
        codes += [(i << 1) | q for i, q in code.window(w)]
    write_hex(os.path.join(out, "cases.hex"), words, 8)
    write_hex(os.path.join(out, "codes.hex"), corrupt(codes, broken), 1)
    print(f"  scrambler: {len(cases)} windows")


def mapper_symbols(rng):
    words = []
    for _ in range(240):
        modulation = rng.choice((0, 1, 2, 2, 3))
        gain = rng.randrange(64)
        llrs = [rng.randrange(-128, 128) for _ in range(6)]
        real, imag = model.soft_symbol(llrs, modulation, gain)
        words.append(model.pack16(real, imag))
    return words


def regenerator(out, rng, broken):
    cases = [(0, 1, False), (199, 1, False), (1, 0x2A5F3, True),
             (rng.randrange(2, 198), rng.randrange(1, 1 << 18), False),
             (57, 0x3FFFF, True), (198, 0x155, False)]
    words = []
    stores = []
    chips = []
    for w, init, full_range in cases:
        words.append((int(full_range) << 31) | (init << 8) | w)
        if full_range:
            symbols = [rng.getrandbits(32) for _ in range(240)]
            symbols[:15] = [0x7FFF7FFF] * 15
            symbols[15:30] = [0x80008000] * 15
        else:
            symbols = mapper_symbols(rng)
        store = [rng.getrandbits(32) for _ in range(16)] + symbols
        stores += store
        chips += model.regenerate(store, model.ScramblingCode(init).window(w))
    write_hex(os.path.join(out, "cases.hex"), words, 8)
    write_hex(os.path.join(out, "symbols.hex"), stores, 8)
    write_hex(os.path.join(out, "chips.hex"), corrupt(chips, broken), 8)
    print(f"  regenerator: {len(cases)} windows")


# window scenario kinds, shared by the LLR and replay benches
(FILL, DISCARD_COUNTED, DISCARD_SILENT, WAIT_THEN_FILL, HELD_THEN_FILL, RELEASE_MID,
 AGAIN_NEXT_PERIOD, SECOND_IN_PERIOD, ACROSS_PERIODS) = range(9)
FILLED = (FILL, WAIT_THEN_FILL, HELD_THEN_FILL, AGAIN_NEXT_PERIOD, ACROSS_PERIODS)


def window_scenarios(rng, beats):
    """(kind, index, expected, after, count, tlast_at, keep) in offering order."""
    plan = []

    def add(kind, index, expected, after=0, count=beats, tlast_at=None, keep=False):
        if tlast_at is None:
            tlast_at = count - 1
        state = model.classify(index, expected)
        if kind in (FILL, HELD_THEN_FILL, AGAIN_NEXT_PERIOD, SECOND_IN_PERIOD, ACROSS_PERIODS):
            assert state == "expected"
        if kind == WAIT_THEN_FILL:
            assert state == "newer" and model.classify(index, after) == "expected"
        plan.append((kind, index, expected, after, count, tlast_at, keep))

    add(FILL, 10, 10)
    add(AGAIN_NEXT_PERIOD, 10, 10)         # a period later, as after LAG + 1
    add(ACROSS_PERIODS, 20, 20, after=21)  # completes after the next period starts
    add(FILL, 21, 21)                      # in that period, and not held up by 20
    add(DISCARD_COUNTED, 150, 10)          # 60 behind
    add(DISCARD_COUNTED, 110, 10)          # 100 behind, still older
    add(WAIT_THEN_FILL, 11, 10, after=11)  # one ahead waits
    add(WAIT_THEN_FILL, 109, 10, after=109)  # 101 behind counts as newer
    add(FILL, 199, 199, keep=True)
    add(HELD_THEN_FILL, 0, 0)              # waits for the release of 199
    add(SECOND_IN_PERIOD, 0, 0)            # the same window again
    add(DISCARD_COUNTED, 1, 1, count=100, tlast_at=99)        # early tlast
    add(DISCARD_COUNTED, 2, 2, count=beats + 5, tlast_at=beats + 4)  # missing tlast
    add(DISCARD_SILENT, 3, 3)
    add(RELEASE_MID, 4, 4)
    add(DISCARD_COUNTED, 230, 4)           # not a block index
    for _ in range(3):
        index = rng.randrange(200)
        add(FILL, index, index)
    return plan


def stream_windows(out, rng, broken, beats, beat_word, tlast_bit, expected_digits):
    headers = []
    stream = []
    expected = []
    beat_count = 0
    for kind, index, expected_index, after, count, tlast_at, keep in window_scenarios(rng, beats):
        malformed = (kind == DISCARD_COUNTED and model.classify(index, expected_index) == "expected"
                     and (count != beats or tlast_at != beats - 1))
        headers.append(kind | (index << 4) | (expected_index << 12) | (after << 20)
                       | (count << 28) | (tlast_at << 37) | (int(keep) << 46)
                       | (int(malformed) << 47))
        words = []
        for n in range(count):
            tlast = 1 if n == tlast_at else 0
            data_word, payload = beat_word(rng, index, beat_count)
            beat_count += 1
            stream.append((tlast << tlast_bit) | data_word)
            words.append(payload)
        if kind in FILLED:
            expected += words
    write_hex(os.path.join(out, "windows.hex"), headers, 12)
    write_hex(os.path.join(out, "beats.hex"), stream, (tlast_bit + 4) // 4)
    write_hex(os.path.join(out, "expected.hex"), corrupt(expected, broken), expected_digits)
    return len(headers)


def llr_beat(rng, index, beat_count):
    if beat_count < 64:
        # sweep every LLR value once through each table lookup
        modulation = 2
        gain = 63
        llrs = [((4 * beat_count + j) % 256) - 128 for j in range(6)]
    else:
        modulation = rng.choice((0, 1, 2, 2, 3))
        gain = rng.randrange(64)
        llrs = [rng.choice((-128, -127, 127, 0, 1, -1)) if rng.random() < 0.2
                else rng.randrange(-128, 128) for _ in range(6)]
    data = sum((llr & 0xFF) << (8 * j) for j, llr in enumerate(llrs))
    tuser = index | (modulation << 8) | (gain << 10)
    return (tuser << 48) | data, model.pack16(*model.soft_symbol(llrs, modulation, gain))


def soft_mapper(out, rng, broken):
    windows = stream_windows(out, rng, broken, 240, llr_beat, 64, 8)
    print(f"  soft mapper: {windows} windows")


def live_stream(rng):
    """Blocks as (index, chips) with a core reset before some of them."""
    plan = [(7, 50)] + [(b, 192) for b in range(8, 15)]
    plan += [(15, 100)] + [(b, 192) for b in range(16, 21)]    # short block
    plan += [(23, 192)] + [(b, 192) for b in range(24, 27)]    # skipped index
    plan += [(27, 200)] + [(b, 192) for b in range(28, 32)]    # long block
    plan += [(b, 192) for b in (197, 198, 199, 0, 1)]          # frame wrap
    plan += [(2, 192)] + [(b, 192) for b in range(3, 6)]       # reset in block 2
    beats = []
    resets = set()
    for index, count in plan:
        if index == 2:
            resets.add(len(beats) + 70)
        beats += [(index, rng.getrandbits(40)) for _ in range(count)]
    return beats, resets


def replay_beat(rng, index, beat_count):
    data = rng.getrandbits(40)
    return (index << 40) | data, data


def chip_in(out, rng, broken):
    beats, resets = live_stream(rng)
    windows, errors = model.live_windows(beats, resets)
    live = [(int(k in resets) << 48) | (index << 40) | word for k, (index, word) in enumerate(beats)]
    summary = [len(beats), len(windows), errors]
    points = []
    for k, w, window in windows:
        summary.append((k << 8) | w)
        points += window
    write_hex(os.path.join(out, "live.hex"), live, 13)
    write_hex(os.path.join(out, "live_windows.hex"), summary, 8)
    write_hex(os.path.join(out, "live_points.hex"), corrupt(points, broken), 10)
    count = stream_windows(out, rng, False, 256, replay_beat, 48, 10)
    print(f"  chip input: {len(beats)} live beats, {len(windows)} windows, "
          f"{errors} framing errors, {count} replayed windows")


NO_PLACE = 7


def tap_in(out, rng, broken):
    places = model.TapPlaces()
    plan = [
        # cancelled, slot, live slot, next slot, then after a wait, busy place, beats, tlast at
        (0, 0, 0, 1, None, None, 129, 128),
        (0, 1, 0, 1, None, None, 129, 128),
        (0, 1, 0, 1, None, None, 129, 128),      # same slot again
        (0, 2, 1, 2, None, None, 129, 128),      # replaces slot 0
        (0, 3, 1, 2, (2, 3), None, 129, 128),    # waits until slot 1 is past
        (1, 5, 2, 3, None, None, 129, 128),
        (1, 6, 2, 3, None, None, 129, 128),
        (1, 7, 2, 3, None, None, 129, 128),      # older cancelled place
        (1, 6, 2, 3, None, None, 129, 128),
        (1, 8, 2, 3, None, None, 50, 49),        # tlast early
        (1, 9, 2, 3, None, None, 131, 130),      # tlast late
        (0, 3, 3, 4, None, 1, 129, 128),         # place read by the engine
        (0, 9, 12, 13, None, None, 129, 128),    # both places spare, older goes
        (1, 10, 12, 13, None, 3, 129, 128),
        (0, 13, 12, 13, None, None, 129, 128),
        (0, 14, 13, 14, None, None, 129, 128),
    ]
    headers = []
    beats = []
    expected = []
    errors = 0
    for cancelled, slot, live, following, after, busy, count, tlast_at in plan:
        place = places.choose(cancelled, slot, live, following)
        wait = place is None
        after = after or (live, following)
        if wait:
            place = places.choose(cancelled, slot, *after)
        complete = count == 129 and tlast_at == 128
        errors += 0 if complete else 1
        places.write(place, slot, complete)
        taps = [rng.getrandbits(32) for _ in range(count)]
        for n, word in enumerate(taps):
            beats.append((int(n == tlast_at) << 38) | (((cancelled << 5) | slot) << 32) | word)
        if complete:
            expected += taps[:128] + [taps[128] & 0xFFFF]
        headers.append(cancelled | (slot << 1) | (live << 6) | (following << 11)
                       | (int(wait) << 16) | ((NO_PLACE if busy is None else busy) << 17)
                       | (count << 20) | ((place if complete else NO_PLACE) << 29)
                       | (place << 32) | (after[0] << 35) | (after[1] << 40))
    headers.append(errors)
    write_hex(os.path.join(out, "sets.hex"), headers, 12)
    write_hex(os.path.join(out, "beats.hex"), beats, 10)
    write_hex(os.path.join(out, "expected.hex"), corrupt(expected, broken), 8)
    print(f"  tap input: {len(plan)} sets, {errors} malformed")


UNITS = {"scrambler": scrambler, "regenerator": regenerator, "soft_mapper": soft_mapper,
         "chip_in": chip_in, "tap_in": tap_in}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("unit", choices=sorted(UNITS))
    parser.add_argument("--out", required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected value")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)
    UNITS[args.unit](args.out, random.Random(args.seed), args.corrupt)
    return 0


if __name__ == "__main__":
    sys.exit(main())
