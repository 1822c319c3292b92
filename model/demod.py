# ============================================================================
# demod.py
# System model of the demodulator block
# ============================================================================
"""Cycle model of wasaga_demod for the testbench's expected results.

run(stimulus, events) -> {'outputs', 'status', 'drops', 'jobs', 'log', 'lost_symbols',
                          'skipped_releases', 'lost_flags'}

stimulus  one (valid, i8, q8, slot) per clk_core edge, sampled at that edge
events    (edge, kind, payload) with kind
            'write'       payload (address, value): the register holds value
                          from that edge on (a clk_cfg edge)
            'reset_core', 'reset_cfg', 'reset_fab'
                          payload N: the pin is low when sampled at edges
                          edge .. edge + N - 1. The handshake outputs are
                          low from PORT_DELAY edges of the domain's clock
                          after the first edge that samples it low, and the
                          logic is in reset from LOGIC_DELAY edges after
                          it until LOGIC_DELAY edges after the first edge
                          that samples it high.

Every number called an edge counts rising edges of clk_core from edge 0 of
the stimulus. A value listed at edge k is the one a register launched before
edge k and edge k samples. outputs holds
(edge, carrier, soft_i, soft_q, first, last, header) for every cycle with
dec_valid high, in edge order. status maps register offsets to their values
after the last edge. drops lists (edge, kind, carrier, record) and jobs lists
(edge, record, carrier, size, peak_frame, peak_lane, stat_i, stat_q). log is
the ingress unit's record of acceptances, estimates, replay starts, ends and
drops, each as (edge, kind, carrier, record, ...), with the lag after a start
or an age drop.
lost_symbols counts interpolants that the interpolator's single pending
register could not keep. The outputs of a burst that lost one are exact only
where the lost one is a data symbol, because the model tracks the released
symbols in their order. The first data symbol released carries the header
and frees the record, whatever its number.
skipped_releases lists the edges at which a release position was passed
over because a symbol was released in the cycle before.
lost_flags lists (edge, set_edge, carrier, index, pending) for every
interpolant replaced in a holding register or in the pending register
(pending true), each of which symbol_lost flags. edge samples the write,
set_edge is the clk_cfg edge that sets STATUS.symbol_lost (a read accepted
there still returns 0, one accepted two edges later returns 1), or None
where the core reset clears the flag first, and carrier and index name the
lost interpolant.

The ingress unit is modelled register by register (model/ingress.py). The
other units are taken from their own models at their published latencies.
"""

import os
import sys

if __package__ in (None, ""):
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import corr as corr_model  # noqa: E402
from model import egress as egress_model  # noqa: E402
from model import farrow as farrow_model  # noqa: E402
from model import freq as freq_model  # noqa: E402
from model import ingress as ingress_model  # noqa: E402
from model import regs as regs_model  # noqa: E402
from model import timing as timing_model  # noqa: E402
from model import track as track_model  # noqa: E402

CARRIERS = 32

# Cycles between units, counted from the edge that samples the first signal.
# The correlator's hold-off input is detect_hold, sampled in the cycle it
# names for carrier_busy.
LIVE_TO_DETECT = corr_model.LIVE_TO_DETECT
HOLD_SAMPLE = corr_model.BUSY_SAMPLE_CYCLE
THRESHOLD_SAMPLE = corr_model.THRESHOLD_SAMPLE_CYCLE
JOB_TO_ESTIMATE = freq_model.JOB_TO_ESTIMATE
WRITE_LATENCY = farrow_model.READY_LATENCY - 1
RELEASE_TO_SYMBOL = 1
SYMBOL_TO_TRACKED = track_model.OUTPUT_LATENCY
TRACKED_TO_FREE = egress_model.FREE_LATENCY
TRACKED_TO_OUTPUT = egress_model.EGRESS_LATENCY
UW_SYMBOLS = 24

# Reset synchronizer, in edges of the domain's clock after the first edge
# that samples the pin low. The handshake outputs are low from PORT_DELAY on
# and the logic is in reset from LOGIC_DELAY on. On release both end
# LOGIC_DELAY edges after the first edge that samples the pin high.
PORT_DELAY = 2
LOGIC_DELAY = 3
CFG_PORT_DELAY = 2 * PORT_DELAY
CFG_LOGIC_DELAY = 2 * LOGIC_DELAY


