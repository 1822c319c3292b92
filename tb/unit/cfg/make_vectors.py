#!/usr/bin/env python3
# ============================================================================
# make_vectors.py
# Random register accesses with expected results
# ============================================================================

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(__file__), "..", "..", "..", "model"))

import regs

# Counter values driven by the testbench
COUNTER_VALUES = (0x1234, 0xFFFF, 0x0000, 0x8001, 0x00FF, 0x7E57)

WRITE = 1
READ = 2


def vector(kind, addr, strobe, data, busy, resp, expect, enable):
    value = kind
    value = value << 12 | addr
    value = value << 4 | strobe
    value = value << 32 | data
    value = value << 32 | busy
    value = value << 4 | resp
    value = value << 32 | expect
    value = value << 32 | enable
    return f"{value:038x}"


def pick_carrier(rng):
    if rng.random() < 0.6:
        return rng.randrange(8)
    return rng.randrange(32)


def pick_busy(rng, model):
    if rng.random() < 0.4:
        return 0
    busy = 0
    for c in range(32):
        weight = 0.15 if model.enable[c] else 0.03
        if rng.random() < weight:
            busy |= 1 << c
    return busy


def carrier_data(rng, model, c):
    enable = 1 if rng.random() < 0.65 else 0
    if rng.random() < 0.5:
        size = model.size[c]
    else:
        size = rng.randrange(4)
    if rng.random() < 0.6:
        length = model.length[c]
    else:
        length = rng.choice((0, 16, 300, 1023, rng.randrange(1024)))
    data = enable | size << 1 | length << 4
    return data | rng.getrandbits(32) & 0xFFFF_C008


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--count", type=int, default=4000)
    parser.add_argument("--seed", type=int, default=1)
    args = parser.parse_args()

    rng = random.Random(args.seed)
    model = regs.RegisterFile()
    outcomes = {}
    lines = []

    def write(addr, data, strobe, busy):
        index = regs.carrier_index(addr)
        if index is not None:
            old = model.enable[index] | model.size[index] << 1 | model.length[index] << 4
            mask = regs.strobe_mask(strobe)
            new = (old & ~mask) | (data & mask)
            reason = model.refusal(index, new & 1, new >> 1 & 3, new >> 4 & 1023, busy)
            if reason is None:
                reason = "disable" if model.enable[index] and not new & 1 else "accept"
            outcomes[reason] = outcomes.get(reason, 0) + 1
        resp, _ = model.write(addr, data, strobe, busy)
        lines.append(vector(WRITE, addr, strobe, data, busy, resp,
                            model.map_refused, model.map_enable()))

    def read(addr, busy):
        resp, data = model.read(addr, busy, COUNTER_VALUES)
        lines.append(vector(READ, addr, 0, 0, busy, resp, data, model.map_enable()))

    for _ in range(args.count):
        busy = pick_busy(rng, model)
        choice = rng.random()
        if choice < 0.55:
            c = pick_carrier(rng)
            strobe = rng.choice((0xF, 0xF, 0xF, 0x1, 0x2, 0x3, 0x0, 0xC))
            write(regs.CARRIER_BASE + 4 * c, carrier_data(rng, model, c), strobe, busy)
        elif choice < 0.75:
            read(regs.CARRIER_BASE + 4 * pick_carrier(rng), busy)
        elif choice < 0.80:
            write(regs.STATUS, rng.getrandbits(32), rng.randrange(16), busy)
        elif choice < 0.85:
            addr = rng.choice((regs.THRESHOLD, regs.LOOP))
            write(addr, rng.getrandbits(32), rng.randrange(16), busy)
        elif choice < 0.90:
            addr = rng.choice(regs.READ_ONLY + (0x014, 0x038, 0x0FC, 0x180, 0xFFC))
            write(addr | rng.randrange(4), rng.getrandbits(32), 0xF, busy)
        else:
            addr = rng.choice((regs.ID, regs.THRESHOLD, regs.LOOP, regs.STATUS,
                               regs.BUSY, 0x01C, 0x3F0, 0x800)
                              + tuple(offset for offset, _ in regs.COUNTERS))
            read(addr | rng.randrange(4), busy)

    # Final sweep of every carrier
    for c in range(32):
        read(regs.CARRIER_BASE + 4 * c, 0)
    read(regs.STATUS, 0)

    print("\n".join(lines))
    summary = ", ".join(f"{key} {value}" for key, value in sorted(outcomes.items()))
    print(f"{len(lines)} vectors, carrier writes: {summary}", file=sys.stderr)


if __name__ == "__main__":
    main()
