# ============================================================================
# bursts.py
# Burst waveforms at two samples a symbol
# ============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parents[3] / 'model'))

from corr import uw_signs  # noqa: E402

PREAMBLE_SYMBOLS = 32
UW_SYMBOLS = 24
ROLL_OFF = 0.35
PULSE_SPAN = 8
AMPLITUDE = 40.0


def raised_cosine(t):
    if abs(t) < 1e-9:
        return 1.0
    edge = 1.0 / (2.0 * ROLL_OFF)
    if abs(abs(t) - edge) < 1e-9:
        return (math.pi / 4.0) * math.sin(math.pi * t) / (math.pi * t)
    sinc = math.sin(math.pi * t) / (math.pi * t)
    return sinc * math.cos(math.pi * ROLL_OFF * t) / (1.0 - (2.0 * ROLL_OFF * t) ** 2)


def burst_symbols(rng, data_symbols):
    symbols = []
    for n in range(PREAMBLE_SYMBOLS):
        level = 1 if n % 2 == 0 else -1
        symbols.append((level, level))
    symbols.extend(uw_signs())
    for _ in range(data_symbols):
        symbols.append((rng.choice((1, -1)), rng.choice((1, -1))))
    return symbols


def clip8(value):
    return max(-128, min(127, int(math.floor(value + 0.5))))


def carrier_samples(rng, total, bursts, snr_db=12.0):
    """Sample stream of one carrier.

    bursts holds (start_sample, data_symbols, timing, freq, phase): the burst's
    symbol 0 lies at start_sample + 2 * timing, timing in symbols, freq in
    cycles a symbol. Returns the 8-bit samples and, per burst, the sample
    index that holds UW symbol 23 at timing 0.
    """
    real = [0.0] * total
    imag = [0.0] * total
    peaks = []
    for start, data_symbols, timing, freq, phase in bursts:
        symbols = burst_symbols(rng, data_symbols)
        for n, (a, b) in enumerate(symbols):
            centre = start / 2.0 + n + timing
            first = max(0, int(2 * (centre - PULSE_SPAN)))
            last = min(total, int(2 * (centre + PULSE_SPAN)) + 1)
            for k in range(first, last):
                p = AMPLITUDE * raised_cosine(k / 2.0 - centre)
                angle = 2.0 * math.pi * freq * (k / 2.0 - start / 2.0) + phase
                c = math.cos(angle)
                s = math.sin(angle)
                real[k] += p * (a * c - b * s)
                imag[k] += p * (a * s + b * c)
        peaks.append(start + 2 * (PREAMBLE_SYMBOLS + UW_SYMBOLS - 1))

    # Noise at the given Es/N0 per rail
    sigma = math.sqrt(2.0 * AMPLITUDE ** 2 / (2.0 * 10.0 ** (snr_db / 10.0)))
    samples = []
    for k in range(total):
        samples.append((clip8(real[k] + rng.gauss(0.0, sigma)),
                        clip8(imag[k] + rng.gauss(0.0, sigma))))
    return samples, peaks