def signed(value, bits):
    return ingress_model.to_signed(value, bits)


def cfg_pin_edges(edge, cycles):
    """First clk_cfg edges that sample the pin low and high again."""
    low = edge + edge % 2
    high = edge + cycles
    high += high % 2
    return low, high


# ============================================================================
# Configuration registers against clk_cfg edges
# ============================================================================

class Configuration:
    """Register file with clk_cfg reset timing; clk_cfg rises on even edges."""

    def __init__(self, events):
        self.registers = regs_model.RegisterFile()
        self.writes = {}
        self.lost_edges = set()
        self.reset_edges = set()
        self.core_reset = set()
        self.blocked = set()
        for edge, kind, payload in events:
            if kind == "write":
                self.writes.setdefault(edge, []).append(payload)
            elif kind == "reset_cfg":
                low, high = cfg_pin_edges(edge, payload)
                self.reset_edges.update(range(low + CFG_LOGIC_DELAY, high + CFG_LOGIC_DELAY, 2))
                self.blocked.update(range(low + CFG_PORT_DELAY, high + CFG_LOGIC_DELAY))
            elif kind == "reset_core":
                self.core_reset.update(range(edge + LOGIC_DELAY, edge + payload + LOGIC_DELAY))

    def symbol_lost(self, edge):
        """Records a loss written at edge, and returns the clk_cfg edge that
        sets symbol_lost, or None.

        The flag is high at the next two edges, exactly one of which is a
        clk_cfg edge. The core reset clears the flag registers at its first
        edge in reset (E + 3 for a pin first sampled low at E), and
        symbol_lost at every clk_cfg edge in reset whatever the flag. A loss
        written at E + 2 therefore never sets the bit, and one written at
        E + 1 sets it at E + 2 where that is a clk_cfg edge, until E + 4
        clears it."""
        seen = [edge + 1]
        if edge + 1 not in self.core_reset:
            seen.append(edge + 2)
        for set_edge in seen:
            if set_edge % 2 == 0 and set_edge not in self.core_reset:
                self.lost_edges.add(set_edge)
                return set_edge
        return None

    def edge(self, edge, busy):
        """Changes made at this edge; busy is carrier_busy as the edge samples it."""
        if edge in self.reset_edges:
            self.registers.reset()
            self.lost_edges.discard(edge)
        for payload in self.writes.get(edge, ()):
            if edge in self.blocked:
                continue
            address, value = payload[0], payload[1]
            strobe = payload[2] if len(payload) > 2 else 0xF
            self.registers.write(address, value, strobe, busy)

        # A set wins over a clear by a write at the same edge
        if edge in self.lost_edges:
            self.lost_edges.discard(edge)
            self.registers.symbol_lost = 1

        # The synchronized core reset clears the bit at clk_cfg edges
        if edge % 2 == 0 and edge in self.core_reset:
            self.registers.symbol_lost = 0

    def map(self):
        registers = self.registers
        return (list(registers.enable), list(registers.size), list(registers.length),
                list(registers.generation))


# ============================================================================
# Replayed bursts from interpolation to output
# ============================================================================

class Burst:
    """One replay: its samples, symbols, release edges and record."""

    def __init__(self, replay, edge, estimate):
        self.carrier = replay["carrier"]
        self.size = replay["size"]
        self.record = replay["record"]
        self.timing = signed(replay["timing"] or 0, 10)
        self.length = replay["length"]
        self.estimate = estimate
        self.samples = []
        self.abort_at = None
        self.header = None
        self.released = {}
        self.data_released = False
        self.lost = set()
        self.complete_numbers = set(
            number for _, _, _, _, number in farrow_model.interpolate_burst(
                [(0, 0)] * (51 + 2 * self.length), self.timing, self.length))
        self.symbols_made = 0
        self.replay_done = False
        self.start = edge


