# ============================================================================
# sandbank_model.py
# Bit-exact model of the acquisition engine
# ============================================================================

import math

# ----------------------------------------------------------------------------
# Sizes and number formats
# ----------------------------------------------------------------------------

LANE_SAMPLES   = 16
SAMPLE_BITS    = 6
CAPTURE_WORDS  = 64
CAPTURE_POINTS = CAPTURE_WORDS * LANE_SAMPLES
FFT_POINTS     = 256
FFT_STAGES     = 8
BANK_WORDS     = FFT_POINTS // 2
FRAME_STEP     = 128
BIN_PAIRS      = 64
BAND_EDGE_BASE = 192
MAX_FRAMES     = 7
CORDIC_STEPS   = 16

BASIS_NAMES = ("S0+S1", "S0-S1", "S0+S2", "S0-S2", "S0+S3", "S0-S3")
FIELD_NAMES = ("XX.re", "XX.im", "YY.re", "YY.im", "XY.re", "XY.im", "YX.re", "YX.im")


def spec_round(value):
    return math.floor(value + 0.5)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    if value >> (bits - 1):
        value -= 1 << bits
    return value


def clamp(value, low, high):
    return max(low, min(high, value))


def sat16(value):
    return clamp(value, -32768, 32767)


def bitrev8(value):
    return int(f"{value & 0xFF:08b}"[::-1], 2)


# ----------------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------------

def window_table():
    return [spec_round(4095 * math.sin(math.pi * (n + 0.5) / 256) ** 2) for n in range(128)]


def twiddle_table():
    table = []
    for e in range(128):
        wr = clamp(spec_round(32768 * math.cos(2 * math.pi * e / 256)), -32768, 32767)
        wi = clamp(spec_round(-32768 * math.sin(2 * math.pi * e / 256)), -32768, 32767)
        table.append((wr, wi))
    return table


def cordic_table():
    return [spec_round(math.atan(2.0 ** -i) * 65536 / (2 * math.pi)) for i in range(CORDIC_STEPS)]


WINDOW  = window_table()
TWIDDLE = twiddle_table()
ATAN    = cordic_table()


def window_weight(n):
    return WINDOW[n] if n < 128 else WINDOW[255 - n]


# ----------------------------------------------------------------------------
# Capture
# ----------------------------------------------------------------------------

def unpack_lane_word(word):
    return [to_signed(word >> (SAMPLE_BITS * k), SAMPLE_BITS) for k in range(LANE_SAMPLES)]


def pack_lane_word(samples):
    word = 0
    for k, sample in enumerate(samples):
        word |= (sample & 0x3F) << (SAMPLE_BITS * k)
    return word


def capture_word(in_phase_word, quadrature_word):
    word = 0
    for k in range(LANE_SAMPLES):
        word |= ((in_phase_word >> (6 * k)) & 0x3F) << (12 * k)
        word |= ((quadrature_word >> (6 * k)) & 0x3F) << (12 * k + 6)
    return word


def capture_points(words):
    # one capture buffer word (bits [255:192] zero) per aligned word
    points = []
    for word in words:
        for k in range(LANE_SAMPLES):
            points.append((to_signed(word >> (12 * k), 6), to_signed(word >> (12 * k + 6), 6)))
    return points


def capture_lanes(aligned_words):
    # aligned_words: 64 tuples of four 96-bit lane words, starting at a strobe word
    x_words = [capture_word(lanes[0], lanes[1]) for lanes in aligned_words[:CAPTURE_WORDS]]
    y_words = [capture_word(lanes[2], lanes[3]) for lanes in aligned_words[:CAPTURE_WORDS]]
    return x_words, y_words


def windowed_frame(points, frame):
    result = []
    for n in range(FFT_POINTS):
        re, im = points[FRAME_STEP * frame + n]
        weight = window_weight(n)
        result.append(((re * weight) >> 2, (im * weight) >> 2))
    return result


# ----------------------------------------------------------------------------
# FFT
# ----------------------------------------------------------------------------

def butterfly(a, b, n, stage, twiddle=TWIDDLE):
    top = (sat16((a[0] + b[0] + 1) >> 1), sat16((a[1] + b[1] + 1) >> 1))
    wr, wi = twiddle[(n >> stage) << stage]
    dr = a[0] - b[0]
    di = a[1] - b[1]
    bottom = (sat16((dr * wr - di * wi + (1 << 15)) >> 16),
              sat16((dr * wi + di * wr + (1 << 15)) >> 16))
    return top, bottom


