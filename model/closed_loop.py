#!/usr/bin/env python3
# ============================================================================
# closed_loop.py
# Timing loop closed through sampling phase and seed
# ============================================================================

import argparse
import math
import sys

import numpy as np

import sandbank_model as model
import stimulus
from timing_loop import STEP_LIMIT, TimingLoop

NEW_RULES    = {"step_limit": STEP_LIMIT, "reverse_seeds": True}
FROZEN_RULES = {"step_limit": 3 * 4096, "reverse_seeds": False}

# Aligned words arrive at 941.18 ps / (4 x 250 ps) words a core cycle
WORD_RATE  = 94118
RATE_SCALE = 100000

# Window timing in core cycles: 64 aligned words of capture, the frame
# interval of the signed-off layout, and the read, Stokes and CORDIC steps
# of the tone unit (256 + 4 + 6 x 35).
CAPTURE_CYCLES = 68
FRAME_CYCLES   = 2060
TAIL_CYCLES    = 470

# Register defaults of the acquisition state
THRESH_HI   = 0x300
THRESH_LO   = 0x180
LOWER_COUNT = 2

# Stimulus
NOISE_LSB   = 6.0
LANE_ROLLOFF = 0.30
LANE_RMS    = 8.0
DELAY_STEPS = 64

# Lock and observation
LOCK_BOUND   = 1 / 16
LOCK_HOLD    = 2000
SEED_LOCK    = 5000
TRACK_CYCLES = 40000
RESTART_AFTER = 3000

STARTS = ("power-up", "core reset", "reacquire")


def wrap(value):
    return value - math.floor(value + 0.5)


def window_cycles(frames):
    return CAPTURE_CYCLES + frames * FRAME_CYCLES + TAIL_CYCLES


def lock_budget(frames):
    # A loop left on its rail outside the lock bound is reseeded by the
    # second window after the seed, whose capture starts on the rail.
    return 2 * window_cycles(frames) + SEED_LOCK


LOCK_BUDGET = lock_budget(7)


# ----------------------------------------------------------------------------
# Sampling phase, symbols and acquisition around the loop
# ----------------------------------------------------------------------------

