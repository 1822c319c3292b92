#!/usr/bin/env python3
# ============================================================================
# accuracy.py
# Estimator error on synthetic bursts
# ============================================================================

import argparse
import math
import os
import random
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
sys.path.insert(0, os.path.join(HERE, "..", "..", "..", "model"))
sys.path.insert(0, HERE)

import freq       # noqa: E402
import synthetic  # noqa: E402
import timing     # noqa: E402


def wrap(value, period):
    return (value + period / 2) % period - period / 2


def statistic(samples, last):
    """Timing statistic of the timing model, normalized to 12 bits."""
    model = timing.TimingStatistic()
    stat_i = stat_q = 0
    for n in range(last + 1):
        i8, q8 = samples[n]
        stat_i, stat_q = model.sample(0, 0, n & 1, n == 0, i8, q8)
    shift = max(0, max(abs(stat_i), abs(stat_q)).bit_length() - 11)
    return stat_i >> shift, stat_q >> shift


def run(delay_symbols, count, esn0_db, rng, pulse):
    freq_errors = []
    phase_errors = []
    timing_errors = []
    model_differences = []
    for _ in range(count):
        burst = synthetic.Burst(rng, delay=2 * delay_symbols, freq=rng.uniform(-0.02, 0.02),
                                phase=rng.uniform(0, 2 * math.pi), esn0_db=esn0_db,
                                pulse=pulse)
        n_peak = burst.peak()
        uw = [burst.samples[n_peak - 46 + 2 * k] for k in range(freq.UW_SYMBOLS)]
        stat_i, stat_q = statistic(burst.samples, n_peak + 1)
        est_freq, est_phase, est_timing = freq.estimate(uw, stat_i, stat_q, n_peak & 1)

        freq_errors.append(est_freq / 65536 - burst.freq)
        phase_errors.append(wrap(est_phase / 16384 - burst.true_phase(n_peak), 1.0))
        timing_errors.append(wrap(est_timing / 256 - burst.true_timing(), 2.0))
        reference = timing.timing_offset(stat_i, stat_q, n_peak & 1)
        model_differences.append(abs(wrap(est_timing / 256 - reference, 2.0)) * 256)

    def rms(values):
        return math.sqrt(sum(v * v for v in values) / len(values))

    return (rms(freq_errors), rms(phase_errors) * 360, rms(timing_errors) / 2,
            sum(timing_errors) / len(timing_errors) / 2, max(model_differences))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=200)
    parser.add_argument("--esn0", type=float, default=12.0)
    parser.add_argument("--seed", type=int, default=1)
    arguments = parser.parse_args()
    rng = random.Random(arguments.seed)

    print("Es/N0 %.1f dB, %d bursts a row, |df/Rs| <= 0.02" % (arguments.esn0, arguments.count))
    print("%-6s %-7s %-10s %-10s %-11s %-12s %-9s" % ("pulse", "delay", "freq rms", "phase rms",
                                                      "timing rms", "timing mean", "vs model"))
    for pulse in ("rc", "rrc"):
        for delay in (0.0, 0.25, 0.5):
            freq_rms, phase_rms, timing_rms, timing_mean, difference = run(
                delay, arguments.count, arguments.esn0, rng, pulse)
            print("%-6s %-7.2f %-10.6f %-10.2f %-11.4f %-12.4f %-9.2f"
                  % (pulse, delay, freq_rms, phase_rms, timing_rms, timing_mean, difference))


if __name__ == "__main__":
    main()
