# Block-level sequencer model

from dataclasses import dataclass

from . import cycles
from .framing import BLOCK_CHIPS, FRAME_BLOCKS, FRAME_CHIPS, block_distance, slot_of_block, starts_slot

# Decisions closer than this many cycles to their threshold are reported as
# ambiguous, because the model does not follow the RTL cycle by cycle.
MARGIN = 250

# Cycles from a core reset until the core holds its configuration again.
RESET_RECOVERY = 100

# Cycles after a pass start at which the replay area and the soft-symbol store
# are free again (first stage of the replay pair, of the regenerated transform).
REPLAY_CONSUMED = 140
SYMBOLS_CONSUMED = 700


def live_offer_cycle(beat):
    return beat * cycles.BLOCK_PERIOD // BLOCK_CHIPS


@dataclass
class TapSet:
    slot: int
    cancelled: bool
    absolute_slot: int
    offer: int
    length: int = 129


@dataclass
class StreamWindow:
    block: int
    offer: int
    hold: int = None


@dataclass
class Place:
    valid: bool = False
    slot: int = -1
    set_index: int = -1
    written: int = -1
    writing_until: int = -1


@dataclass
class Pass:
    block: int
    absolute_block: int
    cancel: bool
    emit: int
    guard_zero: bool = False
    tap_set: int = -1
    replay: int = -1
    llr: int = -1
    required: bool = True
    epoch: int = 0


@dataclass
class Period:
    block: int
    absolute_block: int
    start: int
    expected: int
    live_post: bool
    cancel_post: bool
    busy: int = 0
    state: str = "first"
    pre_taps: bool = False
    latest: int = 0
    engine_free: int = 0
    cancel_start: int = 0
    replay_ready: int = 0
    replay_index: int = -1
    cancel_alive: bool = True
    closed: bool = False


class WindowStream:
    """Replayed or LLR windows: accept, discard or wait, per the expected index."""

    def __init__(self, name, windows, beats, ready_delay):
        self.name = name
        self.windows = windows
        self.beats = beats
        self.ready_delay = ready_delay
        self.pointer = 0
        self.busy_until = -1
        self.mode = None
        self.first_offer = None
        self.area = None
        self.taken_in = None
        self.discarded = []

    def step(self, t, model):
        if self.mode is not None and t == self.busy_until:
            if self.mode == "accept":
                self.area["ready"] = t + self.ready_delay
                self.taken_in = model.period
            elif self.mode == "discard":
                model.count("WINDOW_DISCARDED", t)
                self.discarded.append(self.pointer)
            self.mode = None
            self.pointer += 1
            self.first_offer = None
        if self.mode is not None or self.pointer >= len(self.windows) or t <= self.busy_until:
            return
        window = self.windows[self.pointer]
        offer = model.offered_cycle(window.offer)
        if offer is None or t < offer or not model.available(t):
            return
        expected = model.expected_block()
        if not model.cancel_enable:
            decision = "ignore"
        elif model.width == 2 and expected is not None and window.block % FRAME_BLOCKS == expected \
                and model.period.closed:
            decision = "ignore"
        elif expected is None:
            decision = "wait"
        elif window.block % FRAME_BLOCKS == expected and self.taken_in is model.period:
            # a second window of the expected block in one period
            decision = "discard"
        elif window.block % FRAME_BLOCKS == expected:
            decision = "accept" if self.area is None else "wait"
        elif 1 <= block_distance(expected, window.block % FRAME_BLOCKS) <= 100:
            decision = "discard"
        else:
            decision = "wait"
        if self.first_offer is None:
            self.first_offer = t
            model.log_offer(t, f"{self.name} window {window.block % FRAME_BLOCKS}", decision)
        if decision == "wait":
            return
        if decision == "accept":
            self.area = {"block": expected, "index": self.pointer, "ready": None, "exact": window.hold is not None}
        self.mode = decision
        self.busy_until = t + self.beats - 1

        # a placed window's last beat waits for its cycle of the period
        if decision == "accept" and window.hold is not None:
            placed = model.period.start + window.hold
            if placed < self.busy_until:
                model.problem(f"{self.name} window {window.block % FRAME_BLOCKS} cannot be placed at cycle "
                              f"{window.hold} of its period")
            self.busy_until = max(placed, self.busy_until)

    def holds(self, block, t):
        return self.area is not None and self.area["block"] == block and self.area["ready"] is not None \
            and self.area["ready"] <= t

    def free(self):
        self.area = None

    def in_flight(self):
        return self.mode is not None


