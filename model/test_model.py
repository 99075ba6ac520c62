# ============================================================================
# test_model.py
# Checks of the reference model and its test vectors
# ============================================================================

import filecmp
import itertools
import math
import os
import shutil

import numpy as np
import pytest

import closed_loop
import lane_skew
import make_cases
import sandbank_model as model
import stimulus
from closed_loop import FROZEN_RULES, NEW_RULES
from timing_loop import ACC_BITS, STEP_LIMIT, TimingLoop, error_of_word

CASES_DIR = os.path.join(make_cases.REPO_ROOT, "tests", "cases")
REGEN_DIR = os.path.join(make_cases.REPO_ROOT, "build", "model", "regenerated")

CORDIC_GAIN = math.prod(math.sqrt(1 + 2.0 ** (-2 * i)) for i in range(model.CORDIC_STEPS))


def phase_difference(a, b):
    return (a - b + 2048) % 4096 - 2048


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def test_tables():
    assert model.WINDOW[0] == 0
    assert model.WINDOW[127] == 4095
    assert model.TWIDDLE[0] == (32767, 0)
    assert model.TWIDDLE[64] == (0, -32768)
    assert model.TWIDDLE[32] == (23170, -23170)
    assert model.ATAN[:4] == [8192, 4836, 2555, 1297]

    # no table entry may sit close enough to a rounding tie to depend on the float library
    exact = [4095 * math.sin(math.pi * (n + 0.5) / 256) ** 2 for n in range(128)]
    exact += [32768 * math.cos(2 * math.pi * e / 256) for e in range(128)]
    exact += [-32768 * math.sin(2 * math.pi * e / 256) for e in range(128)]
    exact += [math.atan(2.0 ** -i) * 65536 / (2 * math.pi) for i in range(16)]
    assert min(abs(v - math.floor(v) - 0.5) for v in exact) > 1e-3


# ----------------------------------------------------------------------------
# Capture and FFT
# ----------------------------------------------------------------------------

def test_capture_packing():
    samples = [(k * 5) % 64 - 32 for k in range(16)]
    word = model.pack_lane_word(samples)
    assert model.unpack_lane_word(word) == samples
    assert (word >> 6) & 0x3F == samples[1] & 0x3F

    quadrature = model.pack_lane_word(samples[::-1])
    points = model.capture_points([model.capture_word(word, quadrature)])
    assert points == list(zip(samples, samples[::-1]))


def test_fft_bank_layout():
    rng = np.random.default_rng(1)
    points = [tuple(int(v) for v in pair) for pair in rng.integers(-20000, 20000, (256, 2))]
    assert model.fft(points) == model.fft_reference_order(points)


def test_fft_bin_positions():
    # a single bin k must land at position bitrev8(k)
    for k in range(256):
        points = [(spec_tone(k, n)[0], spec_tone(k, n)[1]) for n in range(256)]
        positions = model.fft(points)
        magnitudes = [abs(complex(*value)) for value in positions]
        assert magnitudes.index(max(magnitudes)) == model.bitrev8(k)


def spec_tone(k, n):
    angle = 2 * math.pi * k * n / 256
    return (round(16000 * math.cos(angle)), round(16000 * math.sin(angle)))


def fft_errors(points):
    positions = model.fft(points)
    got = np.array([complex(*value) for value in model.spectrum_bins(positions)])
    reference = np.fft.fft(np.array([complex(*value) for value in points])) / 256
    error = got - reference
    return max(np.abs(error.real).max(), np.abs(error.imag).max()), np.sqrt(np.mean(np.abs(error) ** 2))


def test_fft_against_numpy():
    rng = np.random.default_rng(2)
    for trial in range(10):
        points = [tuple(int(v) for v in pair) for pair in rng.integers(-16384, 16384, (256, 2))]
        worst, rms = fft_errors(points)
        assert worst <= 3.0 and rms <= 1.2, (trial, worst, rms)

    for trial in range(10):
        samples = [tuple(int(v) for v in pair) for pair in rng.integers(-32, 32, (256, 2))]
        points = model.windowed_frame(samples, 0)
        worst, rms = fft_errors(points)
        assert worst <= 3.0 and rms <= 1.2, (trial, worst, rms)


