# ============================================================================
# stream.py
# Live sample stream of a carrier map
# ============================================================================

import math
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))

from bursts import carrier_samples  # noqa: E402

SLOTS = 32


class Carrier:
    """A carrier of 1 << size slots, enabled during the given frame spans."""

    def __init__(self, carrier, size, spans, bursts, skips=(), held=False):
        self.carrier = carrier
        self.size = size
        self.spans = spans
        self.bursts = bursts
        self.skips = set(skips)
        self.held = held
        self.samples = []
        self.peaks = []

    @property
    def slots(self):
        count = 1 << self.size
        return [self.carrier + lane * (SLOTS // count) for lane in range(count)]

    def enabled(self, frame):
        return any(start <= frame < end for start, end in self.spans)

    def build(self, rng, frames):
        total = frames << self.size
        self.samples, self.peaks = carrier_samples(rng, total, self.bursts)

        # Held samples give both phases the same sums, so metrics tie in pairs
        if self.held:
            for n in range(1, total, 2):
                self.samples[n] = self.samples[n - 1]


def live_stream(carriers, cycles, gap_rate, rng, quiet=()):
    """Yield one dict per cycle: the live sample of that cycle, or None.

    Frames advance when the slot index wraps. Carrier sample n is
    frame * k + lane with the frame unwrapped, and it indexes the carrier's
    waveform. Cycles inside a quiet span take no tick. A skipped sample
    gives no live sample, as after a slot jump, so the phases of the
    carrier do not alternate there.
    """
    owner = {}
    for entry in carriers:
        for lane, slot in enumerate(entry.slots):
            assert slot not in owner, 'carrier slots overlap'
            owner[slot] = (entry, lane)
    slot = 0
    frame = 0
    previous_enabled = {entry.carrier: False for entry in carriers}
    for cycle in range(cycles):
        if any(start <= cycle < end for start, end in quiet) or rng.random() < gap_rate:
            yield None
            continue
        sample = None
        if slot in owner:
            entry, lane = owner[slot]
            enabled = entry.enabled(frame)
            n = (frame << entry.size) + lane
            if enabled and n not in entry.skips:
                i8, q8 = entry.samples[n]
                sample = {
                    'carrier': entry.carrier,
                    'size': entry.size,
                    'lane': lane,
                    'phase': n & 1,
                    'first': not previous_enabled[entry.carrier],
                    'frame': frame & 0xFF,
                    'n': n,
                    'i8': i8,
                    'q8': q8,
                }
            previous_enabled[entry.carrier] = enabled
        yield sample
        slot += 1
        if slot == SLOTS:
            slot = 0
            frame += 1


def unwrap_peak(entry, frame8, lane, near_n):
    """Carrier sample index of a detected peak, unwrapped near near_n."""
    k = 1 << entry.size
    near_frame = near_n >> entry.size
    frame = near_frame - ((near_frame - frame8) & 0xFF)
    return frame * k + lane


def random_burst(rng, start, timing=None, freq=None):
    if timing is None:
        timing = rng.choice((0.0, 0.25, 0.5, rng.random()))
    if freq is None:
        freq = rng.uniform(-0.02, 0.02)
    phase = rng.uniform(0.0, 2.0 * math.pi)
    data = rng.randint(16, 40)
    return (start, data, timing, freq, phase)