class ClosedLoop:

    def __init__(self, ppm, rules=NEW_RULES, seed=1, kp_shift=4, ki_shift=10,
                 frames=7, thresh_hi=THRESH_HI, thresh_lo=THRESH_LO, noise=NOISE_LSB, true_seed=False,
                 phase=None):
        self.rng = np.random.RandomState(seed)
        self.source = stimulus.SymbolSource(self.rng, noise)
        self.loop = TimingLoop(kp_shift, ki_shift, force_track=False, **rules)
        self.state = model.AcquisitionState(thresh_hi, thresh_lo, LOWER_COUNT)
        self.frames = frames
        self.true_seed = true_seed
        self.word_drift = 4 * ppm * 1e-6
        self.symbol_phase = self.rng.random_sample() if phase is None else phase
        self.rate = 0
        self.cycle = 0
        self.unwrapped = 0
        self.errors = []
        self.window_start = None
        self.capture_error = None
        self.seed_cycle = None
        self.seed_offset = None
        self.seed_pending = None
        self.reseeds = []
        self.losses = []
        self.rail_held = False
        self.worst_acc_step = 0
        self.worst_phase_step = 0

    def timing_error(self):
        # positive when the sample is taken late; pll_phase delays the sampling clock
        return self.unwrapped / 4096 - self.symbol_phase

    def start_window(self):
        self.window_start = self.cycle
        self.capture_error = None

    def end_window(self):
        # Windows follow each other in TRACK too, where a window can reseed
        # the loop. The first seed after ACQUIRE starts TRACK.
        error = wrap(self.capture_error)
        tracking = self.state.state == model.TRACK
        on_rail = self.rail_held and self.loop.on_rail()
        if self.true_seed:
            offset = self.state.window(self.state.thresh_hi + 1, math.floor(-error * 4096 + 0.5) % 4096,
                                       on_rail=on_rail)
        else:
            delay = math.floor(-error * DELAY_STEPS + 0.5) / DELAY_STEPS
            field = stimulus.channel_field(self.rng, LANE_ROLLOFF, delay)
            samples, _ = stimulus.quantize(field, LANE_RMS)
            tone = model.run_window(stimulus.lane_words(samples), self.frames)
            offset = self.state.window(tone["magnitude"], tone["phase"], on_rail=on_rail)
        self.start_window()
        if tracking and self.state.state == model.ACQUIRE:
            # weak tone for LOWER_COUNT windows: the integrator holds
            self.loop.tracking = False
            self.losses.append(self.cycle)
        if offset is None:
            return
        self.loop.tracking = True
        self.loop.seed(offset)
        if tracking:
            self.reseeds.append(self.cycle)
            return
        self.seed_cycle = self.cycle
        self.seed_offset = offset
        self.seed_pending = self.loop.pending

    def drop(self, core_reset):
        # the acquisition state returns to ACQUIRE and a new window starts
        if core_reset:
            self.loop.core_reset()
        self.loop.tracking = False
        self.state.drop()
        self.seed_cycle = None
        self.reseeds = []
        self.start_window()

    def step(self):
        if self.window_start is not None:
            # The loop must be on its rail when the window starts and at its
            # end, and must not come back below L/2 or take a seed between.
            if self.cycle == self.window_start + 1:
                self.rail_held = self.loop.on_rail()
            elif not self.loop.past_half():
                self.rail_held = False
            if self.cycle == self.window_start + CAPTURE_CYCLES // 2:
                self.capture_error = self.timing_error()
            if self.cycle == self.window_start + window_cycles(self.frames):
                self.end_window()

        self.rate += WORD_RATE
        valid = self.rate >= RATE_SCALE
        if valid:
            self.rate -= RATE_SCALE
            error = self.timing_error()
            self.errors.append((self.cycle, error))
            self.symbol_phase += self.word_drift
        if not self.loop.tracking:
            # Outside tracking the phase word ramps at INTEG whatever the
            # symbols are, so none are made.
            soft, dec = 0, 0
        elif valid:
            soft, dec = self.source.word(wrap(error))
        else:
            soft, dec = self.source.garbage()

        before = self.loop.phase
        self.loop.step(valid, soft, dec)
        phase_step = (self.loop.phase - before + 2048) % 4096 - 2048
        self.unwrapped += phase_step
        self.worst_phase_step = max(self.worst_phase_step, abs(phase_step))
        self.worst_acc_step = max(self.worst_acc_step, abs(self.loop.last_f + self.loop.last_t))
        self.cycle += 1

    def run(self, cycles):
        for _ in range(cycles):
            self.step()


# ----------------------------------------------------------------------------
# Lock, slips and worst error
# ----------------------------------------------------------------------------

def lock_cycle(errors, start):
    # first word of the earliest stretch of LOCK_HOLD cycles within LOCK_BOUND
    stretch = None
    for cycle, error in errors:
        if cycle < start:
            continue
        if abs(wrap(error)) > LOCK_BOUND:
            stretch = None
        elif stretch is None:
            stretch = cycle
        elif cycle - stretch >= LOCK_HOLD:
            return stretch
    return None


def slips_from(errors, start):
    # cycles at which the nearest whole UI of the unwrapped error changes
    slips = []
    whole = None
    for cycle, error in errors:
        if cycle < start:
            continue
        nearest = math.floor(error + 0.5)
        if whole is not None and nearest != whole:
            slips.append(cycle)
        whole = nearest
    return slips


