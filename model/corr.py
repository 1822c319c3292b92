# ============================================================================
# corr.py
# Bit-accurate model of the UW correlator
# ============================================================================

import re
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent

CARRIERS = 32
UW_SYMBOLS = 24
SUM_BITS = 12
METRIC_BITS = 13
WARMUP_SAMPLES = 2 * UW_SYMBOLS
LIVE_TO_DETECT = 8
BUSY_SAMPLE_CYCLE = 7
THRESHOLD_SAMPLE_CYCLE = 6


def package_value(name):
    text = (ROOT / 'rtl' / 'common' / 'wasaga_pkg.sv').read_text()
    match = re.search(name + r"\s*=\s*\d+'[hd]([0-9A-Fa-f_]+)", text)
    if match is None:
        raise RuntimeError(name + ' not found in wasaga_pkg.sv')
    digits = match.group(1).replace('_', '')
    base = 16 if ("'h" in match.group(0)) else 10
    return int(digits, base)


UW_PATTERN = package_value('UW_PATTERN')
THRESHOLD_RESET = package_value('THRESHOLD_RESET')


def uw_signs(pattern=UW_PATTERN):
    """(a, b) per UW symbol k, symbol = a + jb with a, b in {+1, -1}."""
    signs = []
    for k in range(UW_SYMBOLS):
        a = -1 if (pattern >> (2 * k + 1)) & 1 else 1
        b = -1 if (pattern >> (2 * k)) & 1 else 1
        signs.append((a, b))
    return signs


def quantize(x8):
    """8-bit sample to 6 bits: add 2, shift right by 2, saturate to 31."""
    assert -128 <= x8 < 128
    return min((x8 + 2) >> 2, 31)


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


class Correlator:
    """One call of sample() per live sample, in the order of the live cycles.

    busy is detect_hold[carrier] in cycle BUSY_SAMPLE_CYCLE after the live
    cycle, and threshold must hold detect_threshold of cycle
    THRESHOLD_SAMPLE_CYCLE, the cycles in which the hardware samples them.
    """

    def __init__(self, threshold=THRESHOLD_RESET, pattern=UW_PATTERN):
        self.threshold = threshold
        self.signs = uw_signs(pattern)
        self.sums = {}
        self.count = [0] * CARRIERS
        self.visited = [0] * CARRIERS
        self.last_metric = [0] * CARRIERS
        self.rising = [False] * CARRIERS
        self.held_off = 0

    def reset(self):
        self.count = [0] * CARRIERS
        self.visited = [0] * CARRIERS

    def terms(self, i6, q6):
        total = i6 + q6
        difference = i6 - q6
        terms = []
        for a, b in self.signs:
            term_i = a * i6 + b * q6
            term_q = a * q6 - b * i6
            assert term_i in (total, -total, difference, -difference)
            terms.append((term_i, term_q))
        return terms

    def update_sums(self, carrier, phase, clear, i6, q6):
        old = self.sums.get((carrier, phase))
        if clear or old is None:
            assert clear, 'read of an entry not written since the first sample'
            old = [(0, 0)] * UW_SYMBOLS
        terms = self.terms(i6, q6)
        new = [terms[0]]
        for j in range(1, UW_SYMBOLS):
            new.append((wrap(old[j - 1][0] + terms[j][0], SUM_BITS),
                        wrap(old[j - 1][1] + terms[j][1], SUM_BITS)))
        self.sums[(carrier, phase)] = new
        return new[UW_SYMBOLS - 1]

    def sample(self, edge, carrier, size, lane, phase, first, frame, i8, q8, busy):
        i6 = quantize(i8)
        q6 = quantize(q8)

        # Warm-up count and visited phases
        count = 0 if first else self.count[carrier]
        visited = 0 if first else self.visited[carrier]
        self.count[carrier] = min(count + 1, WARMUP_SAMPLES)
        self.visited[carrier] = visited | (1 << phase)
        clear = not (visited >> phase) & 1

        # Completed sum and metric
        sum_i, sum_q = self.update_sums(carrier, phase, clear, i6, q6)
        metric = abs(sum_i) + abs(sum_q)

        # Local maximum of the previous sample
        peak_metric = self.last_metric[carrier]
        peak_rising = self.rising[carrier]
        self.last_metric[carrier] = metric
        self.rising[carrier] = metric > peak_metric
        found = (peak_rising and peak_metric >= metric
                 and peak_metric >= self.threshold
                 and count >= WARMUP_SAMPLES)
        if found and busy:
            self.held_off += 1
        if not found or busy:
            return None

        # Peak sample is the previous one of the carrier
        if lane == 0:
            peak_lane = (1 << size) - 1
            peak_frame = (frame - 1) & 0xFF
        else:
            peak_lane = lane - 1
            peak_frame = frame
        return {
            'carrier': carrier,
            'phase': phase ^ 1,
            'frame': peak_frame,
            'lane': peak_lane,
            'metric': peak_metric,
            'edge': edge + LIVE_TO_DETECT,
        }
