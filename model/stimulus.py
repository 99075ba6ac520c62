# ============================================================================
# stimulus.py
# Dual-polarization 16QAM lane streams and symbol words
# ============================================================================

import math

import numpy as np

from sandbank_model import CAPTURE_WORDS, LANE_SAMPLES, pack_lane_word

SAMPLES_PER_SYMBOL = 4
PERIOD_SYMBOLS     = 256
PERIOD_SAMPLES     = PERIOD_SYMBOLS * SAMPLES_PER_SYMBOL
QAM_LEVELS         = np.array([-3, -1, 1, 3])
SOFT_SCALE         = 32


# ----------------------------------------------------------------------------
# Lane streams
# ----------------------------------------------------------------------------

def qam16(rng, count):
    return rng.choice(QAM_LEVELS, count) + 1j * rng.choice(QAM_LEVELS, count)


def pulse_spectrum(freq, rolloff, root):
    # raised-cosine spectrum over freq in cycles a symbol, the band edge excluded at zero roll-off
    magnitude = np.abs(freq)
    low = (1 - rolloff) / 2
    high = (1 + rolloff) / 2
    spectrum = np.zeros_like(magnitude)
    spectrum[magnitude < low] = 1.0
    if rolloff > 0:
        edge = (magnitude >= low) & (magnitude <= high)
        spectrum[edge] = 0.5 * (1 + np.cos(np.pi / rolloff * (magnitude[edge] - low)))
    return np.sqrt(spectrum) if root else spectrum


def channel_field(rng, rolloff, delay_ui, dgd_ui=0.0, psp_angle_deg=45.0, psp_phase_deg=0.0, root=True):
    # one period of the received X and Y fields, delay and DGD applied as circular filters
    impulses = np.zeros((2, PERIOD_SAMPLES), dtype=complex)
    impulses[0, ::SAMPLES_PER_SYMBOL] = qam16(rng, PERIOD_SYMBOLS)
    impulses[1, ::SAMPLES_PER_SYMBOL] = qam16(rng, PERIOD_SYMBOLS)
    spectra = np.fft.fft(impulses, axis=1)

    freq = np.fft.fftfreq(PERIOD_SAMPLES) * SAMPLES_PER_SYMBOL
    shaping = pulse_spectrum(freq, rolloff, root) * np.exp(-2j * np.pi * freq * delay_ui)

    theta = math.radians(psp_angle_deg)
    delta = math.radians(psp_phase_deg)
    slow = np.array([math.cos(theta), math.sin(theta) * np.exp(1j * delta)])
    fast = np.array([-math.sin(theta) * np.exp(-1j * delta), math.cos(theta)])
    basis = np.stack([slow, fast], axis=1)
    half = np.pi * freq * dgd_ui

    principal = basis.conj().T @ spectra
    principal[0] *= np.exp(-1j * half)
    principal[1] *= np.exp(1j * half)
    return np.fft.ifft(basis @ principal * shaping, axis=1)


def quantize(field, rms_lsb):
    # scale to the given RMS per real component and round to 6-bit two's complement
    components = np.concatenate([field.real.ravel(), field.imag.ravel()])
    scale = rms_lsb / np.sqrt(np.mean(components ** 2))
    levels = np.floor(np.stack([field.real, field.imag], axis=1) * scale + 0.5)
    clipped = int(np.sum((levels < -32) | (levels > 31)))
    return np.clip(levels, -32, 31).astype(int), clipped


def lane_words(samples):
    # samples[polarization][component][index] -> 64 aligned words of four lane words
    lanes = [samples[0][0], samples[0][1], samples[1][0], samples[1][1]]
    words = []
    for w in range(CAPTURE_WORDS):
        span = slice(LANE_SAMPLES * w, LANE_SAMPLES * (w + 1))
        words.append(tuple(pack_lane_word([int(v) for v in lane[span]]) for lane in lanes))
    return words


# ----------------------------------------------------------------------------
# Symbol words
# ----------------------------------------------------------------------------

def slicer(value):
    if value < -2 * SOFT_SCALE:
        return 0
    if value < 0:
        return 1
    if value < 2 * SOFT_SCALE:
        return 2
    return 3


class SymbolSource:
    # Soft values are level x 32 plus the first-order ISI of a timing error and noise

    def __init__(self, rng, noise_lsb):
        self.rng = rng
        self.noise = noise_lsb
        self.levels = [list(qam16(rng, 2)) for _ in range(2)]
        self.first = True

    def next_levels(self, polarization):
        stream = self.levels[polarization]
        stream.extend(qam16(self.rng, 4))
        window = stream[-6:]
        self.levels[polarization] = stream[-2:]
        return window

    def word(self, timing_error_ui):
        slope = SOFT_SCALE * math.sin(2 * math.pi * timing_error_ui) / (2 * math.pi)
        soft = 0
        dec = 0
        for polarization in range(2):
            window = self.next_levels(polarization)
            for n in range(4):
                index = 4 * polarization + n
                level = window[n + 1]
                isi = slope * (window[n + 2] - window[n])
                noise = self.rng.normal(0, self.noise, 2)
                value = level * SOFT_SCALE + isi
                parts = [max(-128, min(127, math.floor(value.real + noise[0] + 0.5))),
                         max(-128, min(127, math.floor(value.imag + noise[1] + 0.5)))]
                if self.first and n == 0:
                    # first word after reset: X0 and Y0 zero, so the reset predecessors add nothing
                    parts = [0, 0]
                soft |= ((parts[0] & 0xFF) | ((parts[1] & 0xFF) << 8)) << (16 * index)
                dec |= (slicer(parts[0]) | (slicer(parts[1]) << 2)) << (4 * index)
        self.first = False
        return soft, dec

    def garbage(self):
        return int.from_bytes(self.rng.bytes(16), "little"), int.from_bytes(self.rng.bytes(4), "little")