def load_bank(points):
    return [(points[w], points[w + 128]) for w in range(BANK_WORDS)]


def unload_bank(bank):
    return [word[0] for word in bank] + [word[1] for word in bank]


def pack_bank_word(word):
    value = 0
    for half, (re, im) in enumerate(word):
        value |= ((re & 0xFFFF) | ((im & 0xFFFF) << 16)) << (32 * half)
    return value


def fft_stage(bank, stage, twiddle=TWIDDLE):
    # Words j and j+64 give butterflies j and j+64, written to words 2j and 2j+1
    result = [None] * BANK_WORDS
    for j in range(64):
        low = bank[j]
        high = bank[j + 64]
        top_low, bottom_low = butterfly(low[0], low[1], j, stage, twiddle)
        top_high, bottom_high = butterfly(high[0], high[1], j + 64, stage, twiddle)
        result[2 * j] = (top_low, top_high)
        result[2 * j + 1] = (bottom_low, bottom_high)
    return result


def fft_history(points, twiddle=TWIDDLE):
    # bank 0 as loaded, then the bank written by each stage (1, 0, 1, ... 0)
    history = [load_bank(points)]
    for stage in range(FFT_STAGES):
        history.append(fft_stage(history[-1], stage, twiddle))
    return history


def fft(points, twiddle=TWIDDLE):
    # position p holds bin bitrev8(p), scaled by 1/256
    return unload_bank(fft_history(points, twiddle)[-1])


def fft_reference_order(points, twiddle=TWIDDLE):
    # same recursion on the point array, without the bank layout
    current = list(points)
    for stage in range(FFT_STAGES):
        following = [None] * FFT_POINTS
        for n in range(128):
            top, bottom = butterfly(current[n], current[n + 128], n, stage, twiddle)
            following[2 * n] = top
            following[2 * n + 1] = bottom
        current = following
    return current


def spectrum_bins(positions):
    bins = [None] * FFT_POINTS
    for p, value in enumerate(positions):
        bins[bitrev8(p)] = value
    return bins


# ----------------------------------------------------------------------------
# Band-edge products and tone memory
# ----------------------------------------------------------------------------

def conj_product(a, b):
    return (a[0] * b[0] + a[1] * b[1], a[1] * b[0] - a[0] * b[1])


def band_edge_products(x_positions, y_positions):
    words = []
    for j in range(BIN_PAIRS):
        k = BAND_EDGE_BASE + j
        xk = x_positions[bitrev8(k)]
        xj = x_positions[bitrev8(j)]
        yk = y_positions[bitrev8(k)]
        yj = y_positions[bitrev8(j)]
        fields = []
        for product in (conj_product(xk, xj), conj_product(yk, yj),
                        conj_product(xk, yj), conj_product(yk, xj)):
            fields.extend((part + 32) >> 6 for part in product)
        words.append(fields)
    return words


def accumulate_tone_memory(memory, products, first):
    # fields are kept as 32-bit unsigned words, as stored
    if first:
        return [[field & 0xFFFFFFFF for field in word] for word in products]
    return [[(old + new) & 0xFFFFFFFF for old, new in zip(old_word, new_word)]
            for old_word, new_word in zip(memory, products)]


def pack_tone_word(word):
    value = 0
    for index, field in enumerate(word):
        value |= (field & 0xFFFFFFFF) << (32 * index)
    return value


# ----------------------------------------------------------------------------
# Tone estimate
# ----------------------------------------------------------------------------

def tone_sums(memory):
    # Sxx, Syy, Sxy, Syx as (re, im), each a 38-bit signed sum
    sums = [sum(to_signed(word[field], 32) for word in memory) for field in range(8)]
    return [(sums[2 * c], sums[2 * c + 1]) for c in range(4)]