# ----------------------------------------------------------------------------
# Band edge, CORDIC and tone chain
# ----------------------------------------------------------------------------

def test_band_edge_rounding_and_first_frame():
    assert model.conj_product((3, 4), (5, -2)) == (3 * 5 + 4 * -2, 4 * 5 - 3 * -2)
    positions = [(0, 0)] * 256
    positions[model.bitrev8(192)] = (1000, -7)
    positions[model.bitrev8(0)] = (-3, 500)
    products = model.band_edge_products(positions, positions)
    re = 1000 * -3 + -7 * 500
    im = -7 * -3 - 1000 * 500
    assert products[0][:2] == [(re + 32) >> 6, (im + 32) >> 6]

    stale = [[0x12345678] * 8 for _ in range(64)]
    memory = model.accumulate_tone_memory(stale, products, first=True)
    assert memory[0][0] == ((re + 32) >> 6) & 0xFFFFFFFF
    memory = model.accumulate_tone_memory(memory, products, first=False)
    assert model.to_signed(memory[0][1], 32) == 2 * ((im + 32) >> 6)


def test_cordic_against_math():
    rng = np.random.default_rng(3)
    for trial in range(3000):
        radius = 2.0 ** rng.uniform(12, 30.9)
        angle = rng.uniform(-math.pi, math.pi)
        x0 = int(radius * math.cos(angle))
        y0 = int(radius * math.sin(angle))
        x, z = model.cordic(x0 << 8, y0 << 8)
        magnitude = model.tone_magnitude(x)
        assert abs(magnitude - CORDIC_GAIN * math.hypot(x0, y0) / 4) <= 4, (x0, y0, magnitude)
        reference = math.atan2(y0, x0) / (2 * math.pi) * 4096
        assert abs(phase_difference(model.tone_phase(z), math.floor(reference))) <= 2, (x0, y0, z)

    assert model.cordic(0, 0) == (0, sum(model.ATAN) & 0xFFFF)


def test_selection_first_on_tie():
    bases = [(1 << 20, 0)] * 6
    assert model.select_tone(bases)["basis"] == 0
    bases = [(0, 0), (5 << 20, 0), (0, -5 << 20), (0, 0), (0, 0), (0, 0)]
    assert model.select_tone(bases)["basis"] == 1


def tone_of(name):
    case = next(case for case in make_cases.TONE_CASES if case[0] == name)
    words, clipped = make_cases.tone_stimulus(*case[1:7])
    return model.run_window(words, case[7]), case


def test_tone_phase_follows_delay():
    for name, tolerance in (("plain", 80), ("plain_f7", 24)):
        tone, case = tone_of(name)
        assert abs(phase_difference(tone["phase"], case[3] * 4096)) <= tolerance, (name, tone["phase"])

    # at 0.5 UI of DGD the winning basis holds one principal state, a quarter symbol off
    for name in ("dgd45_rel0", "dgd45_rel90", "dgd45_relm90"):
        tone, case = tone_of(name)
        offset = abs(phase_difference(tone["phase"], case[3] * 4096))
        assert abs(offset - 1024) <= 100, (name, tone["phase"])

    plain, case = tone_of("plain")
    notone, case = tone_of("notone")
    assert notone["magnitude"] * 8 < plain["magnitude"]


# ----------------------------------------------------------------------------
# Acquisition state
# ----------------------------------------------------------------------------

