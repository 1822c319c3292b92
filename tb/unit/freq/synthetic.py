# ============================================================================
# synthetic.py
# Synthetic bursts for the estimator and interpolator benches
# ============================================================================

import cmath
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..",
                                "model"))

import cases  # noqa: E402
import freq   # noqa: E402

PREAMBLE_SYMBOLS = 32
UW_SYMBOLS = 24
UW_PATTERN = freq.UW_PATTERN
ROLL_OFF = 0.35
SPAN = 12


def raised_cosine(t, alpha=ROLL_OFF):
    if abs(t) < 1e-12:
        return 1.0
    if abs(abs(2 * alpha * t) - 1) < 1e-12:
        return (math.pi / 4) * math.sin(math.pi * t) / (math.pi * t)
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * alpha * t) / (1 - (2 * alpha * t) ** 2)


def root_raised_cosine(t):
    return cases.rrc(t) / cases.rrc(0.0)


PULSES = {"rc": raised_cosine, "rrc": root_raised_cosine}


def pulse_energy(pulse):
    return sum(pulse(m / 2.0) ** 2 for m in range(-2 * SPAN, 2 * SPAN + 1))


def uw_symbols():
    symbols = []
    for k in range(UW_SYMBOLS):
        bits = (UW_PATTERN >> (2 * k)) & 3
        symbols.append(complex(-1 if bits & 2 else 1, -1 if bits & 1 else 1))
    return symbols


def quantize(value, lower=-128, upper=127):
    return max(lower, min(upper, int(math.floor(value + 0.5))))


class Burst:
    """Burst at two samples a symbol, symbol j centred on n_start + 2j + delay."""

    def __init__(self, rng, data_symbols=16, delay=0.0, freq=0.0, phase=0.0,
                 amplitude=40.0, esn0_db=None, n_start=60, tail=40, pulse="rc"):
        self.delay = delay
        self.freq = freq
        self.phase = phase
        preamble = [(1 + 1j) if j % 2 == 0 else -(1 + 1j) for j in range(PREAMBLE_SYMBOLS)]
        data = [complex(rng.choice((1, -1)), rng.choice((1, -1))) for _ in range(data_symbols)]
        self.symbols = preamble + uw_symbols() + data
        self.n_start = n_start
        length = n_start + 2 * len(self.symbols) + tail
        shape = PULSES[pulse]

        # Es counts the symbol's energy over its samples, as the project's cases do
        noise = 0.0
        if esn0_db is not None:
            energy = 2 * amplitude * amplitude * pulse_energy(shape)
            noise = math.sqrt(energy / (2 * 10 ** (esn0_db / 10)))
        self.samples = []
        for n in range(length):
            t = (n - n_start - delay) / 2.0
            first = max(0, int(math.floor(t)) - SPAN)
            last = min(len(self.symbols), int(math.floor(t)) + SPAN + 1)
            value = 0j
            for j in range(first, last):
                value += self.symbols[j] * shape(t - j)
            value *= amplitude * cmath.exp(1j * (2 * math.pi * freq * n / 2 + phase))
            if noise:
                value += complex(rng.gauss(0, noise), rng.gauss(0, noise))
            self.samples.append((quantize(value.real), quantize(value.imag)))

    def uw_end_center(self):
        return self.n_start + 2 * (PREAMBLE_SYMBOLS + UW_SYMBOLS - 1) + self.delay

    def peak(self):
        """Sample of the phase nearest the symbol centres that holds UW symbol 23."""
        return int(math.floor(self.uw_end_center() + 0.5))

    def true_timing(self):
        return self.uw_end_center() - self.peak()

    def true_phase(self, n_peak):
        """Carrier phase at the sampled UW symbol 0, in cycles."""
        n0 = n_peak - 46
        return (self.phase + 2 * math.pi * self.freq * n0 / 2) / (2 * math.pi) % 1.0


def timing_statistic(samples, last, leak=64):
    """Leaky two-sample-per-symbol statistic up to sample index last."""
    stat_i = 0
    stat_q = 0
    for n in range(last + 1):
        x = complex(*samples[n])
        y = complex(*samples[n - 1]) if n > 0 else 0
        sign = 1 if n % 2 == 0 else -1
        term_i = sign * int(abs(x) ** 2)
        term_q = sign * int((x * y.conjugate()).real)
        stat_i = stat_i + term_i - (stat_i >> 6 if leak else 0)
        stat_q = stat_q + term_q - (stat_q >> 6 if leak else 0)
    return stat_i, stat_q


def normalize(stat_i, stat_q):
    biggest = max(abs(stat_i), abs(stat_q))
    shift = max(0, biggest.bit_length() - 11)
    return stat_i >> shift, stat_q >> shift


def estimator_inputs(burst):
    n_peak = burst.peak()
    uw = [burst.samples[n_peak - 46 + 2 * k] for k in range(UW_SYMBOLS)]
    stat_i, stat_q = normalize(*timing_statistic(burst.samples, n_peak + 1))
    return uw, stat_i, stat_q, n_peak
