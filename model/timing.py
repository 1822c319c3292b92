# ============================================================================
# timing.py
# Bit-accurate model of the timing statistic
# ============================================================================

import math

CARRIERS = 32
STAT_BITS = 23
TERM_SHIFT = 4
LEAK_SHIFT = 6
LIVE_TO_STAT = 8


def quantize(x8):
    """8-bit sample to 6 bits: add 2, shift right by 2, saturate to 31."""
    assert -128 <= x8 < 128
    return min((x8 + 2) >> 2, 31)


class TimingStatistic:
    """One call of sample() per live sample, in the order of the live cycles."""

    def __init__(self):
        self.sum_i = [0] * CARRIERS
        self.sum_q = [0] * CARRIERS
        self.previous = [(0, 0)] * CARRIERS
        self.seen = [False] * CARRIERS

    def reset(self):
        self.seen = [False] * CARRIERS

    def sample(self, carrier, size, phase, first, i8, q8):
        i6 = quantize(i8)
        q6 = quantize(q8)

        # Restart on the first sample or on a carrier not seen since reset
        restart = first or not self.seen[carrier]
        previous_i, previous_q = (0, 0) if restart else self.previous[carrier]
        self.previous[carrier] = (i6, q6)
        self.seen[carrier] = True

        # Terms, sign (-1)^k from the sample phase
        power = i6 * i6 + q6 * q6
        product = i6 * previous_i + q6 * previous_q
        if phase & 1:
            power = -power
            product = -product
        term_i = power << TERM_SHIFT
        term_q = product << TERM_SHIFT

        # Leaky sums, arithmetic shift for the leak
        if restart:
            sum_i = term_i
            sum_q = term_q
        else:
            sum_i = self.sum_i[carrier]
            sum_q = self.sum_q[carrier]
            sum_i = sum_i + term_i - (sum_i >> LEAK_SHIFT)
            sum_q = sum_q + term_q - (sum_q >> LEAK_SHIFT)
        limit = 1 << (STAT_BITS - 1)
        assert -limit <= sum_i < limit and -limit <= sum_q < limit
        self.sum_i[carrier] = sum_i
        self.sum_q[carrier] = sum_q
        return sum_i, sum_q


def timing_offset(stat_i, stat_q, peak_phase):
    """Symbol instant relative to the peak sample, in samples, in [-1, 1)."""
    if stat_i == 0 and stat_q == 0:
        return 0.0
    offset = -math.atan2(stat_q, stat_i) / math.pi - (peak_phase & 1)
    return (offset + 1.0) % 2.0 - 1.0
