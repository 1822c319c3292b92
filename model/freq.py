# ============================================================================
# freq.py
# Burst frequency, phase and timing estimate
# ============================================================================

import os
import re

# ----------------------------------------------------------------------------
# Constants
# ----------------------------------------------------------------------------

_PACKAGE = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "rtl", "common",
                        "wasaga_pkg.sv")


def _package_value(name):
    with open(_PACKAGE) as handle:
        match = re.search(r"\b" + name + r"\s*=\s*\d+'h([0-9A-Fa-f_]+)\s*;", handle.read())
    if match is None:
        raise ValueError("%s not found in %s" % (name, _PACKAGE))
    return int(match.group(1).replace("_", ""), 16)


UW_PATTERN = _package_value("UW_PATTERN")
UW_SYMBOLS = 24
LAGS = 8

JOB_TO_ESTIMATE = 255

# Latest cycle after job_valid for the last est_read_valid of a job
READ_DEADLINE = 83

# Mengali-Morelli weights for 24 symbols and 8 lags, times 2**14
LAG_WEIGHTS = (3135, 2795, 2469, 2159, 1863, 1582, 1316, 1065)

# CORDIC angles atan(2**-i) in units of 2**-18 cycle
CORDIC_ITERATIONS = 14
CORDIC_ANGLES = (32768, 19344, 10221, 5188, 2604, 1303, 652, 326,
                 163, 81, 41, 20, 10, 5)

ANGLE_BITS = 18
ANGLE_MASK = (1 << ANGLE_BITS) - 1
CORDIC_BITS = 23


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def uw_quadrant(k):
    """Quadrant q of UW symbol k, the symbol being sqrt(2) exp(j(pi/4 + q pi/2))."""
    bits = (UW_PATTERN >> (2 * k)) & 3
    i_negative = bits >> 1
    q_negative = bits & 1
    return (0, 3, 1, 2)[(i_negative << 1) | q_negative]


def rotate(i, q, quarter_turns):
    """Multiply i + jq by (-j) ** quarter_turns."""
    quarter_turns &= 3
    if quarter_turns == 0:
        return i, q
    if quarter_turns == 1:
        return q, -i
    if quarter_turns == 2:
        return -i, -q
    return -q, i


def cordic_angle(x, y):
    """Vectoring CORDIC, angle of x + jy in units of 2**-18 cycle."""
    limit = 1 << (CORDIC_BITS - 1)
    if x < 0:
        if y >= 0:
            x, y, z = y, -x, 1 << 16
        else:
            x, y, z = -y, x, (1 << ANGLE_BITS) - (1 << 16)
    else:
        z = 0
    for i in range(CORDIC_ITERATIONS):
        x_shift = x >> i
        y_shift = y >> i
        if y >= 0:
            x, y, z = x + y_shift, y - x_shift, z + CORDIC_ANGLES[i]
        else:
            x, y, z = x - y_shift, y + x_shift, z - CORDIC_ANGLES[i]
        assert -limit <= x < limit and -limit <= y < limit
    return z & ANGLE_MASK


# ----------------------------------------------------------------------------
# Estimate
# ----------------------------------------------------------------------------

def correlations(uw_samples):
    """R(m) = sum of z(k) conj(z(k-m)) for m = 1..8, modulation stripped."""
    result = []
    for lag in range(1, LAGS + 1):
        real = 0
        imag = 0
        for k in range(lag, UW_SYMBOLS):
            a_i, a_q = uw_samples[k]
            b_i, b_q = uw_samples[k - lag]
            product_i = a_i * b_i + a_q * b_q
            product_q = a_q * b_i - a_i * b_q
            turns = uw_quadrant(k) - uw_quadrant(k - lag)
            term_i, term_q = rotate(product_i, product_q, turns)
            real += term_i
            imag += term_q
        result.append((real, imag))
    return result


def symbol_sum(uw_samples):
    total_i = 0
    total_q = 0
    for k, (i, q) in enumerate(uw_samples):
        z_i, z_q = rotate(i, q, uw_quadrant(k))
        total_i += z_i
        total_q += z_q
    return total_i, total_q


def frequency(lag_angles):
    accumulator = 0
    previous = 0
    for weight, angle in zip(LAG_WEIGHTS, lag_angles):
        difference = wrap_signed(angle - previous, ANGLE_BITS)
        accumulator += weight * difference
        previous = angle
    freq = (accumulator + (1 << 15)) >> 16
    return max(-(1 << 15), min((1 << 15) - 1, freq))


def estimate(uw_samples, stat_i12, stat_q12, peak_phase):
    """Estimates of one job as the integers of est_freq, est_phase and est_timing.

    uw_samples are the 24 pairs (i8, q8) at carrier samples n_peak - 46 + 2k,
    stat_i12 and stat_q12 the normalized statistic as signed integers, and
    peak_phase is n_peak & 1. freq and timing are returned signed.
    """
    assert len(uw_samples) == UW_SYMBOLS
    for i, q in uw_samples:
        assert -128 <= i < 128 and -128 <= q < 128
    assert -2048 <= stat_i12 < 2048 and -2048 <= stat_q12 < 2048

    # Timing phase
    timing_angle = cordic_angle(stat_i12 << 9, stat_q12 << 9)
    rounded = ((timing_angle + 256) >> 9) & 511
    timing = wrap_signed(-rounded - 256 * (peak_phase & 1), 9)

    # Frequency from the lag angles
    lag_angles = [cordic_angle(real, imag) for real, imag in correlations(uw_samples)]
    freq = frequency(lag_angles)

    # Phase at UW symbol 0, less the pi/4 of the stripped constellation
    sum_i, sum_q = symbol_sum(uw_samples)
    sum_angle = cordic_angle(sum_i << 8, sum_q << 8)
    start = (sum_angle - 46 * freq - (1 << 15)) & ANGLE_MASK
    phase = ((start + 8) >> 4) & 0x3FFF

    return freq, phase, timing
