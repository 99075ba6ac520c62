# ============================================================================
# lane_skew.py
# Lane skew measure and its crossing band
# ============================================================================

import math

import numpy as np

# ----------------------------------------------------------------------------
# Sizes and bounds
# ----------------------------------------------------------------------------

LANES            = 4
DEPTH            = 8
FIELD_BITS       = 4
SKEW_LIMIT_RESET = 4

LANE_PERIOD_PS   = 1000.0
CORE_PERIOD_PS   = 1e6 / 1062.5
GRAY_BOUND_PS    = 650.0
BIT_SKEW_PS      = 200.0
CORE_SKEW_PS     = 80.0
BAND_PS          = GRAY_BOUND_PS + CORE_SKEW_PS


def lane_period(ppm):
    # positive ppm is a faster lane clock (999.8 ps at +200 ppm)
    return LANE_PERIOD_PS / (1 + ppm * 1e-6)


# ----------------------------------------------------------------------------
# Pointer codes
# ----------------------------------------------------------------------------

def pointer_bits(depth=DEPTH):
    return math.ceil(math.log2(2 * depth))


def gray_code(count, depth=DEPTH):
    biased = (count % (2 * depth)) + (1 << (pointer_bits(depth) - 1)) - depth
    return biased ^ (biased >> 1)


def gray_count(code, depth=DEPTH):
    value = 0
    while code:
        value ^= code
        code >>= 1
    return value - ((1 << (pointer_bits(depth) - 1)) - depth)


def occupancy(write_count, read_count, depth=DEPTH):
    return (write_count - read_count) % (2 * depth)


def occupancy_from_gray(write_gray, read_gray, depth=DEPTH):
    return occupancy(gray_count(write_gray, depth), gray_count(read_gray, depth), depth)


def changed_bit(count, depth=DEPTH):
    # the one Gray bit that the step from count to count + 1 changes
    return (gray_code(count, depth) ^ gray_code(count + 1, depth)).bit_length() - 1


# ----------------------------------------------------------------------------
# Skew measure
# ----------------------------------------------------------------------------

def offsets(occupancies):
    smallest = min(occupancies)
    return [value - smallest for value in occupancies]


def spread(occupancies):
    return max(occupancies) - min(occupancies)


def skew_warning(occupancies, limit):
    return spread(occupancies) >= limit


def lane_skew_word(fields):
    return sum((value & 0xF) << (FIELD_BITS * lane) for lane, value in enumerate(fields))


class SkewMonitor:

    # A common strobe read reaches LANE_SKEW and SKEW_WARN two core cycles
    # after it, and a lane reset seen in either of those cycles drops it,
    # as it drops the other aligner events.

    def __init__(self, limit=SKEW_LIMIT_RESET):
        self.limit = limit
        self.core_reset()

    def core_reset(self):
        self.lane_skew = [0] * LANES
        self.seen = None
        self.held = None

    def register(self):
        return lane_skew_word(self.lane_skew)

    def clock(self, strobe_read=None, lanes_down=False, leaving_down=False):
        # one core cycle: strobe_read gives the four occupancies of a common
        # strobe read in this cycle; returns the SKEW_WARN event of the cycle
        event = self.held is not None and not lanes_down
        warn = event and self.held[1]

        if leaving_down:
            self.lane_skew = [0] * LANES
        elif event:
            self.lane_skew = [max(old, new) for old, new in zip(self.lane_skew, self.held[0])]

        if self.seen is not None and not lanes_down:
            self.held = (offsets(self.seen), spread(self.seen) >= self.limit)
        else:
            self.held = None

        self.seen = list(strobe_read) if strobe_read is not None else None
        return warn


# ----------------------------------------------------------------------------
# Crossing timing
# ----------------------------------------------------------------------------

def pointer_arrivals(strobe_time, period, bit_delays, start_count, words=2 * DEPTH, depth=DEPTH):
    # time at which each pointer step from the strobe word on reaches the
    # first synchronizer stage
    steps = range(words)
    arrivals = [strobe_time + m * period + bit_delays[changed_bit(start_count + m, depth)] for m in steps]
    assert all(later > earlier for earlier, later in zip(arrivals, arrivals[1:]))
    return np.array(arrivals)


def synchronized_counts(arrivals, edges, core_skew):
    # words from the strobe word on that the synchronizer shows at each edge;
    # at a common strobe read this is the lane's occupancy
    sample = np.asarray(edges) + core_skew
    return (arrivals[None, :] < sample[:, None]).sum(axis=1)


def core_edges(phase, count, period=CORE_PERIOD_PS):
    return phase + period * np.arange(count)


