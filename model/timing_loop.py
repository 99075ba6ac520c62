# ============================================================================
# timing_loop.py
# Cycle model of the Mueller-Muller timing loop
# ============================================================================

from sandbank_model import clamp, to_signed

# 3.084 codes a cycle, 199.99 ppm of the 941.18 ps cycle
STEP_LIMIT = 12632
# INTEG within 64 of a limit counts as on the rail (1 ppm)
RAIL_MARGIN = 64
ACC_BITS   = 24
SYMBOLS    = 8


def symbol_fields(soft, dec, index):
    # soft values and decision levels of symbol i
    soft_i = to_signed(soft >> (16 * index), 8)
    soft_q = to_signed(soft >> (16 * index + 8), 8)
    level_i = 2 * ((dec >> (4 * index)) & 3) - 3
    level_q = 2 * ((dec >> (4 * index + 2)) & 3) - 3
    return soft_i, soft_q, level_i, level_q


class TimingLoop:

    def __init__(self, kp_shift=4, ki_shift=10, force_track=True, loop_enable=True,
                 step_limit=STEP_LIMIT, reverse_seeds=True):
        # The rules before the 12,632 limit were step_limit 3 x 4096 without
        # reversed seeds.
        self.kp_shift = kp_shift
        self.ki_shift = ki_shift
        self.force_track = force_track
        self.loop_enable = loop_enable
        self.step_limit = step_limit
        self.reverse_seeds = reverse_seeds
        self.tracking = False
        self.acc = 0
        self.phase = 0
        self.core_reset()

    def core_reset(self):
        # ACC and pll_phase hold through a core reset
        self.integ = 0
        self.pending = 0
        self.input_stage = (0, 0, 0)
        self.term_stage = (0, [0] * (4 * SYMBOLS))
        self.symbol_stage = (0, [0] * SYMBOLS)
        self.gain_stage = (0, 0, 0)
        self.previous = [(0, 0, 0, 0), (0, 0, 0, 0)]
        self.last_f = 0
        self.last_t = 0

    def power_up(self):
        self.acc = 0
        self.phase = 0
        self.core_reset()

    def seed(self, offset):
        # A seed in the direction in which the integrator is past half the
        # limit is taken the other way round the symbol period.
        pending = to_signed(offset, 12) * 4096
        half = self.step_limit // 2
        if self.reverse_seeds and pending > 0 and self.integ > half:
            pending -= 1 << ACC_BITS
        elif self.reverse_seeds and pending < 0 and self.integ < -half:
            pending += 1 << ACC_BITS
        self.pending = pending

    def on_rail(self):
        # INTEG near a limit, with no seed pending
        return abs(self.integ) >= self.step_limit - RAIL_MARGIN and self.pending == 0

    def past_half(self):
        # INTEG beyond half the limit, with no seed pending
        return abs(self.integ) > self.step_limit // 2 and self.pending == 0

    def active(self):
        return (self.tracking or self.force_track) and self.loop_enable and self.pending == 0

    def detector_terms(self, soft, dec):
        # four products of each symbol with its predecessor in the same polarization
        terms = []
        for index in range(SYMBOLS):
            yi, yq, di, dq = symbol_fields(soft, dec, index)
            if index % 4 == 0:
                pyi, pyq, pdi, pdq = self.previous[index // 4]
            else:
                pyi, pyq, pdi, pdq = symbol_fields(soft, dec, index - 1)
            terms.extend((yi * pdi, -pyi * di, yq * pdq, -pyq * dq))
        return terms

    def step(self, valid, soft, dec):
        # pll_phase during this cycle, then the clock edge with this word at the inputs
        output = self.phase

        # output register
        self.phase = (self.acc >> 12) & 0xFFF

        # PI sum and phase accumulation
        gain_valid, proportional, integral = self.gain_stage
        active = self.active()
        use = gain_valid and active
        limit = self.step_limit
        integ = self.integ
        if use:
            integ = clamp(integ + integral, -limit, limit)
        f = clamp(integ + (proportional if use else 0), -limit, limit)
        t = clamp(self.pending, -limit - f, limit - f)
        self.integ = integ
        self.acc = (self.acc + f + t) % (1 << ACC_BITS)
        self.pending -= t
        self.last_f = f
        self.last_t = t

        # adder tree and gain shift
        symbol_valid, sums = self.symbol_stage
        error = sum(sums)
        self.gain_stage = (symbol_valid, (error << 8) >> self.kp_shift, (error << 8) >> self.ki_shift)

        # per-symbol sums
        term_valid, terms = self.term_stage
        self.symbol_stage = (term_valid, [sum(terms[4 * n:4 * n + 4]) for n in range(SYMBOLS)])

        # detector terms and previous symbols
        input_valid, input_soft, input_dec = self.input_stage
        self.term_stage = (input_valid, self.detector_terms(input_soft, input_dec))
        if input_valid:
            self.previous = [symbol_fields(input_soft, input_dec, 3),
                             symbol_fields(input_soft, input_dec, 7)]

        # input register
        self.input_stage = (1 if valid else 0, soft, dec)
        return output


def error_of_word(soft, dec, previous_x, previous_y):
    # detector error e of one word, for checks outside the pipeline
    loop = TimingLoop()
    loop.previous = [previous_x, previous_y]
    return sum(loop.detector_terms(soft, dec))
