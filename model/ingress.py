# ============================================================================
# ingress.py
# Cycle model of the input and burst control unit
# ============================================================================
"""Cycle model of u_ingress.

Ingress.step(inputs) takes the unit's input ports for one clk_core cycle and
returns its output ports for that cycle, then advances every register to the
next cycle, as the edge at the end of the cycle does. Registered outputs
depend only on the state before the call. est_read_grant also depends on the
request of the same cycle. Macro words and registers that were never written
read as None, which stands for an unknown value.
"""

CARRIERS = 32
RECORDS = 32
MACROS = 8
JOB_PERIOD = 256

# Fixed latencies in clk_core cycles
INPUT_LATENCY = 1          # pin sample edge to the tick and live cycle
REPLAY_LATENCY = 5         # tick cycle to replay cycle
EST_READ_LATENCY = 4       # grant cycle to est_read_valid cycle
DETECT_TO_BUSY = 2         # detect_valid cycle to carrier_busy high
DETECT_TO_HOLD = 2         # detect_valid cycle to detect_hold high
LIVE_TO_RELEASE = 2        # live cycle of the first sample past the end to detect_hold low
DETECT_TO_QUEUED = 4       # detect_valid cycle to the first cycle queued
ESTIMATE_TO_WAITING = 3    # est_valid cycle to the first cycle waiting
POP_TO_READY = 2           # decision that takes a list head to the next head ready
RECORD_PORT_LATENCY = 1    # record index cycle to record data cycle
RELEASE_LATENCY = 4        # rst_core_n rise to the edge of the first sample
MAX_LAG = 255              # largest replay lag in frames
REPLAY_EXTRA = 49          # count loaded beyond 2 * length, last at zero
FRAME_MASK = 0x1FFF        # frame counter, 13 bits
HOLD_EXTRA = 47            # hold-off end beyond 2 * length, in samples after the peak

# Frames from the first replay sample to the peak, 48 samples at k slots
HISTORY_SPAN = (48, 24, 12, 6)


def to_signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def normalize(stat_i, stat_q):
    """Scale a 23-bit statistic pair to 12 bits with one common shift."""
    shift = max(0, max(abs(stat_i), abs(stat_q)).bit_length() - 11)
    return (stat_i >> shift) & 0xFFF, (stat_q >> shift) & 0xFFF


def lane_of(slot, size):
    return slot >> (5 - size) if size else 0


def default_inputs():
    return {
        "rst_n": 1,
        "chn_valid": 0, "chn_i": 0, "chn_q": 0, "chn_slot": 0,
        "map_enable": [0] * CARRIERS, "map_size": [0] * CARRIERS,
        "map_length": [0] * CARRIERS, "map_generation": [0] * CARRIERS,
        "detect": None,          # (carrier, phase, frame, lane, metric)
        "stat": (0, 0),          # (stat_i, stat_q) as signed integers
        "est_read": None,        # (frame, slot)
        "est": None,             # (record, freq, phase, timing) as field bits
        "record_a_index": 0, "record_b_index": 0,
        "record_free": None,     # record index
    }