def swept_edges(phases, count=14):
    # core edges from every phase of a core period, enough to pass six words
    starts = np.linspace(0.0, CORE_PERIOD_PS, phases, endpoint=False)
    return np.concatenate([core_edges(phase, count) for phase in starts])


def read_edges(counts, depth=DEPTH):
    # edges at which a common strobe read can fall: every lane shows its
    # strobe word and no strobe entry has been rewritten
    counts = np.asarray(counts)
    return (counts >= 1).all(axis=0) & (counts <= depth).all(axis=0)


# ----------------------------------------------------------------------------
# Band
# ----------------------------------------------------------------------------

# Delay patterns of one Gray bus, per bit: both ends of the bound, its
# middle, and a 200 ps spread of bits at each end.
DELAY_PATTERNS = (
    (0.0, 0.0, 0.0, 0.0),
    (650.0, 650.0, 650.0, 650.0),
    (325.0, 325.0, 325.0, 325.0),
    (450.0, 650.0, 520.0, 580.0),
    (200.0, 0.0, 130.0, 70.0),
)

EXTREME_PATTERNS = DELAY_PATTERNS[:2]


def band(skew_words, period, bound_ps=BAND_PS):
    # occupancy difference of two lanes x words apart, lowest and highest
    return math.floor(skew_words - bound_ps / period), math.ceil(skew_words + bound_ps / period)


def never_warns_below(limit, period, bound_ps=BAND_PS):
    # skew in lane words up to which the spread stays below the limit
    return limit - 1 - bound_ps / period


def always_warns_from(limit, period, bound_ps=BAND_PS):
    return limit + bound_ps / period


def band_margin_ps(period, bound_ps=BAND_PS):
    # room left at two and at five words of skew for the default limit
    return period - bound_ps


def lane_counts(strobe_time, period, pattern, start_count, core_skew, edges):
    assert 0.0 <= min(pattern) and max(pattern) <= GRAY_BOUND_PS
    assert max(pattern) - min(pattern) <= BIT_SKEW_PS
    arrivals = pointer_arrivals(strobe_time, period, pattern, start_count)
    return synchronized_counts(arrivals, edges, core_skew)


def pair_differences(skew_words, ppm, patterns=DELAY_PATTERNS, phases=160, start_counts=(0, 5)):
    # every occupancy difference (early less late) of two lanes at any edge
    # where a common strobe read can fall, over delays, core skew and phase
    period = lane_period(ppm)
    edges = swept_edges(phases)
    found = set()
    for start in start_counts:
        early_options = {}
        late_options = {}
        for index, pattern in enumerate(patterns):
            for core_skew in (0.0, CORE_SKEW_PS):
                early_options[index, core_skew] = lane_counts(0.0, period, pattern, start, core_skew, edges)
                late_options[index, core_skew] = lane_counts(skew_words * period, period, pattern, start + 3, core_skew, edges)
        for (_, early_skew), early in early_options.items():
            for (_, late_skew), late in late_options.items():
                if early_skew and late_skew:
                    continue
                usable = read_edges([early, late])
                found.update(int(value) for value in np.unique(early[usable] - late[usable]))
    return found


def band_contradictions(bound_ps, skews, ppms=(-200, 0, 200)):
    # points at which the differences that the sweep finds are not exactly
    # the integers of the band
    wrong = []
    for ppm in ppms:
        for skew_words in skews:
            low, high = band(skew_words, lane_period(ppm), bound_ps)
            found = pair_differences(skew_words, ppm)
            if found != set(range(low, high + 1)):
                wrong.append((ppm, skew_words, (low, high), sorted(found)))
    return wrong


def spreads(lane_words, ppm, patterns=EXTREME_PATTERNS, phases=240):
    # smallest and largest spread of four lanes at any edge where a common
    # strobe read can fall, over every pattern and core skew of each lane
    period = lane_period(ppm)
    edges = swept_edges(phases)
    choices = []
    for lane, words in enumerate(lane_words):
        options = []
        for pattern in patterns:
            for core_skew in (0.0, CORE_SKEW_PS):
                options.append(lane_counts(words * period, period, pattern, 3 * lane, core_skew, edges))
        choices.append(options)

    # every combination of the lanes' options at once, one axis per lane
    shape = [len(options) for options in choices]
    grids = []
    for lane, options in enumerate(choices):
        view = [1] * LANES + [len(edges)]
        view[lane] = shape[lane]
        grids.append(np.array(options).reshape(view))
    largest_count = np.maximum(np.maximum(grids[0], grids[1]), np.maximum(grids[2], grids[3]))
    smallest_count = np.minimum(np.minimum(grids[0], grids[1]), np.minimum(grids[2], grids[3]))
    usable = (smallest_count >= 1) & (largest_count <= DEPTH)
    values = (largest_count - smallest_count)[usable]
    return int(values.min()), int(values.max())