class System:

    def __init__(self, stimulus, events):
        self.stimulus = stimulus
        self.edges = len(stimulus)
        self.configuration = Configuration(events)
        self.core_reset = set()
        self.core_closed = set()
        for edge, kind, payload in events:
            if kind == "reset_core":
                self.core_reset.update(range(edge + LOGIC_DELAY, edge + payload + LOGIC_DELAY))
                self.core_closed.update(range(edge + PORT_DELAY, edge + payload + LOGIC_DELAY))
        self.unit = ingress_model.Ingress()
        self.correlator = corr_model.Correlator(threshold=self.configuration.registers.detect_threshold)
        self.statistic = timing_model.TimingStatistic()
        self.outputs = []
        self.jobs = []
        self.drops = []
        self.bursts_counted = 0
        self.lost_symbols = 0
        self.skipped_releases = []
        self.lost_flags = []
        self.pending_outputs = []
        self.threshold_history = {}
        self._clear_pipelines()

    def _clear_pipelines(self):
        self.live_queue = []
        self.scheduled = {}
        self.active = {}
        self.writes = {}
        self.release = farrow_model.Release()

    def _at(self, edge, kind, payload):
        self.scheduled.setdefault(edge, []).append((kind, payload))

    # ------------------------------------------------------------------
    # Edge loop
    # ------------------------------------------------------------------

    def run(self):
        unit = self.unit
        configuration = self.configuration
        map_state = configuration.map()
        for edge in range(self.edges):
            self.threshold_history[edge] = configuration.registers.detect_threshold
            self.threshold_history.pop(edge - 16, None)
            in_reset = edge in self.core_reset
            if in_reset and (edge - 1) not in self.core_reset:
                self._core_reset(edge)

            # Inputs sampled at this edge, with the map of the cycle before it
            inputs = ingress_model.default_inputs()
            valid, sample_i, sample_q, slot = self.stimulus[edge]
            enable, size, length, generation = map_state
            inputs.update(rst_n=0 if in_reset else 1, chn_valid=1 if valid else 0,
                          chn_i=sample_i & 0xFF, chn_q=sample_q & 0xFF, chn_slot=slot & 31,
                          map_enable=enable, map_size=size, map_length=length,
                          map_generation=generation)
            for kind, payload in self.scheduled.pop(edge, ()):
                if kind == "detect":
                    inputs["detect"] = payload[:5]
                    inputs["stat"] = payload[5]
                elif kind == "est":
                    inputs["est"] = payload
                elif kind == "free":
                    inputs["record_free"] = payload

            out = unit.step(inputs)

            # Register writes at this edge see carrier_busy as sampled here
            busy_vector = sum(bit << carrier for carrier, bit in enumerate(out["carrier_busy"]))
            configuration.edge(edge, busy_vector)
            map_state = configuration.map()
            if in_reset:
                continue

            if out["live"] is not None:
                self.live_queue.append((edge, out["live"], out["tick_frame"]))
            while self.live_queue and self.live_queue[0][0] + HOLD_SAMPLE <= edge:
                self._correlate(self.live_queue.pop(0), out["detect_hold"])
            if out["job"] is not None:
                self._job(edge, out["job"])
            if out["replay"] is not None:
                self._replay(edge, out["replay"])
            position = None
            if out["tick"]:
                position = 32 * (out["tick_frame"] & 1) + out["tick_slot"]
            self._release(edge, position)

        self._finish()
        return self._result()

    def _core_reset(self, edge):
        """Pipelines and queues empty. Symbols already out stand, the rest are lost."""
        for burst in self._bursts_in_flight():
            self._output(burst, cut=True)

        # A write at the first edge in reset replaces nothing that is flagged,
        # because the flag registers take the reset at that edge
        self.correlator.reset()
        self.statistic.reset()
        self._clear_pipelines()
        closed = edge - LOGIC_DELAY + PORT_DELAY
        self.pending_outputs = [entry for entry in self.pending_outputs if entry[0] < closed]

    def _bursts_in_flight(self):
        """Bursts with a replay or an interpolant still inside the core."""
        entries = list(self.writes.values()) + list(self.release.held.values())
        if self.release.pending is not None:
            entries.append(self.release.pending)
        bursts = list(self.active.values()) + [entry["burst"] for entry in entries]
        unique = {}
        for burst in bursts:
            unique.setdefault(id(burst), burst)
        return list(unique.values())

    # ------------------------------------------------------------------
    # Correlator, timing statistic and estimator
    # ------------------------------------------------------------------

    def _correlate(self, entry, hold):
        edge, live, frame = entry
        carrier, size, lane, phase, first, value_i, value_q = live
        sample_i = signed(value_i, 8)
        sample_q = signed(value_q, 8)
        self.correlator.threshold = self.threshold_history.get(
            edge + THRESHOLD_SAMPLE, self.configuration.registers.detect_threshold)
        stat = self.statistic.sample(carrier, size, phase, first, sample_i, sample_q)
        detection = self.correlator.sample(edge, carrier, size, lane, phase, first, frame,
                                           sample_i, sample_q, hold[carrier])
        if detection is not None:
            payload = (detection["carrier"], detection["phase"], detection["frame"],
                       detection["lane"], detection["metric"], stat)
            self._at(edge + LIVE_TO_DETECT, "detect", payload)

    def _job(self, edge, job):
        record, carrier, size, frame, lane, stat_i, stat_q = job
        self.jobs.append((edge, record, carrier, size, frame, lane, stat_i, stat_q))
        count = 1 << size
        peak = frame * count + lane
        samples = []
        for symbol in range(UW_SYMBOLS):
            index = peak - 46 + 2 * symbol
            read_frame = (index // count) & 0xFF
            read_slot = carrier + (index % count) * (32 // count)
            value = self.unit_sample(read_frame, read_slot)
            samples.append((0, 0) if value is None else (signed(value >> 8, 8),
                                                          signed(value & 0xFF, 8)))
        peak_phase = (frame & 1) if size == 0 else (lane & 1)
        freq, phase, timing = freq_model.estimate(samples, signed(stat_i, 12), signed(stat_q, 12),
                                                  peak_phase)
        self._at(edge + JOB_TO_ESTIMATE, "est", (record, freq & 0xFFFF, phase & 0x3FFF,
                                                 timing & 0x3FF))

    def unit_sample(self, frame, slot):
        """A buffer sample as the estimator's read returns it."""
        unit = self.unit
        macro = slot & 7
        lane = slot >> 3
        if lane != 3 and unit.staged[macro] and unit.staged_frame[macro] == frame:
            return unit.stage[macro][lane]
        word = unit.memory[macro][frame]
        return None if word is None else (word >> (16 * lane)) & 0xFFFF

    # ------------------------------------------------------------------
    # Interpolator, release schedule, tracking and output
    # ------------------------------------------------------------------

    def _replay(self, edge, replay):
        # A record can be freed and taken again while its replay still runs,
        # so replays are followed by carrier
        record = replay["record"]
        carrier = replay["carrier"]
        if replay["first"]:
            header = self.unit.header[record]
            estimate = None
            if header is not None:
                estimate = (signed(header & 0xFFFF, 16), (header >> 16) & 0x3FFF)
            self.active[carrier] = Burst(replay, edge, estimate)
        burst = self.active.get(carrier)
        if burst is None:
            return
        number = len(burst.samples)
        sample = (signed(replay["i"] or 0, 8), signed(replay["q"] or 0, 8))
        burst.samples.append(sample)
        if replay["abort"]:
            burst.abort_at = number
        if number in burst.complete_numbers or replay["abort"]:
            index = burst.symbols_made
            burst.symbols_made += 1
            last = bool(replay["abort"]) or index == len(burst.complete_numbers) - 1
            assert edge + WRITE_LATENCY not in self.writes
            self.writes[edge + WRITE_LATENCY] = {
                "carrier": burst.carrier, "size": burst.size, "record": burst.record,
                "index": index, "last": last, "i": None, "q": None, "burst": burst}
        if replay["last"]:
            burst.replay_done = True
            del self.active[carrier]
            self._finish_burst(burst)

    def _release(self, edge, position):
        """One cycle of the interpolator's holding and pending registers."""
        release = self.release
        write = self.writes.pop(edge, None)
        before = list(release.held.values())
        if release.pending is not None:
            before.append(release.pending)
        if write is not None:
            before.append(write)
        skipped = release.skipped
        released = release.step(position, write)
        if release.skipped != skipped:
            self.skipped_releases.append(edge)
        self._flag_loss(edge)

        # An interpolant replaced in a holding or pending register is lost
        kept = [id(entry) for entry in release.held.values()]
        if release.pending is not None:
            kept.append(id(release.pending))
        if released is not None:
            kept.append(id(released))
        for entry in before:
            if id(entry) not in kept:
                entry["burst"].lost.add(entry["index"])
                self.lost_symbols += 1
                self._finish_burst(entry["burst"])

        if released is None:
            return
        burst = released["burst"]
        index = released["index"]
        symbol_edge = edge + RELEASE_TO_SYMBOL
        first_data = index >= UW_SYMBOLS and not burst.data_released
        burst.released[index] = symbol_edge
        tracked_edge = symbol_edge + SYMBOL_TO_TRACKED
        if first_data or (released["last"] and index < UW_SYMBOLS):
            self._at(tracked_edge + TRACKED_TO_FREE, "free", burst.record)
            burst.header = self.unit.header[burst.record]
        burst.data_released |= first_data
        self._finish_burst(burst)

    def _flag_loss(self, edge):
        lost = self.release.lost_now
        if lost is not None:
            set_edge = self.configuration.symbol_lost(edge)
            self.lost_flags.append((edge, set_edge, lost["carrier"], lost["index"],
                                    self.release.lost_pending))

    def _finish_burst(self, burst):
        if (burst.replay_done
                and len(burst.released) + len(burst.lost) == burst.symbols_made):
            self._output(burst)

    def _output(self, burst, cut=False):
        # A lost interpolant never reaches the tracking unit. The model then
        # tracks the symbols that were released, which is exact only without
        # losses, and the result reports how many were lost.
        # A burst cut by a core reset is tracked over the symbols released so
        # far, which gives the same values because tracking is causal. Its
        # outputs from the reset edge on are dropped with the pipelines.
        symbols = farrow_model.interpolate_burst(burst.samples, burst.timing, burst.length,
                                                 burst.abort_at)
        registers = self.configuration.registers
        kept = [symbol for symbol in symbols if symbol[0] in burst.released]
        values = [(value_i, value_q) for _, value_i, value_q, _, _ in kept]
        edges = [burst.released[symbol[0]] for symbol in kept]
        freq, phase = burst.estimate if burst.estimate is not None else (0, 0)
        tracked = track_model.track_burst(values, burst.size, freq, phase,
                                          registers.loop_kp_shift, registers.loop_ki_shift,
                                          registers.lms_mu_shift, edges)
        header = burst.header if burst.header is not None else 0
        words = egress_model.burst_outputs(tracked, registers.soft_shift, header)
        for offset, (soft_i, soft_q, first, last, word) in enumerate(words):
            if cut:
                last = kept[UW_SYMBOLS + offset][3]
            edge = edges[UW_SYMBOLS + offset] + SYMBOL_TO_TRACKED + TRACKED_TO_OUTPUT
            self.pending_outputs.append((edge, burst.carrier, soft_i, soft_q,
                                         1 if first else 0, 1 if last else 0, word))

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def _finish(self):
        resets = self.core_reset
        last_reset = max(resets) if resets else -1
        for entry in self.pending_outputs:
            edge = entry[0]
            if edge < self.edges and edge not in self.core_closed:
                self.outputs.append(entry)
                if entry[5] and edge > last_reset:
                    self.bursts_counted += 1
        self.outputs.sort(key=lambda entry: entry[0])

    def _result(self):
        unit = self.unit
        busy = sum(bit << carrier for carrier, bit in enumerate(unit.busy()))
        counts = dict(unit.counts)
        counts["bursts"] = min(0xFFFF, self.bursts_counted)
        registers = self.configuration.registers
        status = {}
        for offset in (regs_model.ID, regs_model.THRESHOLD, regs_model.LOOP, regs_model.STATUS,
                       regs_model.BUSY) + tuple(offset for offset, _ in regs_model.COUNTERS):
            status[offset] = registers.read(offset, busy, counts)[1]
        for carrier in range(CARRIERS):
            offset = regs_model.CARRIER_BASE + 4 * carrier
            status[offset] = registers.read(offset, busy, counts)[1]
        for edge, kind, carrier, record, *_ in unit.log:
            if kind in ("drop_config", "drop_age", "drop_record"):
                self.drops.append((edge, kind, carrier, record))
        return {"outputs": self.outputs, "status": status, "drops": self.drops,
                "jobs": self.jobs, "log": list(unit.log), "lost_symbols": self.lost_symbols,
                "skipped_releases": self.skipped_releases, "lost_flags": self.lost_flags}


def run(stimulus, events):
    return System(stimulus, events).run()
