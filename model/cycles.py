# Engine cycle counts

BLOCK_PERIOD = 4125
CHIP_MARGIN = 16
FIRST_PASS_LATENCY = 1100
CANCEL_LATENCY = 1400
REPLAY_READY_DELAY = 3
SYMBOLS_READY_DELAY = 8
LIVE_READ_CYCLES = 128
CHIP_LEAD_IN = 2

# Revision B starts the regenerator at the reference cycle. Its chips enter
# the regenerated transform 322 cycles later at the earliest (320 to
# regenerate, 2 to hand the store to the engine).
REGENERATOR_LEAD = 322


def phase_lengths(points_per_cycle=4):
    """Issue plus drain cycles of every engine phase."""
    factor = 4 // points_per_cycle
    drain = 10 if points_per_cycle == 4 else 11
    return {
        "pair": 512 * factor + drain,
        "chip_pair": CHIP_LEAD_IN + 512 * factor + drain,
        "regenerated": 128 + 192 * factor + drain,
        "bins": 256 + 16,
        "inverse": 256 * factor + drain,
    }


def job_lengths(points_per_cycle=4):
    phase = phase_lengths(points_per_cycle)
    return {
        "first": phase["chip_pair"] + phase["bins"] + phase["inverse"],
        "cancel": phase["chip_pair"] + phase["regenerated"] + phase["bins"] + phase["inverse"],
        "taps": phase["pair"],
    }


JOBS = job_lengths(4)
FIRST_PASS_CYCLES = JOBS["first"]
CANCEL_PASS_CYCLES = JOBS["cancel"]
TAP_JOB_CYCLES = JOBS["taps"]
WORST_PERIOD_CYCLES = FIRST_PASS_CYCLES + CANCEL_PASS_CYCLES + 2 * TAP_JOB_CYCLES


def revision_b_cancel_cycles(start, reference):
    """Engine cycles of a revision-B cancellation pass from its start and reference cycles."""
    transform_start = max(start + phase_lengths()["chip_pair"], reference + REGENERATOR_LEAD)
    return transform_start - start + CANCEL_PASS_CYCLES - phase_lengths()["chip_pair"]


def latest_reference(tap_cycles):
    """Latest reference cycle after S for a period with tap_cycles of tap transforms."""
    return BLOCK_PERIOD - CHIP_MARGIN - CANCEL_PASS_CYCLES - tap_cycles


# Engine width 2: the cancellation pass stops after its bin sweep and resumes
# with its inverse transform behind the next period's first pass.
FIRST_PASS_LATENCY_WIDTH2 = 1870
RESUME_LATENCY = 700
RESUME_CYCLES = 650


def timing(points_per_cycle=4):
    """Job lengths, latencies and the latest reference cycle rule of one engine width."""
    jobs = job_lengths(points_per_cycle)
    phase = phase_lengths(points_per_cycle)
    if points_per_cycle == 4:
        return {"first": jobs["first"], "cancel": jobs["cancel"], "taps": jobs["taps"],
                "before_suspend": jobs["cancel"], "resume": 0,
                "first_latency": FIRST_PASS_LATENCY, "cancel_latency": CANCEL_LATENCY}
    return {"first": jobs["first"], "cancel": jobs["cancel"], "taps": jobs["taps"],
            "before_suspend": jobs["cancel"] - phase["inverse"], "resume": RESUME_CYCLES,
            "first_latency": FIRST_PASS_LATENCY_WIDTH2, "cancel_latency": RESUME_LATENCY}


def latest_reference_at(tap_cycles, points_per_cycle=4):
    """Latest reference cycle after S; at width 2 only the part before the suspension must fit."""
    return BLOCK_PERIOD - CHIP_MARGIN - timing(points_per_cycle)["before_suspend"] - tap_cycles