class Ingress:
    """Register-level model of the ingress unit."""

    def __init__(self):
        # Macros and registers without reset
        self.memory = [[None] * 256 for _ in range(MACROS)]
        self.macro_out = [None] * MACROS
        self.capture = [None] * MACROS
        self.stage = [[None] * 3 for _ in range(MACROS)]
        self.staged_frame = [None] * MACROS
        self.macro_address = [0] * MACROS
        self.header = [None] * RECORDS
        self.record_carrier = [0] * RECORDS
        self.enqueued_at = [0] * RECORDS
        self.enqueue_count = 0
        self.gen = [0] * CARRIERS
        self.head = [0] * CARRIERS
        self.tail = [0] * CARRIERS
        self.where = [0] * CARRIERS
        self.lane = [0] * CARRIERS
        self.size = [0] * CARRIERS
        self.playing = [0] * CARRIERS
        self.lag = [0] * CARRIERS
        self.remaining = [0] * CARRIERS
        self.played_size = [0] * CARRIERS
        self.played_length = [0] * CARRIERS
        self.hold_frame = [0] * CARRIERS
        self.hold_lane = [0] * CARRIERS
        self.burst_first = [0] * RECORDS
        self.burst_lane = [0] * RECORDS
        self.burst_size = [0] * RECORDS
        self.burst_next = [0] * RECORDS
        self.input_sample = (0, 0, 0)
        self.tick_sample = 0
        self.live_data = (0, 0, 0, 0, 0)
        self.owner = (0, 0)
        self.read_macro = 0
        self.read_sample = 0
        self.est_request_1 = (0, 0)
        self.est_data_2 = (0, 0, None)
        self.est_data_3 = (0, 0, None)
        self.record_a_data = None
        self.record_b_data = None
        self.job = None
        self.select = None
        self.issue_carrier = 0
        self.detect_1 = (0, 0, 0, 0)
        self.stat_1 = (0, 0)
        self.stat_2 = (0, 0)
        self.stat_3 = (0, 0)
        self.detect_2 = (0, 0, 0, 0, 0, 0)
        self.detect_3 = (0, 0)
        self.est_1 = (0, 0, 0, 0)
        self.est_2 = (0, 0)
        self.estimate = (0, 0, 0)
        self.removal_kind = 0
        self.removal_index = 0
        self.removal_carrier = 0
        self.refill_target = (0, 0)
        self.compare_fields = (0, 0, 0, 0, 0)
        self.read_fields = (0,) * 16
        self.decide_fields = (0, 0, 0, 0, 0, 0, 0, 0)
        self.decide_length = 0
        self.output_3 = (0, 0, 0, 0, 0, 0, 0)
        self.output_4 = (0, 0, 0, 0, 0, 0, 0, 0, 0)
        self.cycle = 0
        self.log = []
        self.occurrences = {}
        self.reset()

    def reset(self):
        """Registers with a synchronous reset."""
        self.input_valid = 0
        self.aligned = 0
        self.tick = 0
        self.tick_jump = 0
        self.tick_slot = 0
        self.tick_frame = 0
        self.tick_history = 0
        self.live_valid = 0
        self.owner_valid = 0
        self.seen = [0] * CARRIERS
        self.read_tick = 0
        self.staged = [0] * MACROS
        self.macro_enable = [0] * MACROS
        self.macro_write = [0] * MACROS
        self.replay_sample = 0
        self.est_valid_1 = self.est_valid_2 = self.est_valid_3 = 0
        self.est_read_valid = 0
        self.est_read_sample = 0
        self.allocated = [0] * RECORDS
        self.job_counter = 0
        self.queued = [0] * RECORDS
        self.select_valid = 0
        self.job_valid = 0
        self.count = [0] * CARRIERS
        self.cancel = [0] * CARRIERS
        self.listed = [0] * CARRIERS
        self.ready = [0] * CARRIERS
        self.active = [0] * CARRIERS
        self.abort = [0] * CARRIERS
        self.hold = [0] * CARRIERS
        self.estimating = [0] * RECORDS
        self.detect_valid_1 = self.detect_valid_2 = self.detect_valid_3 = 0
        self.hold_valid_2 = self.hold_valid_3 = 0
        self.arrival_1 = self.arrival_2 = 0
        self.removal_held = 0
        self.removal_queued = [0] * RECORDS
        self.refill = 0
        self.compare_valid = 0
        self.read_own = 0
        self.decide_start = self.decide_replay = 0
        self.jump_delayed = 0
        self.output_valid_3 = self.output_valid_4 = 0
        self.replay_valid = 0
        self.replay_fields = (0, 0, 0, 0, 0, 0, 0, 0)
        self.counts = {"detect": 0, "drop_record": 0, "drop_age": 0,
                       "drop_config": 0, "slot_jump": 0}

    def busy(self):
        return [1 if (self.count[carrier] or self.active[carrier]) else 0
                for carrier in range(CARRIERS)]

    def waiting(self, carrier):
        """Records of a carrier's waiting list, oldest first."""
        if not self.listed[carrier]:
            return []
        records = [self.head[carrier]]
        while records[-1] != self.tail[carrier] and len(records) <= RECORDS:
            records.append(self.burst_next[records[-1]])
        return records

    # ------------------------------------------------------------------
    # One clock cycle
    # ------------------------------------------------------------------

    def step(self, inputs):
        rst_n = inputs["rst_n"]
        enable = inputs["map_enable"]
        map_size = inputs["map_size"]
        map_length = inputs["map_length"]
        map_generation = inputs["map_generation"]
        cycle = self.cycle

        # ==============================================================
        # Outputs of this cycle
        # ==============================================================

        out = {
            "cycle": cycle,
            "tick": self.tick, "tick_slot": self.tick_slot,
            "tick_frame": self.tick_frame & 0xFF,
            "tick_sample": (self.tick_sample >> 8, self.tick_sample & 0xFF),
            "live": None, "job": None, "replay": None, "est_read": None,
            "est_read_grant": 0,
            "record_a_data": self.record_a_data,
            "record_b_data": self.record_b_data,
            "carrier_busy": self.busy(),
            "detect_hold": list(self.hold),
            "counts": dict(self.counts),
        }
        if self.live_valid:
            sample = self.tick_sample
            out["live"] = self.live_data + (sample >> 8, sample & 0xFF)
        if self.job_valid:
            out["job"] = self.job
        if self.est_read_valid:
            value = self.est_read_sample
            out["est_read"] = (None, None) if value is None else (value >> 8, value & 0xFF)
        if self.replay_valid:
            carrier, size, record, first, last, abort, timing, length = self.replay_fields
            value = self.replay_sample
            out["replay"] = {
                "carrier": carrier, "size": size, "record": record,
                "first": first, "last": last, "abort": abort,
                "i": None if value is None else value >> 8,
                "q": None if value is None else value & 0xFF,
                "timing": timing, "length": length,
            }

        # ==============================================================
        # Input stage
        # ==============================================================

        input_valid = self.input_valid
        input_i, input_q, slot = self.input_sample
        jump = self.aligned and slot != ((self.tick_slot + 1) & 31)
        wrap = self.aligned and slot <= self.tick_slot
        frame_next = (self.tick_frame + (1 if wrap else 0)) & FRAME_MASK
        if jump:
            history_next = 0
        elif wrap and self.tick_history < 256:
            history_next = self.tick_history + 1
        else:
            history_next = self.tick_history

        map_found = None
        replay_found = None
        for size in range(4):
            candidate = slot & (31 >> size)
            if map_found is None and enable[candidate] and map_size[candidate] == size:
                map_found = size
            if (replay_found is None and self.active[candidate]
                    and self.played_size[candidate] == size):
                replay_found = size
        map_size_found = map_found if map_found is not None else 0
        map_carrier = slot & (31 >> map_size_found)
        map_lane = lane_of(slot, map_size_found)
        phase = (frame_next & 1) if map_size_found == 0 else (map_lane & 1)

        # ==============================================================
        # Records, detection and queue
        # ==============================================================

        free_index = None
        for index in range(RECORDS):
            if not self.allocated[index]:
                free_index = index
                break
        any_free = free_index is not None

        d_carrier, d_frame, d_lane, d_metric = self.detect_1
        detect_consider = bool(self.detect_valid_1 and enable[d_carrier]
                               and not self.hold[d_carrier]
                               and not (self.cancel[d_carrier] and self.count[d_carrier]))
        detect_accept = detect_consider and any_free

        issue = self.job_counter == JOB_PERIOD - 1 and self.select_valid

        est_record_2, est_carrier_2 = self.est_2
        est_match = bool(self.arrival_2 and self.estimating[est_record_2])
        est_drop = est_match and bool(self.cancel[est_carrier_2])
        est_keep = est_match and not self.cancel[est_carrier_2]

        # First replay frame and the end of the burst on air
        (carrier_2, record_2, size_2, age_2, now_2, offset_2) = self.detect_2
        first_frame = ((now_2 & 0x1FF) - age_2 - HISTORY_SPAN[size_2]) & 0x1FF
        end_frame = (now_2 - age_2 + (offset_2 >> size_2)) & FRAME_MASK
        end_lane = offset_2 & ((1 << size_2) - 1)

        # ==============================================================
        # Hold-off release
        # ==============================================================

        (m_carrier, m_frame, m_lane, m_end_frame, m_end_lane) = self.compare_fields
        distance = (m_frame - m_end_frame) & FRAME_MASK
        passed = (0 < distance < 4096) or (distance == 0 and m_lane > m_end_lane)
        hold_release = bool(self.compare_valid and passed
                            and not (self.hold_valid_2 and carrier_2 == m_carrier)
                            and not (self.hold_valid_3 and self.detect_3[0] == m_carrier))

        # ==============================================================
        # Replay read and decision
        # ==============================================================

        (r_carrier, r_slot, r_lane, r_frame, r_history, r_active, r_ready, r_playing, r_lag,
         r_played_size, r_head, r_where, r_start_lane, r_size, r_remaining,
         r_length) = self.read_fields
        lane_match = r_lane == r_start_lane
        start_try = bool(self.read_own and not r_active and r_ready and lane_match)
        replay_read = bool(self.read_own and r_active) or start_try
        if r_active:
            replay_address = (r_frame - r_lag) & 0xFF
        else:
            replay_address = r_where & 0xFF
        start_age = (r_frame - r_where) & 0x1FF

        (c_carrier, c_slot, c_age, c_history, c_record, c_remaining, c_samples,
         c_size) = self.decide_fields
        start_allowed = bool(self.decide_start and self.ready[c_carrier]
                             and self.head[c_carrier] == c_record
                             and not self.active[c_carrier]
                             and not self.cancel[c_carrier]
                             and not self.tick_jump and not self.jump_delayed)
        start_legal = c_age != 0 and c_age < c_history
        replay_start = start_allowed and start_legal
        replay_drop = start_allowed and not start_legal
        replay_deliver = bool(self.decide_replay and self.active[c_carrier])
        deliver_abort = replay_deliver and bool(self.abort[c_carrier]) and c_remaining != 0
        replay_finish = replay_deliver and (c_remaining == 0 or bool(self.abort[c_carrier]))
        pop_decide = replay_start or replay_drop

        # ==============================================================
        # Removal of cancelled bursts
        # ==============================================================

        removal_found = None
        for carrier in range(CARRIERS - 1, -1, -1):
            if self.ready[carrier] and self.cancel[carrier]:
                removal_found = (1, carrier)
        for index in range(RECORDS - 1, -1, -1):
            if self.removal_queued[index]:
                removal_found = (0, index)
        removal_found_carrier = self.record_carrier[removal_found[1] if removal_found else 0]

        removal_carrier = self.removal_carrier
        if self.removal_kind:
            removal_record = self.head[removal_carrier]
            removal_still = bool(self.ready[removal_carrier] and self.cancel[removal_carrier])
        else:
            removal_record = self.removal_index
            removal_still = bool(self.queued[removal_record] and self.cancel[removal_carrier])
        removal_freeze = self.job_counter >= JOB_PERIOD - 2
        removal_blocked = removal_freeze or (self.removal_kind and pop_decide)
        removal_act = bool(self.removal_held and not removal_blocked and removal_still)

        # ==============================================================
        # Waiting list operations
        # ==============================================================

        push = est_keep
        push_carrier = est_carrier_2
        push_record = est_record_2
        pop = pop_decide or (removal_act and self.removal_kind)
        pop_carrier = c_carrier if pop_decide else removal_carrier
        pop_record = c_record if pop_decide else removal_record
        pop_single = self.tail[pop_carrier] == pop_record
        pop_next = self.burst_next[pop_record]

        # ==============================================================
        # Buffer port schedule
        # ==============================================================

        word_done = bool(self.tick and (self.tick_slot >> 3) == 3)
        read_claim = self.read_macro if self.read_tick else None
        write_claim = (self.tick_slot & 7) if word_done else None
        request = inputs["est_read"]
        grant = False
        if rst_n and request is not None:
            macro = request[1] & 7
            grant = macro != read_claim and macro != write_claim
        out["est_read_grant"] = 1 if grant else 0

        # ==============================================================
        # Lookups of the registers before this edge
        # ==============================================================

        owner_carrier, owner_lane = self.owner
        read_next = (owner_carrier, self.tick_slot, owner_lane, self.tick_frame & 0x1FF,
                     self.tick_history, self.active[owner_carrier], self.ready[owner_carrier],
                     self.playing[owner_carrier], self.lag[owner_carrier],
                     self.played_size[owner_carrier], self.head[owner_carrier],
                     self.where[owner_carrier], self.lane[owner_carrier],
                     self.size[owner_carrier], self.remaining[owner_carrier],
                     map_length[owner_carrier])
        o_first, o_last, o_abort, o_carrier, o_record, o_size, o_slot = self.output_3
        o_header = self.header[o_record]
        output_4_next = (o_carrier, o_size, o_record, o_first, o_last, o_abort,
                         None if o_header is None else (o_header >> 30) & 0x3FF,
                         self.played_length[o_carrier], o_slot)
        est_2_next = (self.est_1[0], self.record_carrier[self.est_1[0]])
        # A record that leaves the queue at this edge is no candidate after it
        leaving = set()
        if issue:
            leaving.add(self.select)
        if removal_act and not self.removal_kind:
            leaving.add(removal_record)
        removal_queued = [1 if (self.queued[index] and self.cancel[self.record_carrier[index]]
                                and index not in leaving)
                          else 0 for index in range(RECORDS)]
        cancel_vector = [1 if (not enable[carrier] or map_generation[carrier] != self.gen[carrier])
                         else 0 for carrier in range(CARRIERS)]
        live_first = 0 if self.seen[map_carrier] else 1
        jump_counted = self.tick_jump
        live_carrier, _live_size, live_lane = self.live_data[:3]
        compare_next = (live_carrier, self.tick_frame, live_lane,
                        self.hold_frame[live_carrier], self.hold_lane[live_carrier])
        select_record = self.select if self.select is not None else 0
        issue_fields = (self.burst_size[select_record], self.burst_lane[select_record])
        push_fields = (self.burst_first[push_record], self.burst_lane[push_record],
                       self.burst_size[push_record])
        refill_carrier, refill_record = self.refill_target
        refill_fields = (self.burst_first[refill_record], self.burst_lane[refill_record],
                         self.burst_size[refill_record])
        push_tail = self.tail[push_carrier]
        push_listed = self.listed[push_carrier]

        # ==============================================================
        # Next state, buffer
        # ==============================================================

        # Macros act on the port registers of this cycle
        next_out = [None] * MACROS
        for macro in range(MACROS):
            if self.macro_enable[macro]:
                address = self.macro_address[macro]
                next_out[macro] = self.memory[macro][address]
                if self.macro_write[macro]:
                    lanes = self.stage[macro]
                    if None in lanes or self.read_sample is None:
                        word = None
                    else:
                        word = ((self.read_sample << 48) | (lanes[2] << 32)
                                | (lanes[1] << 16) | lanes[0])
                    self.memory[macro][address] = word
        capture = self.capture
        self.capture = list(self.macro_out)
        self.macro_out = next_out

        next_enable = [0] * MACROS
        next_write = [0] * MACROS
        for macro in range(MACROS):
            replay_go = replay_read and read_claim == macro
            write_go = write_claim == macro and read_claim != macro
            est_go = grant and (request[1] & 7) == macro
            next_enable[macro] = 1 if (replay_go or write_go or est_go) else 0
            next_write[macro] = 1 if write_go else 0
            if replay_go:
                self.macro_address[macro] = replay_address
            elif write_go:
                self.macro_address[macro] = self.tick_frame & 0xFF
            elif est_go:
                self.macro_address[macro] = request[0] & 0xFF

        # Estimator read pipeline
        est_frame_1, est_slot_1 = self.est_request_1
        forward_macro = est_slot_1 & 7
        forward_lane = est_slot_1 >> 3
        forward = bool(self.staged[forward_macro]
                       and self.staged_frame[forward_macro] == est_frame_1
                       and forward_lane != 3)
        forward_sample = self.stage[forward_macro][0 if forward_lane == 3 else forward_lane]
        slot_3, forward_3, forward_sample_3 = self.est_data_3
        if forward_3:
            est_sample = forward_sample_3
        else:
            word = capture[slot_3 & 7]
            est_sample = None if word is None else (word >> (16 * (slot_3 >> 3))) & 0xFFFF
        if self.est_valid_3:
            self.est_read_sample = est_sample
        self.est_read_valid = self.est_valid_3
        self.est_valid_3 = self.est_valid_2
        self.est_data_3 = self.est_data_2
        self.est_valid_2 = self.est_valid_1
        self.est_data_2 = (est_slot_1, forward, forward_sample)
        self.est_valid_1 = 1 if grant else 0
        if request is not None:
            self.est_request_1 = (request[0] & 0xFF, request[1] & 31)

        # Replay sample select
        if self.output_valid_4:
            select_slot = self.output_4[8]
            word = capture[select_slot & 7]
            self.replay_sample = (None if word is None
                                  else (word >> (16 * (select_slot >> 3))) & 0xFFFF)

        # Write staging
        if self.tick:
            macro = self.tick_slot & 7
            lane = self.tick_slot >> 3
            if lane != 3:
                self.stage[macro][lane] = self.tick_sample
                self.staged_frame[macro] = self.tick_frame & 0xFF
            self.staged[macro] = 0 if lane == 3 else 1

        self.macro_enable = next_enable
        self.macro_write = next_write
        self.read_tick = self.tick
        self.read_macro = self.tick_slot & 7
        self.read_sample = self.tick_sample

        # ==============================================================
        # Next state, records
        # ==============================================================

        released = []
        if removal_act:
            released.append(removal_record)
        if est_drop:
            released.append(est_record_2)
        if replay_drop:
            released.append(c_record)
        if inputs["record_free"] is not None:
            released.append(inputs["record_free"])

        record_a_next = self.header[inputs["record_a_index"]]
        record_b_next = self.header[inputs["record_b_index"]]
        job_header = self.header[self.select] if issue else None
        norm_i, norm_q = normalize(*self.stat_3)
        for index in range(RECORDS):
            if detect_accept and free_index == index:
                self.header[index] = ((d_frame << 56) | (map_generation[d_carrier] << 53)
                                      | (d_metric << 40))
                self.record_carrier[index] = d_carrier
            elif self.detect_valid_3 and self.detect_3[1] == index:
                header = self.header[index]
                if header is not None:
                    self.header[index] = (header & ~0xFFFFFF) | (norm_q << 12) | norm_i
            elif est_keep and est_record_2 == index:
                header = self.header[index]
                freq, phase_bits, timing = self.estimate
                if header is not None:
                    self.header[index] = ((header & ~((1 << 40) - 1)) | (timing << 30)
                                          | (phase_bits << 16) | freq)
        for index in released:
            if not (detect_accept and free_index == index):
                self.allocated[index] = 0
        if detect_accept:
            self.allocated[free_index] = 1
        self.record_a_data = record_a_next
        self.record_b_data = record_b_next

        # ==============================================================
        # Next state, queue
        # ==============================================================

        if self.job_counter == JOB_PERIOD - 2:
            oldest = None
            for index in range(RECORDS):
                if self.queued[index] and (oldest is None
                                           or self.enqueued_at[index] < self.enqueued_at[oldest]):
                    oldest = index
            self.select = oldest
            self.select_valid = 1 if oldest is not None else 0
            self.issue_carrier = self.record_carrier[oldest] if oldest is not None else 0
        issue_carrier = self.issue_carrier
        if issue:
            self.job = (self.select, issue_carrier, issue_fields[0],
                        (job_header >> 56) & 0xFF, issue_fields[1],
                        job_header & 0xFFF, (job_header >> 12) & 0xFFF)
            self.queued[self.select] = 0
        if removal_act and not self.removal_kind:
            self.queued[removal_record] = 0
        if self.detect_valid_3:
            index = self.detect_3[1]
            self.queued[index] = 1
            self.enqueue_count += 1
            self.enqueued_at[index] = self.enqueue_count
        self.job_valid = 1 if issue else 0
        self.job_counter = (self.job_counter + 1) & 0xFF

        # ==============================================================
        # Next state, burst fields by record
        # ==============================================================

        if est_match:
            self.estimating[est_record_2] = 0
        if issue:
            self.estimating[self.select] = 1
        if detect_accept:
            self.burst_lane[free_index] = d_lane
            self.burst_size[free_index] = map_size[d_carrier]
        if self.detect_valid_2:
            self.burst_first[record_2] = first_frame
        if push and push_listed:
            self.burst_next[push_tail] = push_record

        # ==============================================================
        # Next state, waiting lists
        # ==============================================================

        listed = list(self.listed)
        ready = list(self.ready)
        if pop:
            if not pop_single:
                ready[pop_carrier] = 0
            elif push and push_carrier == pop_carrier:
                ready[pop_carrier] = 1
            else:
                listed[pop_carrier] = 0
                ready[pop_carrier] = 0
        if push and not (pop and pop_carrier == push_carrier) and not self.listed[push_carrier]:
            listed[push_carrier] = 1
            ready[push_carrier] = 1
        if (self.refill and not (pop and pop_carrier == refill_carrier)
                and not (push and push_carrier == refill_carrier
                         and not self.listed[push_carrier])):
            ready[refill_carrier] = 1

        head = list(self.head)
        tail = list(self.tail)
        if push and (not self.listed[push_carrier]
                     or (pop and pop_carrier == push_carrier and pop_single)):
            head[push_carrier] = push_record
            tail[push_carrier] = push_record
            self.where[push_carrier], self.lane[push_carrier], self.size[push_carrier] = \
                push_fields
            fresh = push_carrier
        else:
            fresh = None
            if push:
                tail[push_carrier] = push_record
        if pop and pop_carrier != fresh:
            head[pop_carrier] = pop_next
        if self.refill and refill_carrier != fresh:
            self.where[refill_carrier], self.lane[refill_carrier], self.size[refill_carrier] = \
                refill_fields
        self.head = head
        self.tail = tail
        self.listed = listed
        self.ready = ready
        self.refill = 1 if (pop and not pop_single) else 0
        self.refill_target = (pop_carrier, pop_next)
        self._note("push", push)
        self._note("push behind a head", push and push_listed)
        self._note("push and pop together", push and pop and push_carrier == pop_carrier)
        self._note("refill", self.refill)
        self._note("removal of a list head", removal_act and self.removal_kind)
        self._note("removal of a longer list head", removal_act and self.removal_kind
                   and not pop_single)
        self._note("removal of a queued burst", removal_act and not self.removal_kind)
        self._note("estimate dropped", est_drop)
        self._note("removal held back by a decision", self.removal_held and self.removal_kind
                   and pop_decide and not removal_freeze)
        self._note("release blocked after a detection", self.compare_valid and passed
                   and not hold_release)

        # ==============================================================
        # Next state, carriers
        # ==============================================================

        for carrier in range(CARRIERS):
            taken = ((1 if pop_decide and c_carrier == carrier else 0)
                     + (1 if removal_act and removal_carrier == carrier else 0)
                     + (1 if est_drop and est_carrier_2 == carrier else 0))
            added = 1 if detect_accept and d_carrier == carrier else 0
            self.count[carrier] = (self.count[carrier] + added - taken) & 0x3F
        if detect_accept:
            self.gen[d_carrier] = map_generation[d_carrier]

        # Hold-off
        hold = list(self.hold)
        for carrier in range(CARRIERS):
            if not enable[carrier]:
                hold[carrier] = 0
            elif detect_consider and d_carrier == carrier:
                hold[carrier] = 1
            elif hold_release and m_carrier == carrier:
                hold[carrier] = 0
        self.hold = hold
        if self.hold_valid_2:
            self.hold_frame[carrier_2] = end_frame
            self.hold_lane[carrier_2] = end_lane

        # Running replays
        next_abort = list(self.abort)
        for carrier in range(CARRIERS):
            if replay_start and c_carrier == carrier:
                next_abort[carrier] = 0
            elif self.active[carrier] and (self.cancel[carrier] or self.tick_jump):
                next_abort[carrier] = 1
        if replay_start:
            self.active[c_carrier] = 1
            self.playing[c_carrier] = c_record
            self.lag[c_carrier] = c_age & 0xFF
            self.remaining[c_carrier] = c_samples
            self.played_size[c_carrier] = c_size
            self.played_length[c_carrier] = self.decide_length
        elif replay_deliver:
            self.remaining[c_carrier] = (c_remaining - 1) & 0xFFF
            if replay_finish:
                self.active[c_carrier] = 0
        self.abort = next_abort

        self._log(cycle, detect_accept, d_carrier, free_index, removal_act, removal_carrier,
                  removal_record, est_drop, est_keep, replay_start, replay_drop, replay_finish,
                  issue)
        if detect_consider and not any_free:
            self.log.append((cycle, "drop_record", d_carrier, None))

        # Removal selection
        self.removal_queued = removal_queued
        if not self.removal_held:
            self.removal_held = 1 if removal_found is not None else 0
            self.removal_kind, self.removal_index = (removal_found if removal_found is not None
                                                     else (0, 0))
            self.removal_carrier = (self.removal_index if self.removal_kind
                                    else removal_found_carrier)
        elif not removal_blocked:
            self.removal_held = 0

        # Detection pipeline
        self.detect_valid_3 = self.detect_valid_2
        self.hold_valid_3 = self.hold_valid_2
        self.detect_3 = self.detect_2[:2]
        self.stat_3 = self.stat_2
        self.stat_2 = self.stat_1
        self.detect_valid_2 = 1 if detect_accept else 0
        self.hold_valid_2 = 1 if detect_consider else 0
        self.detect_2 = (d_carrier, free_index if any_free else 0, map_size[d_carrier],
                         ((self.tick_frame & 0xFF) - d_frame) & 0xFF, self.tick_frame,
                         (2 * map_length[d_carrier] + HOLD_EXTRA + d_lane) & 0xFFF)
        detect = inputs["detect"]
        self.detect_valid_1 = 1 if detect is not None else 0
        if detect is not None:
            self.detect_1 = (detect[0], detect[2], detect[3], detect[4])
            self.stat_1 = tuple(inputs["stat"])

        # Hold-off compare
        self.compare_valid = self.live_valid
        self.compare_fields = compare_next

        # Estimate arrival
        self.arrival_2 = self.arrival_1
        self.est_2 = est_2_next
        self.estimate = self.est_1[1:]
        est = inputs["est"]
        self.arrival_1 = 1 if est is not None else 0
        if est is not None:
            self.est_1 = tuple(est)
        self.cancel = cancel_vector

        # Replay output pipeline
        if self.output_valid_4:
            self.replay_fields = self.output_4[:8]
        else:
            self.replay_fields = self.replay_fields[:3] + (0, 0, 0) + self.replay_fields[6:]
        self.replay_valid = self.output_valid_4
        self.output_4 = output_4_next
        self.output_valid_4 = self.output_valid_3
        self.output_valid_3 = 1 if (replay_start or replay_deliver) else 0
        self.output_3 = (1 if replay_start else 0, 1 if replay_finish else 0,
                         1 if deliver_abort else 0, c_carrier, c_record, c_size, c_slot)

        # Decide and read stages
        self.jump_delayed = self.tick_jump
        self.decide_start = 1 if start_try else 0
        self.decide_replay = 1 if (self.read_own and r_active) else 0
        self.decide_fields = (r_carrier, r_slot, start_age, r_history,
                              r_playing if r_active else r_head, r_remaining,
                              (2 * r_length + REPLAY_EXTRA) & 0xFFF,
                              r_played_size if r_active else r_size)
        self.decide_length = r_length
        self.read_own = 1 if (self.tick and self.owner_valid and not self.tick_jump) else 0
        self.read_fields = read_next

        # ==============================================================
        # Next state, input stage
        # ==============================================================

        seen = self.seen
        for carrier in range(CARRIERS):
            if not enable[carrier]:
                seen[carrier] = 0
        if input_valid and map_found is not None:
            seen[map_carrier] = 1
        self.live_valid = 1 if (input_valid and map_found is not None) else 0
        self.live_data = (map_carrier, map_size_found, map_lane, phase, live_first)
        self.owner_valid = 1 if (input_valid and (map_found is not None
                                                  or replay_found is not None)) else 0
        if replay_found is not None:
            self.owner = (slot & (31 >> replay_found), lane_of(slot, replay_found))
        else:
            self.owner = (map_carrier, map_lane)
        self.tick = input_valid
        self.tick_jump = 1 if (input_valid and jump) else 0
        if input_valid:
            self.aligned = 1
            self.tick_slot = slot
            self.tick_frame = frame_next
            self.tick_history = history_next
        self.tick_sample = (input_i << 8) | input_q
        self.input_valid = inputs["chn_valid"]
        self.input_sample = (inputs["chn_i"] & 0xFF, inputs["chn_q"] & 0xFF,
                             inputs["chn_slot"] & 31)

        # ==============================================================
        # Counters and reset
        # ==============================================================

        self._count("detect", 1 if detect_accept else 0)
        self._count("drop_record", 1 if (detect_consider and not any_free) else 0)
        self._count("drop_age", 1 if replay_drop else 0)
        self._count("drop_config", (1 if removal_act else 0) + (1 if est_drop else 0))
        self._count("slot_jump", jump_counted)

        if not rst_n:
            self.reset()
        self.cycle += 1
        return out

    # ------------------------------------------------------------------
    # Helpers
    # ------------------------------------------------------------------

    def _note(self, name, happened):
        if happened:
            self.occurrences[name] = self.occurrences.get(name, 0) + 1

    def _count(self, name, increment):
        self.counts[name] = min(0xFFFF, self.counts[name] + increment)

    def _log(self, cycle, detect_accept, d_carrier, free_index, removal_act, removal_carrier,
             removal_record, est_drop, est_keep, replay_start, replay_drop, replay_finish,
             issue):
        if detect_accept:
            self.log.append((cycle, "accept", d_carrier, free_index))
        if removal_act:
            self.log.append((cycle, "drop_config", removal_carrier, removal_record))
        if est_drop:
            self.log.append((cycle, "drop_config", self.est_2[1], self.est_2[0]))
        if est_keep:
            self.log.append((cycle, "estimate", self.est_2[1], self.est_2[0]))
        if replay_start:
            self.log.append((cycle, "start", self.decide_fields[0], self.decide_fields[4],
                             self.decide_fields[2]))
        if replay_drop:
            self.log.append((cycle, "drop_age", self.decide_fields[0], self.decide_fields[4],
                             self.decide_fields[2]))
        if replay_finish:
            self.log.append((cycle, "end", self.decide_fields[0], self.decide_fields[4]))
        if issue:
            self.log.append((cycle, "issue", self.issue_carrier, self.select))
