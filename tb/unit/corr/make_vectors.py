#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Stimulus and expected outputs for the correlator bench
# ============================================================================

import argparse
import random
import sys
from pathlib import Path

HERE = Path(__file__).resolve().parent
sys.path.insert(0, str(HERE))
sys.path.insert(0, str(HERE.parents[2] / 'model'))

from corr import (Correlator, LIVE_TO_DETECT, BUSY_SAMPLE_CYCLE,  # noqa: E402
                  THRESHOLD_SAMPLE_CYCLE, THRESHOLD_RESET)
from timing import TimingStatistic, LIVE_TO_STAT  # noqa: E402
from stream import Carrier, live_stream, random_burst  # noqa: E402

FRAMES = 640
RESET_CYCLES = 4
BUSY_HOLD = 1500
GAP_RATE = 0.1
THRESHOLD_HIGH = 8191
CORE_RESET_AT = 14000
CORE_RESET_CYCLES = 5


def carrier_map(rng):
    b = random_burst
    return [
        # Timing 0, 0.25 and 0.5 on an 8-slot and a 1-slot carrier
        Carrier(0, 3, [(0, FRAMES)],
                [b(rng, 300, 0.0), b(rng, 1100, 0.25), b(rng, 1900, 0.5),
                 b(rng, 2700), b(rng, 3500), b(rng, 4300)]),
        Carrier(1, 2, [(0, FRAMES)],
                [b(rng, 200), b(rng, 700), b(rng, 1300), b(rng, 1900)]),
        Carrier(3, 0, [(0, FRAMES)],
                [b(rng, 100, 0.25), b(rng, 400, 0.5)]),

        # Re-enabled with a UW peak on the 47th sample, inside the warm-up
        Carrier(2, 1, [(10, 300), (340, FRAMES)],
                [b(rng, 150), b(rng, 616, 0.0, 0.0), b(rng, 1000)]),
        Carrier(5, 2, [(0, FRAMES)],
                [b(rng, 250), b(rng, 1200)]),
        Carrier(6, 1, [(0, FRAMES)],
                [b(rng, 300), b(rng, 800)]),

        # Second sample skipped, then a UW peak on the first warm sample
        Carrier(7, 0, [(120, FRAMES)],
                [b(rng, 58, 0.0, 0.0), b(rng, 380)], skips=[121]),

        # UW peak on the 47th sample after the first enable
        Carrier(10, 1, [(200, FRAMES)],
                [b(rng, 336, 0.0, 0.0), b(rng, 800)]),

        # Held samples make the metrics of the two phases tie
        Carrier(11, 0, [(0, FRAMES)], [b(rng, 200, 0.0)], held=True),
    ]


def run(seed, cycles, threshold, forced_busy):
    rng = random.Random(seed)
    carriers = carrier_map(rng)
    for entry in carriers:
        entry.build(rng, FRAMES + 1)

    correlator = Correlator()
    statistic = TimingStatistic()
    busy = [[False] * 32 for _ in range(cycles + 16)]
    for carrier, start, end in forced_busy:
        for cycle in range(start, min(end, cycles)):
            busy[cycle][carrier] = True

    # No live sample is in flight across the core reset
    reset_span = (CORE_RESET_AT, CORE_RESET_AT + CORE_RESET_CYCLES)
    quiet = [(0, RESET_CYCLES), (CORE_RESET_AT - 12, CORE_RESET_AT + CORE_RESET_CYCLES + 2)]

    rows = []
    detections = []
    stats = {}
    stream_rng = random.Random(seed + 1)
    for cycle, sample in enumerate(live_stream(carriers, cycles, GAP_RATE, stream_rng, quiet)):
        in_reset = cycle < RESET_CYCLES or reset_span[0] <= cycle < reset_span[1]
        if cycle == reset_span[0]:
            correlator.reset()
            statistic.reset()
        row = {'cycle': cycle, 'rst_n': 0 if in_reset else 1, 'live': sample}
        rows.append(row)
        if sample is None:
            continue

        s = sample
        correlator.threshold = threshold[cycle + THRESHOLD_SAMPLE_CYCLE]
        found = correlator.sample(cycle, s['carrier'], s['size'], s['lane'], s['phase'],
                                  s['first'], s['frame'], s['i8'], s['q8'],
                                  busy[cycle + BUSY_SAMPLE_CYCLE][s['carrier']])
        stat = statistic.sample(s['carrier'], s['size'], s['phase'], s['first'], s['i8'], s['q8'])
        stats[cycle + LIVE_TO_STAT] = (s['carrier'], stat[0], stat[1])
        if found is not None:
            found['n'] = s['n'] - 1
            found['stat'] = stat
            detections.append(found)
            for hold in range(found['edge'] + 1, min(found['edge'] + 1 + BUSY_HOLD, cycles + 16)):
                busy[hold][s['carrier']] = True

    return carriers, rows, detections, stats, busy, correlator.held_off


