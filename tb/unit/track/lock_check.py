#!/usr/bin/env python3
# ============================================================================
# lock_check.py
# Loop lock and symbol errors on noisy QPSK bursts
# ============================================================================

import argparse
import cmath
import math
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "..", "model"))

import track  # noqa: E402

AMPLITUDE = 40.0
ESNO_DB = 12.0


def run(rng, size, bursts, data, echo, kp, ki, mu):
    sigma = AMPLITUDE / math.sqrt(10.0 ** (ESNO_DB / 10.0))
    errors = 0
    count = 0
    square = 0.0
    worst = 0.0
    for _ in range(bursts):
        offset = rng.uniform(-0.02, 0.02)
        start = rng.uniform(0.0, 2.0 * math.pi)
        points = []
        symbols = []
        for index in range(track.UW_SYMBOLS + data):
            if index < track.UW_SYMBOLS:
                bits = ((track.UW_PATTERN >> (2 * index + 1)) & 1, (track.UW_PATTERN >> (2 * index)) & 1)
            else:
                bits = (rng.getrandbits(1), rng.getrandbits(1))
            point = complex(1 - 2 * bits[0], 1 - 2 * bits[1])
            value = AMPLITUDE * (point + echo * (points[-1] if points else 0))
            value *= cmath.exp(1j * (start + 2.0 * math.pi * offset * index))
            value += complex(rng.gauss(0.0, sigma), rng.gauss(0.0, sigma))
            points.append(point)
            symbols.append((3 * max(-128, min(127, round(value.real))),
                            3 * max(-128, min(127, round(value.imag)))))

        # Estimates a little off, as the frequency unit delivers them
        freq = round((offset + rng.choice((-1e-3, 1e-3))) * 65536)
        phase = round((start + math.radians(rng.uniform(-5.0, 5.0))) / (2 * math.pi) * 16384) % 16384

        trace = []
        outputs = track.track_burst(symbols, size, freq, phase, kp, ki, mu, trace=trace)
        for index in range(track.UW_SYMBOLS, len(outputs)):
            y = complex(*outputs[index])
            point = points[index]
            if (y.real < 0) != (point.real < 0) or (y.imag < 0) != (point.imag < 0):
                errors += 1
            count += 1
            rotation, taps = trace[index]
            carrier = start + 2.0 * math.pi * offset * index
            residual = carrier - rotation * 2.0 * math.pi / 16384 + cmath.phase(complex(*taps[0]))
            residual = (residual + math.pi) % (2.0 * math.pi) - math.pi
            square += residual * residual
            worst = max(worst, abs(residual))
    return errors, count, math.degrees(math.sqrt(square / count)), math.degrees(worst)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--bursts", type=int, default=100)
    parser.add_argument("--data", type=int, default=300)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--shifts", default="4,8,8", help="loop_kp_shift,loop_ki_shift,lms_mu_shift")
    args = parser.parse_args()
    kp, ki, mu = (int(field) for field in args.shifts.split(","))

    failed = False
    print("%-6s %-6s %10s %10s %12s %10s" % ("size", "echo", "symbols", "errors", "rms (deg)", "max (deg)"))
    for size in (3, 0):
        for echo in (0.0, 0.2):
            rng = random.Random(args.seed)
            errors, count, rms, worst = run(rng, size, args.bursts, args.data, echo, kp, ki, mu)
            print("%-6d %-6.1f %10d %10d %12.2f %10.1f" % (size, echo, count, errors, rms, worst))
            # Ideal QPSK at 12 dB loses about 7e-5 of its symbols
            if errors > 4e-4 * count or rms > 4.0:
                failed = True
    if failed:
        print("lock_check: FAIL")
        sys.exit(1)
    print("lock_check: pass")


if __name__ == "__main__":
    main()