def stokes_bases(sums):
    sxx, syy, sxy, syx = sums
    s0 = (sxx[0] + syy[0], sxx[1] + syy[1])
    s1 = (sxx[0] - syy[0], sxx[1] - syy[1])
    s2 = (sxy[0] + syx[0], sxy[1] + syx[1])
    s3 = (-(sxy[1] - syx[1]), sxy[0] - syx[0])
    bases = []
    for component in (s1, s2, s3):
        bases.append((s0[0] + component[0], s0[1] + component[1]))
        bases.append((s0[0] - component[0], s0[1] - component[1]))
    return bases


def cordic(re, im, table=ATAN):
    # vectoring mode, returns the final 34-bit x and the 16-bit angle
    x = to_signed(re >> 8, 32)
    y = to_signed(im >> 8, 32)
    z = 0
    if x < 0:
        x = -x
        y = -y
        z = 32768
    for i in range(CORDIC_STEPS):
        if y >= 0:
            x, y, z = x + (y >> i), y - (x >> i), z + table[i]
        else:
            x, y, z = x - (y >> i), y + (x >> i), z - table[i]
        x = to_signed(x, 34)
        y = to_signed(y, 34)
        z &= 0xFFFF
    return x, z


def tone_magnitude(x):
    return (x >> 2) & 0xFFFFFFFF


def tone_phase(z):
    return (z >> 4) & 0xFFF


def select_tone(bases, compare_full_x=False):
    # largest magnitude wins, the first one on a tie
    results = [cordic(re, im) for re, im in bases]
    keys = [x if compare_full_x else tone_magnitude(x) for x, z in results]
    best = keys.index(max(keys))
    x, z = results[best]
    return {
        "magnitude": tone_magnitude(x),
        "phase":     tone_phase(z),
        "basis":     best,
        "cordic":    results,
    }


# ----------------------------------------------------------------------------
# Window of F frames
# ----------------------------------------------------------------------------

def run_window(aligned_words, frames, twiddle=TWIDDLE, compare_full_x=False):
    frames = clamp(frames, 1, MAX_FRAMES)
    x_words, y_words = capture_lanes(aligned_words)
    x_points = capture_points(x_words)
    y_points = capture_points(y_words)

    memory = None
    spectra = []
    for frame in range(frames):
        x_spectrum = fft(windowed_frame(x_points, frame), twiddle)
        y_spectrum = fft(windowed_frame(y_points, frame), twiddle)
        spectra.append((x_spectrum, y_spectrum))
        products = band_edge_products(x_spectrum, y_spectrum)
        memory = accumulate_tone_memory(memory, products, frame == 0)

    sums = tone_sums(memory)
    bases = stokes_bases(sums)
    tone = select_tone(bases, compare_full_x)
    tone.update({
        "frames":  frames,
        "sums":    sums,
        "bases":   bases,
        "memory":  memory,
        "spectra": spectra,
        "capture": (x_words, y_words),
    })
    return tone


# ----------------------------------------------------------------------------
# Acquisition state
# ----------------------------------------------------------------------------

ACQUIRE = 0
TRACK   = 1

# Reseed in TRACK: tone phase beyond 1/16 UI
RESEED_BOUND = 256


class AcquisitionState:

    def __init__(self, thresh_hi=0x00100000, thresh_lo=0x00080000, lower_count=2, phase_trim=0):
        self.thresh_hi = thresh_hi
        self.thresh_lo = thresh_lo
        self.lower_count = max(lower_count, 1)
        self.phase_trim = phase_trim
        self.state = ACQUIRE
        self.low_windows = 0

    def drop(self):
        # aligner left ALIGNED, lane reset or core reset
        self.state = ACQUIRE
        self.low_windows = 0

    def window(self, magnitude, phase, used=True, on_rail=False):
        # returns the seed offset when the state changes to TRACK, or of a
        # reseed in TRACK, else None
        if not used:
            return None
        offset = (phase + self.phase_trim) % 4096
        if self.state == ACQUIRE:
            if magnitude > self.thresh_hi:
                self.state = TRACK
                self.low_windows = 0
                return offset
            return None
        if magnitude < self.thresh_lo:
            self.low_windows += 1
            if self.low_windows >= self.lower_count:
                self.state = ACQUIRE
                self.low_windows = 0
            return None
        self.low_windows = 0
        # With the integrator on its rail the loop cannot remove an error in
        # the rail's direction, so a window outside the lock bound reseeds.
        if on_rail and RESEED_BOUND < offset < 4096 - RESEED_BOUND:
            return offset
        return None