def pack(row, threshold, busy, detection, stat, stop, rng):
    value = 0

    def put(field, width, lsb):
        nonlocal value
        value |= (field & ((1 << width) - 1)) << lsb

    # Expected outputs
    if stat is not None:
        put(1, 1, 51)
        put(stat[0], 5, 46)
        put(stat[1], 23, 23)
        put(stat[2], 23, 0)
    if detection is not None:
        put(1, 1, 82)
        put(detection['carrier'], 5, 77)
        put(detection['phase'], 1, 76)
        put(detection['frame'], 8, 68)
        put(detection['lane'], 3, 65)
        put(detection['metric'], 13, 52)

    # Inputs, with noise on the live fields outside live cycles
    put(threshold, 13, 83)
    put(sum(1 << c for c in range(32) if busy[c]), 32, 96)
    live = row['live']
    if live is None:
        put(rng.getrandbits(35), 35, 128)
    else:
        put(live['q8'], 8, 128)
        put(live['i8'], 8, 136)
        put(live['frame'], 8, 144)
        put(int(live['first']), 1, 152)
        put(live['phase'], 1, 153)
        put(live['lane'], 3, 154)
        put(live['size'], 2, 157)
        put(live['carrier'], 5, 159)
        put(1, 1, 164)
    put(row['rst_n'], 1, 165)
    put(int(stop), 1, 166)
    return '%042x' % value


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--cycles', type=int, default=FRAMES * 32 * 10 // 9)
    parser.add_argument('--output', required=True)
    args = parser.parse_args()
    cycles = args.cycles

    # First pass finds three peaks. In exactly the cycle in which each is
    # sampled, the threshold then suppresses one, equals the metric of
    # another, and busy holds off the third.
    threshold = [THRESHOLD_RESET] * (cycles + 16)
    _, _, detections, _, _, _ = run(args.seed, cycles, threshold, [])
    high = next(d['edge'] for d in detections if d['carrier'] == 5)
    threshold[high - LIVE_TO_DETECT + THRESHOLD_SAMPLE_CYCLE] = THRESHOLD_HIGH
    equal = next(d for d in detections if d['carrier'] == 1)
    threshold[equal['edge'] - LIVE_TO_DETECT + THRESHOLD_SAMPLE_CYCLE] = equal['metric']
    held = next(d['edge'] for d in detections if d['carrier'] == 6)
    forced = [(6, held - LIVE_TO_DETECT + BUSY_SAMPLE_CYCLE, held)]

    _, rows, detections, stats, busy, held_off = run(args.seed, cycles, threshold, forced)
    by_edge = {d['edge']: d for d in detections}
    assert len(by_edge) == len(detections)

    noise = random.Random(args.seed + 2)
    with open(args.output, 'w') as handle:
        for row in rows:
            cycle = row['cycle']
            handle.write(pack(row, threshold[cycle], busy[cycle], by_edge.get(cycle),
                              stats.get(cycle), False, noise) + '\n')
        handle.write('%042x\n' % (1 << 166))

    sample_count = sum(1 for row in rows if row['live'] is not None)
    print('cycles %d, live samples %d, detections %d, held off by busy %d'
          % (cycles, sample_count, len(detections), held_off))
    for d in detections:
        print('  edge %6d carrier %2d phase %d frame %3d lane %d metric %4d stat %8d %8d'
              % (d['edge'], d['carrier'], d['phase'], d['frame'], d['lane'], d['metric'],
                 d['stat'][0], d['stat'][1]))


if __name__ == '__main__':
    main()