class BlockModel:
    """Which passes happen, with counters, for one bench run."""

    def __init__(self, live_chips, tap_sets, replays, llrs, lag, control=3, core_reset=None, revision="a",
                 points_per_cycle=4):
        self.revision = revision
        self.width = points_per_cycle
        self.timing = cycles.timing(points_per_cycle)
        self.live_chips = live_chips
        self.tap_sets = tap_sets
        self.lag = lag
        self.enable = bool(control & 1)
        self.cancel_enable = bool(control & 2)
        self.core_reset = core_reset
        self.replay = WindowStream("replay", replays, 256, cycles.REPLAY_READY_DELAY)
        self.symbols = WindowStream("LLR", llrs, 240, cycles.SYMBOLS_READY_DELAY)
        self.problems = []
        self.passes = []
        self.periods = []
        self.events = []
        self.offered = []
        self.accepted = []
        self.reset_cycle = None
        self.places = [Place() for _ in range(4)]
        self.place_log = []
        self.clear_core(0)

    # state cleared by a core reset
    def clear_core(self, t):
        self.available_from = t + RESET_RECOVERY if t else 0
        self.dropping = True
        self.last_seen = None
        self.current_block = None
        self.current_count = 0
        self.previous_complete = None
        self.first_block = None
        self.period = None
        self.jobs = []
        self.engine_free_at = t
        self.suspended = None
        self.waiting_taps = None
        self.live_blocked_until = -1
        self.hl = None
        self.hc = None
        self.counters = dict.fromkeys(("BLOCKS_DONE", "CANCEL_DONE", "LIVE_DROPPED", "CANCEL_DROPPED",
                                       "WINDOW_DISCARDED", "TAP_ERRORS"), 0)
        self.pre_period_busy = 0
        self.epoch_periods = []
        for place in self.places:
            place.valid = False
            place.slot = -1
            place.writing_until = -1
        self.replay.free()
        self.symbols.free()
        self.tap_pointer = getattr(self, "tap_pointer", 0)
        self.tap_busy_until = -1
        self.tap_place = None

    def problem(self, text):
        self.problems.append(text)

    def count(self, name, t):
        self.counters[name] += 1
        self.events.append((t, name))

    def available(self, t):
        return t >= self.available_from

    def offered_cycle(self, beat):
        return self.offered[beat] if beat < len(self.offered) else None

    def expected_block(self):
        return None if self.period is None else self.period.expected

    def log_offer(self, t, what, decision):
        self.offer_log.append((t, what, decision))

    # live framing
    def classify(self, beat):
        """Window block completed by this live beat, or None, without changing state."""
        block = (self.live_chips[beat] % FRAME_CHIPS) // BLOCK_CHIPS
        if self.dropping or block != self.current_block:
            return None
        chip = self.current_count
        if chip == 31 and self.previous_complete == (block - 1) % FRAME_BLOCKS:
            return self.previous_complete
        return None

    def frame(self, beat, t):
        chip = self.live_chips[beat]
        block = (chip % FRAME_CHIPS) // BLOCK_CHIPS
        if self.dropping:
            if self.last_seen is not None and block != self.last_seen:
                self.dropping = False
                self.start_block(block, restart=True)
            else:
                self.last_seen = block
                return
        elif block != self.current_block:
            if self.current_count == BLOCK_CHIPS and block == (self.current_block + 1) % FRAME_BLOCKS:
                self.previous_complete = self.current_block
                self.start_block(block, restart=False)
            else:
                self.count("LIVE_DROPPED", t)
                self.start_block(block, restart=True)
        self.current_count += 1

    def start_block(self, block, restart):
        if restart:
            self.previous_complete = None
            self.first_block = block
        self.current_block = block
        self.current_count = 0

    def absolute_block_of_beat(self, beat):
        return self.live_chips[beat] // BLOCK_CHIPS

    # tap store
    def live_slots_now(self, beat):
        """Current and next live slot by two readings: the period's block and the block being received."""
        readings = []
        if self.period is not None:
            readings.append(slot_of_block(self.period.block))
        if beat < len(self.live_chips):
            readings.append(slot_of_block((self.live_chips[beat] % FRAME_CHIPS) // BLOCK_CHIPS))
        return readings

    def choose_place(self, tap_set, t, beat):
        if tap_set.cancelled:
            candidates = [2, 3]
            for index in candidates:
                if self.places[index].valid and self.places[index].slot == tap_set.slot:
                    return index
            for index in candidates:
                if not self.places[index].valid:
                    return index
            return min(candidates, key=lambda index: self.places[index].written)
        choices = set()
        readings = self.live_slots_now(beat) or [None]
        for current in readings:
            choices.add(self.live_place(tap_set.slot, current))
        if len(choices) > 1:
            self.problem(f"live tap set for slot {tap_set.slot} at cycle {t}: place depends on the current slot")
        return choices.pop()

    def live_place(self, slot, current):
        for index in (0, 1):
            if self.places[index].valid and self.places[index].slot == slot:
                return index
        for index in (0, 1):
            if not self.places[index].valid:
                return index
        keep = set() if current is None else {current, (current + 1) % 15}
        for index in (0, 1):
            if self.places[index].slot not in keep:
                return index
        return None

    def step_taps(self, t, beat):
        if self.tap_place is not None and t == self.tap_busy_until:
            place = self.places[self.tap_place]
            place.writing_until = -1
            if self.tap_sets[self.tap_pointer].length == 129:
                place.valid = True
                place.written = t
            else:
                self.count("TAP_ERRORS", t)
            self.tap_place = None
            self.tap_pointer += 1
        if self.tap_place is not None or self.tap_pointer >= len(self.tap_sets) or not self.available(t):
            return
        tap_set = self.tap_sets[self.tap_pointer]
        offer = self.offered_cycle(tap_set.offer)
        if offer is None or t < offer:
            return
        index = self.choose_place(tap_set, t, beat)
        if index is None:
            return
        place = self.places[index]
        place.valid = False
        place.slot = tap_set.slot
        place.set_index = self.tap_pointer
        place.writing_until = t + tap_set.length - 1
        self.tap_place = index
        self.tap_busy_until = t + tap_set.length - 1
        self.place_log.append((self.tap_pointer, index, t))

    def stored_set(self, slot, cancelled, t, what):
        """Index of a complete tap set for the slot, or None; checks the write is not borderline."""
        for index in ((2, 3) if cancelled else (0, 1)):
            place = self.places[index]
            if place.slot != slot:
                continue
            if place.valid:
                if t - place.written < MARGIN:
                    self.problem(f"{what}: tap set written {t - place.written} cycles before use")
                return place.set_index
            if place.writing_until >= 0 and place.writing_until - t < MARGIN:
                self.problem(f"{what}: tap set completes {place.writing_until - t} cycles after use")
        return None

    # engine
    def start_job(self, t, kind, length, period, on_end=None):
        """Queue a job behind the running ones, so jobs follow each other without gaps."""
        start = max(t, self.jobs[-1]["end"]) if self.jobs else t
        self.jobs.append({"kind": kind, "start": start, "end": start + length, "on_end": on_end})
        if period is not None:
            period.busy += length
        else:
            self.pre_period_busy += length

    def engine_idle(self):
        return not self.jobs

    def step_engine(self, t):
        if self.jobs and t == self.jobs[0]["end"]:
            job = self.jobs.pop(0)
            self.engine_free_at = t
            if job["on_end"] is not None:
                job["on_end"](t)
        if self.period is not None and self.period.state == "running":
            self.follow_cancel(t, self.period)
        if not self.jobs:
            self.advance_period(t)

    def advance_period(self, t):
        period = self.period
        if period is None:
            return
        if period.state == "first_done":
            self.begin_cancel(t, period)
            if self.jobs:
                return
        # At width 2 a period with tap transforms has its latest cycle inside the first pass
        if period.state == "waiting" and self.width == 2 and period.latest < period.start + self.timing["first"]:
            self.drop_cancel(t, period, at=max(period.start + 1, period.latest))
        if period.state == "waiting" and self.revision == "b":
            self.wait_for_replay(t, period)
        elif period.state == "waiting":
            replay_ready = self.replay.holds(period.expected, t)
            symbols_ready = self.symbols.holds(period.expected, t)
            if replay_ready and symbols_ready:
                if period.latest - t < MARGIN:
                    self.problem(f"cancellation of block {period.expected} ready {period.latest - t} cycles "
                                 f"before its latest cycle")
                self.start_cancel(t, period)
            elif t >= period.latest:
                self.drop_cancel(t, period)
        if period.state in ("post", "post_cancel"):
            self.post_taps(t, period)

    def begin_cancel(self, t, period):
        if not self.cancel_enable or not period.cancel_alive:
            period.closed = True
            period.state = "post"
            return
        cancel_slot = slot_of_block(period.expected)
        if self.hc != cancel_slot:
            stored = self.stored_set(cancel_slot, True, t, f"cancelled taps of block {period.expected}")
            if stored is None:
                period.latest = t
                self.drop_cancel(t, period)
                return
            period.pre_taps = True

            def loaded(end, stored=stored, slot=cancel_slot):
                self.hc = slot
                self.hc_set = stored
            self.start_job(t, "cancelled taps", self.timing["taps"], period, loaded)
        tap_cycles = self.timing["taps"] * (period.pre_taps + period.live_post + period.cancel_post)
        period.latest = period.start + cycles.latest_reference_at(tap_cycles, self.width)
        period.state = "waiting"

    def start_cancel(self, t, period):
        self.release_at(t + REPLAY_CONSUMED, self.replay)
        self.release_at(t + SYMBOLS_CONSUMED, self.symbols)
        if self.width == 2:
            # the pass is sent after its resumed inverse transform, so it is listed then
            self.suspended = Pass(block=period.expected, absolute_block=period.absolute_block - self.lag, cancel=True,
                                  emit=t + self.timing["cancel_latency"], tap_set=self.hc_set,
                                  replay=self.replay.area["index"], llr=self.symbols.area["index"], epoch=self.epoch)
            self.start_job(t, "cancellation pass to its suspension", self.timing["before_suspend"], period)
        else:
            self.record_cancel(t, period, self.replay.area["index"])
            self.start_job(t, "cancellation pass", self.timing["cancel"], period)
        period.closed = True
        period.state = "post"

    def resume_cancel(self, t, period):
        sent = self.suspended
        self.suspended = None
        start = max(t, self.jobs[-1]["end"]) if self.jobs else t
        sent.emit = start + self.timing["cancel_latency"]
        self.passes.append(sent)
        self.resumes.append((sent.block, start))
        self.start_job(t, "resumed cancellation pass", self.timing["resume"], period)

    # revision B: the pass starts on its replayed window and takes its reference from the symbols
    def wait_for_replay(self, t, period):
        replay_ready = self.replay.holds(period.expected, t)
        symbols_ready = self.symbols.holds(period.expected, t)
        start = max(self.engine_free_at, self.replay.area["ready"] + 1) if replay_ready else None

        # a pass that would start in its latest cycle without its symbols is not started
        if replay_ready and (start < period.latest or symbols_ready):
            ready = self.replay.area["ready"]
            if not self.replay.area["exact"] and ready > self.engine_free_at - MARGIN:
                self.problem(f"replayed window of block {period.expected} ready {ready - self.engine_free_at} "
                             f"cycles after the engine is free")
            period.engine_free = self.engine_free_at
            period.cancel_start = start
            period.replay_ready = ready
            period.replay_index = self.replay.area["index"]
            self.release_at(period.cancel_start + REPLAY_CONSUMED, self.replay)
            self.jobs.append({"kind": "cancellation pass", "start": period.cancel_start, "end": None,
                              "on_end": None})
            period.state = "running"
            self.follow_cancel(t, period)
        elif t >= period.latest:
            self.drop_cancel(t, period)

    def follow_cancel(self, t, period):
        job = self.jobs[0]
        if self.symbols.holds(period.expected, t):
            area = self.symbols.area
            if not area["exact"] and area["ready"] > period.cancel_start - MARGIN:
                self.problem(f"soft symbols of block {period.expected} ready {area['ready'] - period.cancel_start} "
                             f"cycles after the pass start, but their window is not placed")
            reference = max(period.engine_free, period.replay_ready, area["ready"])
            length = cycles.revision_b_cancel_cycles(job["start"], reference)
            job["end"] = job["start"] + length
            period.busy += length
            self.record_cancel(reference, period, period.replay_index)
            self.release_at(job["end"] - cycles.CANCEL_PASS_CYCLES + SYMBOLS_CONSUMED, self.symbols)
            period.state = "post"
        elif t >= period.latest:
            job["end"] = t + 1
            period.busy += job["end"] - job["start"]
            self.drop_cancel(t, period)

    def record_cancel(self, reference, period, replay_index):
        self.passes.append(Pass(block=period.expected, absolute_block=period.absolute_block - self.lag, cancel=True,
                                emit=reference + cycles.CANCEL_LATENCY, tap_set=self.hc_set,
                                replay=replay_index, llr=self.symbols.area["index"], epoch=self.epoch))

    def drop_cancel(self, t, period, at=None):
        period.closed = True
        self.count("CANCEL_DROPPED", t if at is None else at)
        for stream in (self.replay, self.symbols):
            if stream.area is not None and stream.area["block"] == period.expected:
                stream.free()
        period.state = "post"

    def release_at(self, t, stream):
        self.releases.append((t, stream))

    # Each tap job takes the set stored when the engine is free for it
    def post_taps(self, t, period):
        if self.jobs:
            return
        if period.state == "post":
            period.state = "post_cancel"
            if period.live_post:
                slot = slot_of_block(period.block + 1)
                stored = self.stored_set(slot, False, t, f"live taps after block {period.block}")
                if stored is not None:
                    def loaded(end, stored=stored, slot=slot):
                        self.hl = slot
                        self.hl_set = stored
                    self.start_job(t, "live taps", self.timing["taps"], period, loaded)
                    return
        period.state = "done"
        if period.cancel_post and self.cancel_enable:
            slot = slot_of_block(period.block + 1 - self.lag)
            stored = self.stored_set(slot, True, t, f"cancelled taps after block {period.block}")
            if stored is not None:
                def loaded(end, stored=stored, slot=slot):
                    self.hc = slot
                    self.hc_set = stored
                self.start_job(t, "cancelled taps", self.timing["taps"], period, loaded)

    # live beats
    def step_live(self, t, beat):
        if beat >= len(self.live_chips):
            return beat
        if len(self.offered) == beat:
            previous = self.accepted[-1] + 1 if self.accepted else 0
            self.offered.append(max(live_offer_cycle(beat), previous))
        if t < self.offered[beat] or not self.available(t) or t < self.live_blocked_until:
            return beat
        if beat == self.core_reset and self.reset_cycle is None:
            return beat
        window = self.classify(beat)
        if window is not None and self.enable:
            if self.waiting_taps is not None:
                if t < self.waiting_taps:
                    return beat
                self.waiting_taps = None
            elif not self.engine_idle() or (self.period is not None and self.period.state != "done"):
                return beat
            elif self.hl != slot_of_block(window):
                stored = self.stored_set(slot_of_block(window), False, t, f"live taps of block {window}")
                if stored is None:
                    self.count("LIVE_DROPPED", t)
                    window = None
                else:
                    def loaded(end, stored=stored, slot=slot_of_block(window)):
                        self.hl = slot
                        self.hl_set = stored
                    self.start_job(t, "live taps", self.timing["taps"], self.period, loaded)
                    self.waiting_taps = t + self.timing["taps"]
                    return beat
        self.accepted.append(t)
        self.frame(beat, t)
        if window is not None and self.enable:
            self.start_period(t + 1, window, self.absolute_block_of_beat(beat) - 1)
        return beat + 1

    def start_period(self, start, block, absolute_block):
        period = Period(block=block, absolute_block=absolute_block, start=start,
                        expected=(block - self.lag) % FRAME_BLOCKS,
                        live_post=starts_slot(block + 1),
                        cancel_post=self.cancel_enable and starts_slot(block + 1 - self.lag))
        self.period = period
        self.periods.append(period)
        self.epoch_periods.append(period)
        self.live_blocked_until = start + cycles.LIVE_READ_CYCLES + 2
        self.passes.append(Pass(block=block, absolute_block=absolute_block, cancel=False,
                                emit=start - 1 + self.timing["first_latency"], tap_set=self.hl_set,
                                guard_zero=(block == self.first_block), epoch=self.epoch))
        if self.width == 2:
            period.cancel_alive = block % 2 == 0

        def first_done(end, period=period):
            period.state = "first_done"
        self.start_job(start, "first pass", self.timing["first"], period, first_done)
        if self.suspended is not None:
            self.resume_cancel(start, period)

    # core reset
    def reset(self, t):
        self.reset_cycle = t
        for stream in (self.replay, self.symbols):
            if stream.in_flight():
                self.problem(f"{stream.name} window in flight at the core reset")
        if self.tap_place is not None:
            self.problem("tap set in flight at the core reset")

        # drop work in progress, keep what was sent before
        kept = []
        for sent in self.passes:
            if sent.emit > t + MARGIN:
                continue
            if sent.emit + 192 > t - MARGIN:
                sent.required = False
            kept.append(sent)
        self.passes = kept
        self.releases = []
        self.epoch += 1
        self.clear_core(t)

    def run(self, end_cycle):
        self.releases = []
        self.resumes = []
        self.hl_set = -1
        self.hc_set = -1
        self.epoch = 0
        self.offer_log = []
        beat = 0
        boundary_cycles = []
        for t in range(end_cycle):
            if self.core_reset is not None and self.reset_cycle is None and len(self.offered) > self.core_reset \
                    and t >= self.offered[self.core_reset]:
                self.reset(t)
            for release in [release for release in self.releases if release[0] == t]:
                release[1].free()
                self.releases.remove(release)
            self.replay.step(t, self)
            self.symbols.step(t, self)
            self.step_engine(t)
            before = beat
            beat = self.step_live(t, beat)
            if beat != before and before > 0:
                previous_block = self.live_chips[before - 1] // BLOCK_CHIPS
                if self.live_chips[before] // BLOCK_CHIPS != previous_block:
                    boundary_cycles.append(t)
            self.step_taps(t, beat)
        if beat < len(self.live_chips):
            self.problem(f"live stream stopped at beat {beat} of {len(self.live_chips)}")
        self.last_boundary = boundary_cycles[-1] if boundary_cycles else 0
        self.check_endings()
        return self

    def check_endings(self):
        for stream in (self.replay, self.symbols):
            if stream.pointer < len(stream.windows):
                self.problem(f"{stream.name} window {stream.pointer} never taken")
        if self.tap_pointer < len(self.tap_sets):
            self.problem(f"tap set {self.tap_pointer} never taken")
        # a decision that a slightly earlier or later period start would change
        for t, what, decision in self.offer_log:
            for period in self.periods:
                before = 0 <= period.start - t < MARGIN and decision in ("accept", "discard")
                after = 0 <= t - period.start < MARGIN and decision == "discard"
                if before or after:
                    self.problem(f"{what} offered at cycle {t} ({decision}), {period.start - t} cycles from "
                                 f"a period start")

    # results
    def final_counters(self):
        """Counters as the last copy before the end of the live stream shows them."""
        for t, name in self.events:
            if t > self.last_boundary - MARGIN:
                self.problem(f"{name} changes at cycle {t}, near or after the last block boundary")
        counters = dict(self.counters)
        current = [sent for sent in self.passes if sent.epoch == self.epoch]
        for sent in current:
            if sent.emit + 191 > self.last_boundary - MARGIN:
                self.problem(f"pass of block {sent.block} ends near or after the last block boundary")
        counters["BLOCKS_DONE"] = sum(1 for sent in current if not sent.cancel)
        counters["CANCEL_DONE"] = sum(1 for sent in current if sent.cancel)
        return counters

    def engine_cycles_max(self):
        periods = self.epoch_periods
        finished = max([self.pre_period_busy] + [period.busy for period in periods[:-1]])
        if periods and periods[-1].busy > finished:
            self.problem("the last period holds the most engine cycles")
        return finished