def test_acquisition_hysteresis():
    state = model.AcquisitionState(thresh_hi=100, thresh_lo=50, lower_count=2, phase_trim=4000)
    assert state.window(100, 10) is None
    assert state.window(101, 200) == (200 + 4000) % 4096
    assert state.state == model.TRACK
    assert state.window(60, 0) is None and state.state == model.TRACK
    assert state.window(49, 0) is None and state.state == model.TRACK
    assert state.window(80, 0) is None and state.state == model.TRACK
    assert state.window(10, 0) is None and state.state == model.TRACK
    assert state.window(10, 0, used=False) is None and state.state == model.TRACK
    assert state.window(10, 0) is None and state.state == model.ACQUIRE


def test_acquisition_reseed():
    # In TRACK a window reseeds only with the loop on its rail and the trimmed
    # phase beyond 256 codes either way
    state = model.AcquisitionState(thresh_hi=100, thresh_lo=50, lower_count=2, phase_trim=16)
    assert state.window(101, 0, on_rail=True) == 16
    assert state.window(80, 300, on_rail=False) is None
    assert state.window(80, 240, on_rail=True) is None
    assert state.window(80, 241, on_rail=True) == 257
    assert state.window(80, 3824, on_rail=True) is None
    assert state.window(80, 3823, on_rail=True) == 3839
    assert state.window(40, 1000, on_rail=True) is None and state.state == model.TRACK
    assert state.state == model.TRACK


# ----------------------------------------------------------------------------
# Timing loop
# ----------------------------------------------------------------------------

