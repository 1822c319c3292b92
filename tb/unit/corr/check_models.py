#!/usr/bin/env python3
# ============================================================================
# check_models.py
# Property checks of the correlator and timing models
# ============================================================================

import random
import sys
from fractions import Fraction
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / 'model'))

import corr  # noqa: E402
import timing  # noqa: E402
from stream import Carrier, live_stream, unwrap_peak  # noqa: E402

TIMING_TOLERANCE = 0.2


# ----------------------------------------------------------------------------
# Quantizer
# ----------------------------------------------------------------------------

def check_quantizer(quantize=corr.quantize):
    errors = 0
    for x in range(-128, 128):
        exact = Fraction(x, 4) + Fraction(1, 2)
        expected = min(31, max(-32, exact.numerator // exact.denominator))
        if quantize(x) != expected or timing.quantize(x) != expected:
            errors += 1
    return errors


# ----------------------------------------------------------------------------
# Flush of the transposed sums
# ----------------------------------------------------------------------------

def flushed_after(trials=50, seed=3):
    """Update from which a random start gives the same completed sum as zero."""
    rng = random.Random(seed)
    latest = 0
    for _ in range(trials):
        clean = corr.Correlator()
        dirty = corr.Correlator()
        dirty.sums[(0, 0)] = [(rng.randrange(-2048, 2048), rng.randrange(-2048, 2048))
                              for _ in range(corr.UW_SYMBOLS)]
        agree_from = None
        for update in range(1, 3 * corr.UW_SYMBOLS):
            i6 = rng.randrange(-32, 32)
            q6 = rng.randrange(-32, 32)
            reference = clean.update_sums(0, 0, update == 1, i6, q6)
            value = dirty.update_sums(0, 0, False, i6, q6)
            if value != reference:
                agree_from = None
            elif agree_from is None:
                agree_from = update
        if agree_from is None:
            return None
        latest = max(latest, agree_from)
    return latest


# ----------------------------------------------------------------------------
# Ranges
# ----------------------------------------------------------------------------

def largest_sum():
    model = corr.Correlator()
    largest = 0
    for update in range(3 * corr.UW_SYMBOLS):
        for i8, q8 in ((-128, -128), (127, -128), (-128, 127), (127, 127)):
            for phase in (0, 1):
                model.update_sums(0, phase, update == 0, corr.quantize(i8), corr.quantize(q8))
        for sums in model.sums.values():
            for j, (a, b) in enumerate(sums):
                largest = max(largest, abs(a) / (j + 1), abs(b) / (j + 1))
    return largest


def largest_statistic():
    model = timing.TimingStatistic()
    largest = 0
    for update in range(2000):
        stat = model.sample(0, 0, 0, update == 0, -128, -128)
        largest = max(largest, abs(stat[0]), abs(stat[1]))
    return largest


# ----------------------------------------------------------------------------
# Timing angle on 1-slot and 8-slot carriers
# ----------------------------------------------------------------------------

def timing_errors(size, timings, seed, offset_bias=0.0):
    """Detected bursts as (timing, error in samples) for one carrier."""
    rng = random.Random(seed)
    spacing = 420
    frames = ((120 + len(timings) * spacing) >> size) + 1
    bursts = []
    for index, value in enumerate(timings):
        start = 120 + index * spacing
        bursts.append((start, 30, value, rng.uniform(-0.02, 0.02), rng.uniform(0.0, 6.283)))
    entry = Carrier(0, size, [(0, frames)], bursts)
    entry.build(rng, frames + 1)

    correlator = corr.Correlator()
    statistic = timing.TimingStatistic()
    results = []
    last = None
    for cycle, sample in enumerate(live_stream([entry], frames * 32, 0.0, rng)):
        if sample is None:
            continue
        s = sample
        busy = last is not None and s['n'] - last < 200
        found = correlator.sample(cycle, 0, size, s['lane'], s['phase'], s['first'],
                                  s['frame'], s['i8'], s['q8'], busy)
        stat = statistic.sample(0, size, s['phase'], s['first'], s['i8'], s['q8'])
        if found is None:
            continue
        last = s['n']
        peak = unwrap_peak(entry, found['frame'], found['lane'], s['n'])
        burst = min(range(len(bursts)), key=lambda b: abs(entry.peaks[b] - peak))
        truth = entry.peaks[burst] + 2 * bursts[burst][2] - peak + offset_bias
        estimate = timing.timing_offset(stat[0], stat[1], found['phase'])
        error = (estimate - truth + 1.0) % 2.0 - 1.0
        if not -1.0 <= truth < 1.0:
            error = 2.0
        results.append((bursts[burst][2], error))
    return results, len(bursts)


def check_timing(offset_bias=0.0):
    failures = 0
    for size in (0, 3):
        timings = [0.0, 0.25, 0.5] * 3
        results, expected = timing_errors(size, timings, seed=11 + size, offset_bias=offset_bias)
        worst = max((abs(error) for _, error in results), default=2.0)
        print('  %d-slot carrier: %d of %d bursts detected, worst timing error %.3f samples'
              % (1 << size, len(results), expected, worst))
        for value in (0.0, 0.25, 0.5):
            errors = [error for t, error in results if t == value]
            print('    timing %.2f symbol: errors %s'
                  % (value, ' '.join('%+.3f' % error for error in errors)))
        if len(results) != expected or worst > TIMING_TOLERANCE:
            failures += 1
    return failures


def main():
    failed = 0
    passed = 0

    errors = check_quantizer()
    print('quantizer: %d of 256 inputs differ' % errors)
    failed += errors != 0
    passed += errors == 0

    flush = flushed_after()
    print('transposed sums agree with a zero start from update %s' % flush)
    failed += flush != corr.UW_SYMBOLS
    passed += flush == corr.UW_SYMBOLS

    largest = largest_sum()
    print('largest partial sum per term: %.1f (limit 64)' % largest)
    failed += largest > 64
    passed += largest <= 64

    largest = largest_statistic()
    print('largest statistic: %d (limit %d)' % (largest, (1 << 21) + 64))
    failed += largest >= (1 << 21) + 64
    passed += largest < (1 << 21) + 64

    print('timing angle at detection:')
    failures = check_timing()
    failed += failures
    passed += 2 - failures

    print('check_models: %d passed, %d failed' % (passed, failed))
    return 1 if failed else 0


if __name__ == '__main__':
    sys.exit(main())