def run_case(ppm, start, rules=NEW_RULES, seed=1, track_cycles=TRACK_CYCLES, **options):
    # A core reset or reacquire run first locks from power-up and tracks for
    # RESTART_AFTER cycles, then returns to ACQUIRE with or without clearing
    # the integrator. Every run ends LOCK_BUDGET + track_cycles after its seed.
    system = ClosedLoop(ppm, rules, seed, **options)
    system.loop.power_up()
    system.start_window()
    seed_limit = 4 * window_cycles(system.frames)
    restart = 0

    def run_to_seed():
        while system.seed_cycle is None and system.cycle < restart + seed_limit:
            system.step()
        if system.seed_cycle is None:
            raise RuntimeError(f"{ppm:+d} ppm {start}: no seed within {seed_limit} cycles")

    run_to_seed()
    if start != "power-up":
        system.run(LOCK_BUDGET + RESTART_AFTER)
        restart = system.cycle
        system.drop(core_reset=(start == "core reset"))
        system.worst_acc_step = 0
        system.worst_phase_step = 0
        run_to_seed()
    seed_cycle = system.seed_cycle
    integ_at_seed = system.loop.integ
    error_at_seed = wrap(system.timing_error())
    budget = lock_budget(system.frames)
    system.run(budget + track_cycles)

    # Worst |e| from the end of the lock stretch, which lies within the bound,
    # and slips from lock, both up to the end of the run.
    lock = lock_cycle(system.errors, seed_cycle)
    if lock is not None and lock - seed_cycle > budget:
        lock = None
    since = system.cycle - track_cycles if lock is None else lock + LOCK_HOLD
    worst = max(abs(wrap(error)) for cycle, error in system.errors if cycle >= since)
    slips = slips_from(system.errors, seed_cycle if lock is None else lock)
    limit = system.loop.step_limit
    return {
        "ppm":              ppm,
        "start":            start,
        "seed_cycle":       seed_cycle - restart,
        "seed_offset":      system.seed_offset,
        "integ_at_seed":    integ_at_seed,
        "reversed":         system.seed_pending != model.to_signed(system.seed_offset, 12) * 4096,
        "error_at_seed":    error_at_seed,
        "lock_time":        None if lock is None else lock - seed_cycle,
        "lock_budget":      budget,
        "worst_error":      worst,
        "slips":            slips,
        "worst_acc_step":   system.worst_acc_step,
        "worst_phase_step": system.worst_phase_step,
        "pending":          system.loop.pending,
        "reseeds":          [cycle - seed_cycle for cycle in system.reseeds],
        "losses":           [cycle - seed_cycle for cycle in system.losses],
        "passed":           (lock is not None and worst <= LOCK_BOUND and not slips and not system.losses
                             and system.worst_acc_step <= limit
                             and system.worst_phase_step <= -(-limit // 4096)),
    }


def format_result(result):
    lock = "none" if result["lock_time"] is None else f"{result['lock_time']:5d}"
    return (f"{result['ppm']:+5d} ppm  {result['start']:10s}"
            f"  seed {result['seed_offset']:4d} at {result['seed_cycle']:6d}"
            f"  e {result['error_at_seed'] * 4096:+6.0f}  INTEG {result['integ_at_seed']:+6d}"
            f"{' reversed' if result['reversed'] else '         '}"
            f"  lock {lock}  worst |e| {result['worst_error'] * 4096:6.1f}"
            f"  slips {len(result['slips'])}  worst F+T {result['worst_acc_step']:5d}"
            f"  worst step {result['worst_phase_step']}  reseeds {result['reseeds']}"
            f"{'  losses ' + str(result['losses']) if result['losses'] else ''}"
            f"  {'pass' if result['passed'] else 'FAIL'}")


def main():
    parser = argparse.ArgumentParser(description="closed-loop runs of the timing loop")
    parser.add_argument("--rules", choices=("new", "frozen"), default="new")
    parser.add_argument("--ppm", type=int, nargs="+", default=[-200, -100, 0, 100, 200])
    parser.add_argument("--start", choices=STARTS, nargs="+", default=list(STARTS))
    parser.add_argument("--cycles", type=int, default=TRACK_CYCLES)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--phases", type=int, default=1,
                        help="evenly spaced initial symbol phases, else one random phase")
    parser.add_argument("--frames", type=int, default=7)
    parser.add_argument("--thresh-hi", type=lambda text: int(text, 0), default=THRESH_HI)
    parser.add_argument("--true-seed", action="store_true",
                        help="seed from the true timing error at the capture, without a tone window")
    args = parser.parse_args()

    rules = NEW_RULES if args.rules == "new" else FROZEN_RULES
    phases = [None] if args.phases == 1 else [k / args.phases for k in range(args.phases)]
    print(f"rules {args.rules}: L {rules['step_limit']}, seeds reversed {rules['reverse_seeds']}, "
          f"KP_SHIFT 4, KI_SHIFT 10, {args.frames} frames, THRESH_HI 0x{args.thresh_hi:x}, "
          f"{args.cycles} cycles tracked, run seed {args.seed}")
    print("e at the seed and worst |e| in codes; worst |e| from the end of the lock stretch and slips from lock, "
          "or without lock over the last cycles and from the seed")
    results = []
    for start in args.start:
        for ppm in args.ppm:
            for phase in phases:
                result = run_case(ppm, start, rules, args.seed, args.cycles, frames=args.frames,
                                  thresh_hi=args.thresh_hi, true_seed=args.true_seed, phase=phase)
                results.append(result)
                print(format_result(result), flush=True)
    failed = sum(not result["passed"] for result in results)
    print(f"{failed} of {len(results)} runs failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