def symbol_word(levels_i, levels_q, soft_i, soft_q):
    soft = 0
    dec = 0
    for index in range(8):
        soft |= ((soft_i[index] & 0xFF) | ((soft_q[index] & 0xFF) << 8)) << (16 * index)
        dec |= (((levels_i[index] + 3) // 2) | (((levels_q[index] + 3) // 2) << 2)) << (4 * index)
    return soft, dec


def test_detector_by_hand():
    soft, dec = symbol_word([1] * 8, [1] * 8, [40] + [0] * 7, [20] + [0] * 7)
    # e(X0) = 40*1 - 32*1 + 20*(-1) - (-32)*1 and e(X1) = -40*1 - 20*1
    assert error_of_word(soft, dec, (32, -32, 1, -1), (0, 0, 0, 0)) == 20 - 60


def impulse_word():
    return symbol_word([3, 1, 1, 1, 3, 1, 1, 1], [3, 1, 1, 1, 3, 1, 1, 1],
                       [0, 127, 0, 0, 0, 127, 0, 0], [0, 127, 0, 0, 0, 127, 0, 0])


def test_loop_latency_impulse():
    soft, dec = impulse_word()
    # e(X1) = 2 x 127 x 3 and e(X2) = -2 x 127, twice for X and Y
    assert error_of_word(soft, dec, (0, 0, 0, 0), (0, 0, 0, 0)) == 1016
    for start in (0, 9):
        loop = TimingLoop(4, 10)
        trace = [loop.step(cycle == start, soft if cycle == start else 0, dec if cycle == start else 0)
                 for cycle in range(start + 12)]
        assert trace[:start + 6] == [0] * (start + 6)
        assert trace[start + 6] == 3


def test_loop_bubbles_ignored():
    rng = np.random.RandomState(4)
    source = stimulus.SymbolSource(rng, 8.0)
    words = [source.word(0.1) for _ in range(200)]
    pattern = rng.random_sample(600) < 0.3

    def run(garbage):
        loop = TimingLoop(8, 16)
        feed = iter(words)
        trace = []
        for bubble in pattern:
            if bubble:
                trace.append(loop.step(False, *(source.garbage() if garbage else (0, 0))))
            else:
                word = next(feed, None)
                if word is None:
                    break
                trace.append(loop.step(True, *word))
        for _ in range(8):
            trace.append(loop.step(False, 0, 0))
        return trace, loop.integ

    assert run(True) == run(False)

    # the integrator sees the same words with or without bubbles
    plain = TimingLoop(8, 16)
    for word in words:
        plain.step(True, *word)
    for _ in range(8):
        plain.step(False, 0, 0)
    assert plain.integ == run(True)[1]


def test_loop_step_limit_and_seed():
    rng = np.random.default_rng(5)
    loop = TimingLoop(0, 0)
    previous = loop.phase
    for cycle in range(3000):
        if cycle == 1500:
            loop.seed(0x800)
        soft = int(rng.integers(0, 1 << 63)) | (int(rng.integers(0, 1 << 63)) << 64)
        phase = loop.step(rng.random() < 0.9, soft, int(rng.integers(0, 1 << 32)))
        assert abs(loop.last_f + loop.last_t) <= STEP_LIMIT
        assert abs(phase_difference(phase, previous)) <= 4
        previous = phase

    # a seed moves the phase by its offset at the step limit while the loop holds
    loop = TimingLoop(4, 10)
    loop.seed(0x800)
    trace = []
    for cycle in range(700):
        trace.append(loop.step(False, 0, 0))
        if loop.pending:
            assert loop.last_f + loop.last_t == -STEP_LIMIT
    steps = [abs(phase_difference(b, a)) for a, b in zip(trace, trace[1:])]
    assert max(steps) == 4 and sorted(set(steps[1:660])) == [3, 4]
    assert trace[-1] == 2048 and loop.pending == 0 and loop.integ == 0


def test_loop_disabled_ramps():
    loop = TimingLoop(4, 10, force_track=True, loop_enable=False)
    loop.integ = 1024
    soft, dec = impulse_word()
    trace = [loop.step(True, soft, dec) for _ in range(4 * 64 + 1)]
    assert loop.integ == 1024
    assert trace[-1] == 63


def read_loop_case(name):
    with open(os.path.join(CASES_DIR, f"{name}.hex")) as handle:
        lines = [line.strip() for line in handle if line.strip() and not line.startswith("//")]
    with open(os.path.join(CASES_DIR, f"{name}_config.hex")) as handle:
        config = [int(line, 16) for line in handle if line.strip() and not line.startswith("//")]
    rows = [(int(line[0], 16), int(line[1:9], 16), int(line[9:41], 16), int(line[41:44], 16)) for line in lines]
    assert all(len(line) == 44 for line in lines)
    assert len(rows) == config[2]
    return rows, config


def test_loop_cases_from_files():
    # largest pll_phase step of each case, four codes where the limit binds
    largest = {"loop_random": 4, "loop_bubble17": 3, "loop_clamp": 4}
    for name in ("loop_random", "loop_bubble17", "loop_clamp"):
        rows, (kp, ki, cycles) = read_loop_case(name)
        for reset_level in (0, -3):
            loop = TimingLoop(kp, ki)
            loop.previous = [(0, 0, reset_level, reset_level)] * 2
            increments = []
            for cycle, (valid, dec, soft, expected) in enumerate(rows):
                assert loop.step(valid, soft, dec) == expected, (name, cycle, reset_level)
                increments.append(loop.last_f + loop.last_t)
            assert max(abs(value) for value in increments) <= STEP_LIMIT, name
            if name == "loop_clamp":
                assert min(increments) == -STEP_LIMIT and max(increments) == STEP_LIMIT
        steps = [abs(phase_difference(b[3], a[3])) for a, b in zip(rows, rows[1:])]
        assert max(steps) == largest[name], name


# ----------------------------------------------------------------------------
# Seed direction
# ----------------------------------------------------------------------------

def drain_seed(rules, integ, offset, cycles):
    # integrator held at integ, bubbles only; returns the cycles to drain or None
    loop = TimingLoop(4, 10, **rules)
    loop.integ = integ
    loop.acc = 0x123456
    loop.seed(offset)
    pending = loop.pending
    start = loop.acc
    for cycle in range(cycles):
        loop.step(False, 0, 0)
        assert abs(loop.last_f + loop.last_t) <= rules["step_limit"], (integ, offset, cycle)
        if loop.pending == 0:
            moved = (loop.acc - start - (cycle + 1) * integ) % (1 << ACC_BITS)
            assert moved == pending % (1 << ACC_BITS) == (offset << 12) % (1 << ACC_BITS), (integ, offset)
            return cycle + 1, pending
    return None, pending


def check_seeds_drain(rules):
    limit = rules["step_limit"]
    half = limit // 2
    bound = -(-2048 * 4096 // half)
    for integ in (limit, half + 1, half, 0, -half, -half - 1, -limit):
        for offset in (1, 0x7FF, 0x800, 0xFFF):
            cycles, pending = drain_seed(rules, integ, offset, 20 * bound)
            assert cycles is not None, f"seed 0x{offset:03x} with INTEG {integ} never drains"
            assert cycles <= bound, (integ, offset, cycles)
            seed = model.to_signed(offset, 12)
            reversed_seed = (seed > 0 and integ > half) or (seed < 0 and integ < -half)
            assert (pending != seed * 4096) == reversed_seed, (integ, offset)
    return bound


def test_seeds_drain():
    assert check_seeds_drain(NEW_RULES) == 1329

    # a reversed seed with INTEG at +L drains at 2L a cycle
    cycles, pending = drain_seed(NEW_RULES, STEP_LIMIT, 1, 1000)
    assert pending == 4096 - (1 << ACC_BITS) and cycles == -(-pending // (-2 * STEP_LIMIT))


def test_seed_check_fails_on_frozen_rules():
    try:
        check_seeds_drain(FROZEN_RULES)
    except AssertionError as error:
        assert "never drains" in str(error)
    else:
        raise AssertionError("the frozen rules drain every seed")


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def check_lock(ppm, start, rules=NEW_RULES, phase=None):
    # One tone frame a window, with both thresholds scaled to it, and 3,000 tracked
    # cycles keep the run short.
    result = closed_loop.run_case(ppm, start, rules, seed=7, track_cycles=3000, frames=1,
                                  thresh_hi=closed_loop.THRESH_HI // 7,
                                  thresh_lo=closed_loop.THRESH_LO // 7, phase=phase)
    limit = rules["step_limit"]
    assert result["worst_acc_step"] <= limit and result["worst_phase_step"] <= -(-limit // 4096)
    assert result["lock_time"] is not None, f"{ppm:+d} ppm {start}: no lock, PENDING {result['pending']}"
    assert result["lock_time"] <= result["lock_budget"]
    return result


def check_hold(result):
    assert result["worst_error"] <= closed_loop.LOCK_BOUND, result["worst_error"]
    assert not result["slips"], result["slips"]


def test_closed_loop_locks():
    for ppm, phase in ((0, 0.5), (150, 0.25), (-150, 0.75)):
        check_hold(check_lock(ppm, "power-up", phase=phase))


def test_closed_loop_core_reset():
    # With INTEG cleared the phase word stands still through the window, and
    # at 150 ppm the seed is stale by 1.45 UI of drift, -0.45 UI wrapped.
    result = check_lock(150, "core reset")
    check_hold(result)
    assert result["integ_at_seed"] == 0 and abs(result["error_at_seed"]) > 0.25


def test_closed_loop_reacquire_at_limit():
    result = check_lock(200, "reacquire")
    check_hold(result)
    assert result["integ_at_seed"] == STEP_LIMIT and result["reversed"]


def test_closed_loop_check_fails_on_frozen_rules():
    # the seed meets INTEG on the limit in its own direction and never drains
    try:
        check_lock(200, "reacquire", FROZEN_RULES)
    except AssertionError as error:
        assert "no lock" in str(error) and "PENDING 0" not in str(error), str(error)
    else:
        raise AssertionError("the frozen rules lock after reacquisition at +200 ppm")


def test_closed_loop_locks_at_200ppm():
    # From power-up the seed is stale and the loop stops on its rail; the
    # second window reseeds it.
    for ppm in (200, -200):
        result = check_lock(ppm, "power-up")
        check_hold(result)
        assert result["lock_time"] > 2 * closed_loop.window_cycles(1)
        assert result["reseeds"] == [2 * closed_loop.window_cycles(1)], result["reseeds"]


def test_closed_loop_check_fails_without_reseed():
    # The same run with the reseed bound beyond every phase does not lock.
    bound = model.RESEED_BOUND
    model.RESEED_BOUND = 2048
    try:
        check_lock(200, "power-up")
    except AssertionError as error:
        assert "no lock" in str(error) or "lock_time" in str(error), str(error)
    else:
        raise AssertionError("the loop locks at +200 ppm from power-up without a reseed")
    finally:
        model.RESEED_BOUND = bound


# ----------------------------------------------------------------------------
# Generated files
# ----------------------------------------------------------------------------

def generated_files(folder):
    names = []
    for name in sorted(os.listdir(folder)):
        with open(os.path.join(folder, name)) as handle:
            if handle.readline().rstrip("\n") == make_cases.HEADER:
                names.append(name)
    return names


def test_generated_cases_reproduce():
    shutil.rmtree(REGEN_DIR, ignore_errors=True)
    make_cases.make_cases(REGEN_DIR)
    regenerated = generated_files(REGEN_DIR)
    committed = generated_files(CASES_DIR)
    assert regenerated == committed
    assert len(committed) == 2 * len(make_cases.TONE_CASES) + 2 * len(make_cases.LOOP_CASES)
    for name in committed:
        assert filecmp.cmp(os.path.join(REGEN_DIR, name), os.path.join(CASES_DIR, name), shallow=False), name


def test_case_sizes():
    total = sum(os.path.getsize(os.path.join(CASES_DIR, name)) for name in generated_files(CASES_DIR))
    assert total < 2_000_000
    for case in make_cases.TONE_CASES:
        with open(os.path.join(CASES_DIR, f"tone_{case[0]}_lanes.hex")) as handle:
            lines = handle.read().splitlines()
        assert len(lines) == 257 and all(len(line) == 24 for line in lines[1:])
        with open(os.path.join(CASES_DIR, f"tone_{case[0]}_expect.hex")) as handle:
            lines = handle.read().splitlines()
        assert len(lines) == 21 and all(len(line) == 8 for line in lines[1:])


# ----------------------------------------------------------------------------
# Lane skew measure
# ----------------------------------------------------------------------------

def test_occupancy_across_the_wrap():
    for depth in range(6, 11):
        for read_count in range(2 * depth):
            for words in range(depth + 1):
                write_count = (read_count + words) % (2 * depth)
                write_gray = lane_skew.gray_code(write_count, depth)
                read_gray = lane_skew.gray_code(read_count, depth)
                assert lane_skew.occupancy_from_gray(write_gray, read_gray, depth) == words


def test_offsets_spread_and_limit():
    assert lane_skew.offsets([3, 1, 2, 1]) == [2, 0, 1, 0]
    assert lane_skew.spread([3, 1, 2, 1]) == 2
    assert lane_skew.skew_warning([3, 1, 2, 1], 2)
    assert not lane_skew.skew_warning([3, 1, 2, 1], 3)
    assert lane_skew.lane_skew_word([2, 0, 1, 7]) == 0x7102

    # limit 0 warns at every read, and no read within 1 to 8 words reaches 8
    for occupancies in itertools.product(range(1, 9), repeat=4):
        assert lane_skew.skew_warning(occupancies, 0)
        assert not lane_skew.skew_warning(occupancies, 8)


def test_lane_skew_keeps_largest_offset():
    monitor = lane_skew.SkewMonitor()
    assert not monitor.clock(strobe_read=[3, 1, 2, 1])
    assert not monitor.clock()
    assert monitor.register() == 0
    assert not monitor.clock()
    assert monitor.register() == 0x0102

    monitor.clock(strobe_read=[1, 2, 1, 1])
    for _ in range(2):
        monitor.clock()
    assert monitor.lane_skew == [2, 1, 1, 0]

    # a warning two cycles after the read, at the limit in force
    monitor.clock(strobe_read=[1, 1, 1, 5])
    assert not monitor.clock()
    assert monitor.clock()
    assert monitor.lane_skew == [2, 1, 1, 4]


def test_lane_skew_clears():
    monitor = lane_skew.SkewMonitor()
    monitor.clock(strobe_read=[6, 1, 2, 1])
    for _ in range(3):
        monitor.clock()
    assert monitor.register() == 0x0105

    # held while DOWN, cleared when the aligner leaves it
    for _ in range(10):
        monitor.clock(lanes_down=True)
    assert monitor.register() == 0x0105
    monitor.clock(leaving_down=True)
    assert monitor.register() == 0

    monitor.clock(strobe_read=[1, 1, 5, 1])
    monitor.core_reset()
    for _ in range(3):
        assert not monitor.clock()
    assert monitor.register() == 0


def test_lane_reset_sets_no_warning():
    # Zero skew, read count 9: a lane whose reset pointer reaches the reader
    # first shows (0 - 9) mod 16 = 7 words.
    occupancies = [lane_skew.occupancy(0, 9), 1, 2, 1]
    assert occupancies[0] == 7

    free = lane_skew.SkewMonitor()
    free.clock(strobe_read=occupancies)
    free.clock()
    assert free.clock()
    assert free.lane_skew == [6, 0, 1, 0]

    for seen_after in (1, 2):
        monitor = lane_skew.SkewMonitor()
        monitor.clock(strobe_read=occupancies)
        warned = False
        for cycle in range(1, 6):
            warned |= monitor.clock(lanes_down=cycle >= seen_after)
        assert not warned
        assert monitor.register() == 0


def test_band_of_the_crossing():
    skews = [0.0, 0.5, 1.0, 1.5, 2.0, 2.2, 2.3, 2.5, 3.0, 3.5, 4.0, 4.7, 4.8, 5.0, 5.5, 6.0]
    assert lane_skew.band_contradictions(lane_skew.BAND_PS, skews, ppms=(0,)) == []
    assert lane_skew.band_contradictions(lane_skew.BAND_PS, [2.0, 2.3, 4.7, 5.0], ppms=(-200, 200)) == []


def test_band_check_fails_on_wrong_bound():
    assert lane_skew.band_contradictions(900.0, [2.2], ppms=(0,))
    assert lane_skew.band_contradictions(650.0, [2.3], ppms=(0,))


def test_default_limit_band():
    for ppm in (-200, 0, 200):
        period = lane_skew.lane_period(ppm)
        assert lane_skew.band_margin_ps(period) == pytest.approx(270.0 - 1000.0 * ppm * 1e-6, abs=0.01)
        assert 2.26 < lane_skew.never_warns_below(4, period) < 2.28
        assert 4.72 < lane_skew.always_warns_from(4, period) < 4.74

        for skew_words in (0.0, 1.0, 2.0, 2.26):
            for lanes in ([0, 0, 0, skew_words], [0, skew_words / 3, 2 * skew_words / 3, skew_words]):
                assert lane_skew.spreads(lanes, ppm)[1] <= 3
        for skew_words in (4.74, 5.0, 5.5, 5.9):
            for lanes in ([0, skew_words, skew_words, skew_words], [0, skew_words / 3, 2 * skew_words / 3, skew_words]):
                assert lane_skew.spreads(lanes, ppm)[0] >= 4

        # the margins are not larger than derived
        assert lane_skew.spreads([0, 0, 2.28, 2.28], ppm)[1] == 4
        assert lane_skew.spreads([0, 0, 4.72, 4.72], ppm)[0] == 3


# ----------------------------------------------------------------------------
# Runner without pytest
# ----------------------------------------------------------------------------

if __name__ == "__main__":
    import sys
    import traceback

    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    failed = 0
    for test in tests:
        try:
            test()
            print(f"PASS {test.__name__}")
        except Exception:
            failed += 1
            print(f"FAIL {test.__name__}")
            traceback.print_exc()
    print(f"{len(tests) - failed} passed, {failed} failed")
    sys.exit(1 if failed else 0)
