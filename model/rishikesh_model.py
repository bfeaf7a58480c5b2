# ============================================================================
# rishikesh_model.py : cycle-level reference model of the chip
# ============================================================================
"""Cycle-level reference model of Rishikesh-SYNC.

The model is exact in what the Rishikesh-SYNC specification fixes to the
cycle: the phase counter and its alignment by the first fc_bcr, the crossing
number and offset with their history, the labelling of hits through the delay
taps, the record queue (one record per non-empty crossing at its boundary,
three hits per extraction cycle), the frame format, derandomizer admission and
the port rate of one word per two cycles.

The following timing details are approximations, each held in one constant or
option below:

* Fast commands are given by the first rising edge at which the pad is seen
  high (cycle a) and are detected in cycle a + 2. The synchronizer's extra
  cycle of uncertainty is not modelled.
* In the crossing that the first fc_bcr lengthens or shortens, slots are
  numbered by the phase counter, so a slot number can repeat or be missing.
* Register writes and reads act at the cycle given in the case, not through
  the SPI handshake.
* Channel enables are applied when the record is registered, and a tap change
  acts from the cycle of the write on.
* A bin write-back is counted in cycle b + j + UPDATE_LATENCY, for channel j
  of a record registered in cycle b. Bins change at once in the model, which
  is not observable because host access waits for the engines to drain.
* A record is in the queue from the cycle after its boundary. By default a
  record whose last extraction cycle is the arrival cycle still occupies its
  entry (option queue_frees_same_cycle changes this).
* The packer is taken never to stall the extraction. It hands over at most
  two words per cycle, PACKER_LATENCY cycles after the hits were extracted,
  and a backlog waits in an unbounded buffer.
* Admission reserves the whole frame at its header. A word can leave on the
  port FIFO_LATENCY cycles after it was written, regardless of row pairing.
  dout changes at the rising edge of dout_clk, which starts every odd cycle.
* Readback data is ready READBACK_LATENCY cycles after the HIST_ADDR write.
  A clear zeroes the bins at once and keeps CLEAR_BUSY for 256 cycles.
* MBIST is done MBIST_OPERATIONS + MBIST_OVERHEAD cycles after the cycle in
  which the FIFO was found empty. Failing macros are given by option and
  leave their contents undefined (None).
* A cycle is one rising edge of clk. A pause of clk outside rst_n takes no
  cycle here: all state holds and the pads are not sampled during it, so a
  case leaves the pause out and places its writes at the cycles that clk
  does run.
* An rst_n given by the case acts between two cycles, with clk stopped while
  it is low. The cycle it names is the first one out of reset. Every register
  takes its reset value, the delay lines, record queue and FIFO are emptied,
  and samples taken before the reset are never seen again. Bins are kept,
  unless a clear, a BIST or a bin update was in progress.
"""

import json
import sys
from collections import deque

# ============================================================================
# Sizes and register map
# ============================================================================

CHANNELS           = 48
ENGINES            = 12
BINS               = 256
QUEUE_DEPTH        = 4
FIFO_WORDS         = 512
HITS_PER_CYCLE     = 3
WORDS_PER_CYCLE    = 2
COUNTER_MAX        = 0xFFFFFFFF
CHIP_ID            = 0x52530001
DEFAULT_DEPTH      = 8

FC_LATENCY         = 2
UPDATE_LATENCY     = 3
PACKER_LATENCY     = 1
FIFO_LATENCY       = 2
READBACK_LATENCY   = 4
CLEAR_CYCLES       = 256
MBIST_OPERATIONS   = 2 * 10 * BINS
MBIST_OVERHEAD     = 8

ADDRESSES = {
    "ID":            0x00,
    "CONTROL":       0x01,
    "STATUS":        0x02,
    "BCR_VALUE":     0x03,
    "CROSSING":      0x04,
    "HIST_ADDR":     0x05,
    "HIST_DATA":     0x06,
    "HIST_CLEAR":    0x07,
    "MBIST_CONTROL": 0x08,
    "MBIST_RESULT":  0x09,
    "ZS_DROP_COUNT": 0x0A,
    "TRUNC_COUNT":   0x0B,
    "DROP_COUNT":    0x0C,
    "SNAPSHOT":      0x0D,
    "PERF_CYCLES":   0x0E,
    "PERF_UPDATES":  0x0F,
    "PERF_HITS":     0x10,
}
CHANNEL_BASE = 0x40

STICKY_BITS = {
    "ZS_DROP":       0,
    "TRUNC":         1,
    "DROP":          2,
    "HIST_REFUSED":  3,
    "MBIST_REFUSED": 4,
    "RUN_REFUSED":   5,
}
STATE_BITS = {
    "HIST_READY":    8,
    "CLEAR_BUSY":    9,
    "MBIST_BUSY":    10,
    "MBIST_DONE":    11,
    "MBIST_FAIL":    12,
    "DRAINED":       13,
}
COUNTER_NAMES = ("ZS_DROP_COUNT", "TRUNC_COUNT", "DROP_COUNT")
PERF_NAMES = ("PERF_CYCLES", "PERF_UPDATES", "PERF_HITS")


def address_of(name):
    if isinstance(name, int):
        return name
    text = str(name).upper()
    if text in ADDRESSES:
        return ADDRESSES[text]
    if text.startswith("CHANNEL"):
        return CHANNEL_BASE + int(text[len("CHANNEL"):].strip("[]_ "))
    return int(text, 0)


def name_of(address):
    for name, value in ADDRESSES.items():
        if value == address:
            return name
    if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS:
        return "CHANNEL%d" % (address - CHANNEL_BASE)
    return "0x%02X" % address


def frame_words(count):
    return 1 + (9 * count + 15) // 16


def pack_frame(number, hits):
    """Header and hit words of one frame, most significant bit first."""
    bits = ((number & 0x3FF) << 6) | (len(hits) & 0x3F)
    width = 16
    for channel, fine in hits:
        bits = (bits << 9) | ((channel & 0x3F) << 3) | (fine & 7)
        width += 9
    padding = (-width) % 16
    bits <<= padding
    width += padding
    return [(bits >> (width - 16 * (i + 1))) & 0xFFFF for i in range(width // 16)]


def unpack_frame(words):
    header = words[0]
    count = header & 0x3F
    bits = 0
    for word in words[1:]:
        bits = (bits << 16) | word
    width = 16 * (len(words) - 1)
    hits = []
    for i in range(count):
        field = (bits >> (width - 9 * (i + 1))) & 0x1FF
        hits.append([field >> 3, field & 7])
    return header >> 6, count, hits


def channel_set(key):
    key = str(key)
    if key == "all":
        return range(CHANNELS)
    chosen = []
    for part in key.split(","):
        if "-" in part:
            low, high = part.split("-")
            chosen.extend(range(int(low), int(high) + 1))
        else:
            chosen.append(int(part))
    return chosen


# ============================================================================
# Crossing timeline
# ============================================================================

def build_timeline(cycles, bcr_detections, resets=()):
    """Phase of every cycle and the start cycle of every crossing.

    The phase depends only on reset and the first fc_bcr after it, so it is
    fixed before the run and pad stimuli can be placed by crossing and slot.
    """
    restarts = set(resets) | {0}
    detections = set(bcr_detections)
    phases = bytearray(cycles)
    starts = []
    phase = 0
    aligned = False
    for cycle in range(cycles):
        if cycle in restarts:
            phase = 0
            aligned = False
        elif cycle in detections and not aligned:
            phase = 1
            aligned = True
        else:
            phase = (phase + 1) % 4
        phases[cycle] = phase
        if phase == 0:
            starts.append(cycle)
    return phases, starts


def slot_of(phases, starts, crossing, slot):
    """Absolute half-cycle index of a slot of a crossing."""
    if crossing >= len(starts):
        raise ValueError("crossing %d lies beyond the run" % crossing)
    first = starts[crossing]
    last = starts[crossing + 1] if crossing + 1 < len(starts) else len(phases)
    for cycle in range(first, last):
        for half in (0, 1):
            if 2 * phases[cycle] + half == slot:
                return 2 * cycle + half
    raise ValueError("crossing %d has no slot %d" % (crossing, slot))


# ============================================================================
# Chip model
# ============================================================================

class Chip:

    def __init__(self, case):
        self.cycles = int(case["cycles"])
        options = case.get("options", {})
        self.depth = int(case.get("delay_depth", DEFAULT_DEPTH))
        self.max_tap = 8 * self.depth - 1
        self.queue_frees_same_cycle = bool(options.get("queue_frees_same_cycle", False))
        self.mbist_faults = set(options.get("mbist_faults", []))

        # fast commands and timeline
        self.bcr_detections = sorted(a + FC_LATENCY for a in case.get("fc_bcr", []))
        self.cal_detections = sorted(a + FC_LATENCY for a in case.get("fc_cal", []))
        self.resets = sorted(int(cycle) for cycle in case.get("resets", []))
        self.reset_cycle = 0
        self.phases, self.starts = build_timeline(self.cycles, self.bcr_detections, self.resets)

        # pad levels by half cycle
        self.pads = [None] * CHANNELS
        self._load_pads(case)

        # register transactions
        self.transactions = {}
        for entry in case.get("spi", []):
            self.transactions.setdefault(int(entry["cycle"]), []).append(entry)

        # registers
        self.run = 0
        self.bcr_value = 0
        self.taps = [0] * CHANNELS
        self.enables = [1] * CHANNELS
        self.sticky = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.cleared_counters = set()
        self.live_perf = dict.fromkeys(PERF_NAMES, 0)
        self.perf = dict.fromkeys(PERF_NAMES, 0)
        self.perf_active = False
        self.reads = []

        # timebase
        self.number = 0
        self.offset = 0
        self.crossing = 0
        self.history = {0: (0, 0)}
        self.bcr_pending = False
        self.cal_pending = False

        # edge encoders
        self.previous_sample = [0] * CHANNELS
        self.first_fine = [None] * CHANNELS
        self.finished = {}

        # histogram engines
        self.bins = [[None] * BINS for _ in range(ENGINES)]
        self.updates = {}
        self.last_update = -1
        self.first_update_cycle = None
        self.total_updates = 0
        self.hist_addr = 0
        self.hist_data = 0
        self.hist_ready = 0
        self.readback_due = None
        self.clear_end = -1

        # record queue and packer
        self.queue = deque()
        self.records = []
        self.packer = deque()
        self.total_packer_hits = 0

        # derandomizer and port
        self.fifo = deque()
        self.occupancy = 0
        self.occupancy_peak = 0
        self.frame_state = {}
        self.admitted = []
        self.port_words = []

        # memory test
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_result = 0
        self.mbist_drained_at = None
        self.mbist_done_at = None
        self.mbist_log = []

    # ------------------------------------------------------------------
    # Stimulus
    # ------------------------------------------------------------------

    def _load_pads(self, case):
        length = 2 * self.cycles

        def pad(channel):
            if self.pads[channel] is None:
                self.pads[channel] = bytearray(length)
            return self.pads[channel]

        def set_range(channel, first, count):
            levels = pad(channel)
            for slot in range(max(first, 0), min(first + count, length)):
                levels[slot] = 1

        for key, changes in case.get("levels", {}).items():
            for channel in channel_set(key):
                levels = pad(channel)
                ordered = sorted(changes)
                for index, (slot, level) in enumerate(ordered):
                    end = ordered[index + 1][0] if index + 1 < len(ordered) else length
                    for position in range(max(slot, 0), min(end, length)):
                        levels[position] = 1 if level else 0

        for key, pulses in case.get("pulses", {}).items():
            for channel in channel_set(key):
                for slot, count in pulses:
                    set_range(channel, slot, count)

        for key, pulses in case.get("crossing_pulses", {}).items():
            for channel in channel_set(key):
                for crossing, slot, count in pulses:
                    set_range(channel, slot_of(self.phases, self.starts, crossing, slot), count)

        workload = case.get("workload")
        if workload:
            if workload.get("kind") != "power_virus":
                raise ValueError("unknown workload %r" % workload.get("kind"))
            first = int(workload.get("first_crossing", 0))
            count = int(workload.get("length", 2))
            last = min(first + int(workload["crossings"]), len(self.starts) - 1)
            for channel in channel_set(workload.get("channels", "all")):
                for crossing in range(first, last):
                    slot = 7 - (crossing - first) % 8
                    set_range(channel, slot_of(self.phases, self.starts, crossing, slot), count)

    # ------------------------------------------------------------------
    # Conditions
    # ------------------------------------------------------------------

    def clearing(self, cycle):
        return cycle < self.clear_end

    def engines_idle(self, cycle):
        return self.last_update < cycle and not self.clearing(cycle)

    def host_access_allowed(self, cycle):
        return (not self.run and self.engines_idle(cycle)
                and not self.mbist_busy and not self.clearing(cycle))

    def status_word(self, cycle):
        word = self.sticky
        word |= self.hist_ready << STATE_BITS["HIST_READY"]
        word |= int(self.clearing(cycle)) << STATE_BITS["CLEAR_BUSY"]
        word |= int(self.mbist_busy) << STATE_BITS["MBIST_BUSY"]
        word |= int(self.mbist_done) << STATE_BITS["MBIST_DONE"]
        word |= int(self.mbist_result != 0) << STATE_BITS["MBIST_FAIL"]
        word |= int(self.engines_idle(cycle) and not self.run) << STATE_BITS["DRAINED"]
        return word

    def set_flag(self, name):
        self.sticky |= 1 << STICKY_BITS[name]

    def count_event(self, name):
        if name in self.cleared_counters:
            return
        self.counters[name] = min(self.counters[name] + 1, COUNTER_MAX)

    # ------------------------------------------------------------------
    # Register access
    # ------------------------------------------------------------------

    def read_register(self, address, cycle):
        if address == ADDRESSES["ID"]:
            return CHIP_ID
        if address == ADDRESSES["CONTROL"]:
            return self.run
        if address == ADDRESSES["STATUS"]:
            return self.status_word(cycle)
        if address == ADDRESSES["BCR_VALUE"]:
            return self.bcr_value
        if address == ADDRESSES["CROSSING"]:
            return self.number | (self.offset << 16) | (self.phases[cycle] << 24)
        if address == ADDRESSES["HIST_ADDR"]:
            return self.hist_addr
        if address == ADDRESSES["HIST_DATA"]:
            return self.hist_data
        if address == ADDRESSES["MBIST_RESULT"]:
            return self.mbist_result | (int(self.mbist_done) << 16) | (int(self.mbist_busy) << 17)
        for name in COUNTER_NAMES:
            if address == ADDRESSES[name]:
                return self.counters[name]
        for name in PERF_NAMES:
            if address == ADDRESSES[name]:
                return self.perf[name]
        if CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS:
            channel = address - CHANNEL_BASE
            return self.taps[channel] | (self.enables[channel] << 8)
        return 0

    def write_register(self, address, data, cycle):
        data &= 0xFFFFFFFF

        if address == ADDRESSES["CONTROL"]:
            wanted = data & 1
            if wanted and self.mbist_busy:
                self.set_flag("RUN_REFUSED")
                return
            if wanted and not self.run:
                self.live_perf = dict.fromkeys(PERF_NAMES, 0)
                self.perf_active = False
            self.run = wanted

        elif address == ADDRESSES["STATUS"]:
            self.sticky &= ~(data & 0x3F)

        elif address == ADDRESSES["BCR_VALUE"]:
            self.bcr_value = data & 0x3FF

        elif address == ADDRESSES["HIST_ADDR"]:
            self.hist_addr = data & 0xFFF
            engine = self.hist_addr >> 8
            if engine >= ENGINES or not self.host_access_allowed(cycle):
                self.set_flag("HIST_REFUSED")
                return
            self.hist_ready = 0
            self.readback_due = (cycle + READBACK_LATENCY, self.bins[engine][self.hist_addr & 0xFF])

        elif address == ADDRESSES["HIST_DATA"]:
            engine = self.hist_addr >> 8
            if engine >= ENGINES or not self.host_access_allowed(cycle):
                self.set_flag("HIST_REFUSED")
                return
            self.bins[engine][self.hist_addr & 0xFF] = data
            self.hist_data = data
            self.hist_ready = 0
            self.readback_due = None

        elif address == ADDRESSES["HIST_CLEAR"]:
            if not data & 1:
                return
            if not self.host_access_allowed(cycle):
                self.set_flag("HIST_REFUSED")
                return
            self.bins = [[0] * BINS for _ in range(ENGINES)]
            self.clear_end = cycle + CLEAR_CYCLES

        elif address == ADDRESSES["MBIST_CONTROL"]:
            if not data & 1:
                return
            if self.run or self.mbist_busy or self.clearing(cycle):
                self.set_flag("MBIST_REFUSED")
                return
            self.mbist_busy = True
            self.mbist_done = False
            self.mbist_result = 0
            self.mbist_drained_at = None
            self.mbist_done_at = None
            self.mbist_log.append({"start": cycle})

        elif address in (ADDRESSES[name] for name in COUNTER_NAMES):
            name = next(n for n in COUNTER_NAMES if ADDRESSES[n] == address)
            self.counters[name] = 0
            self.cleared_counters.add(name)

        elif address == ADDRESSES["SNAPSHOT"]:
            self.perf = dict(self.live_perf)

        elif CHANNEL_BASE <= address < CHANNEL_BASE + CHANNELS:
            channel = address - CHANNEL_BASE
            self.taps[channel] = min(data & 0x7F, self.max_tap)
            self.enables[channel] = (data >> 8) & 1

    def apply_transactions(self, cycle):
        for entry in self.transactions.get(cycle, []):
            if "write" in entry:
                self.write_register(address_of(entry["write"]), int(entry["data"]), cycle)
            if "read" in entry:
                address = address_of(entry["read"])
                self.reads.append({
                    "cycle": cycle,
                    "address": address,
                    "name": name_of(address),
                    "value": self.read_register(address, cycle),
                })

    # ------------------------------------------------------------------
    # Per-cycle steps
    # ------------------------------------------------------------------

    def reset_chip(self, cycle):
        if self.clearing(cycle) or self.mbist_busy or self.last_update >= cycle:
            self.bins = [[None] * BINS for _ in range(ENGINES)]
        self.reset_cycle = cycle

        # registers
        self.run = 0
        self.bcr_value = 0
        self.taps = [0] * CHANNELS
        self.enables = [1] * CHANNELS
        self.sticky = 0
        self.counters = dict.fromkeys(COUNTER_NAMES, 0)
        self.live_perf = dict.fromkeys(PERF_NAMES, 0)
        self.perf = dict.fromkeys(PERF_NAMES, 0)
        self.perf_active = False

        # timebase: the crossing in progress is abandoned
        self.number = 0
        self.offset = 0
        self.crossing += 1
        self.history[self.crossing] = (0, 0)
        self.bcr_pending = False
        self.cal_pending = False

        # delay lines, engines, queue, packer and FIFO
        self.previous_sample = [0] * CHANNELS
        self.first_fine = [None] * CHANNELS
        self.finished = {}
        self.updates = {}
        self.last_update = -1
        self.hist_addr = 0
        self.hist_data = 0
        self.hist_ready = 0
        self.readback_due = None
        self.clear_end = -1
        self.queue.clear()
        self.packer.clear()
        self.fifo.clear()
        self.occupancy = 0
        self.frame_state = {}

        # memory test
        self.mbist_busy = False
        self.mbist_done = False
        self.mbist_result = 0
        self.mbist_drained_at = None
        self.mbist_done_at = None

    def step_timebase(self, cycle):
        if cycle > 0 and cycle != self.reset_cycle and self.phases[cycle] == 0:
            self.finished[self.crossing] = [
                (channel, fine) for channel, fine in enumerate(self.first_fine) if fine is not None
            ]
            self.first_fine = [None] * CHANNELS
            self.crossing += 1
            self.number = self.bcr_value if self.bcr_pending else (self.number + 1) & 0x3FF
            self.offset = 0 if self.cal_pending else (self.offset + 1) & 7
            self.history[self.crossing] = (self.number, self.offset)
            self.bcr_pending = False
            self.cal_pending = False

        if cycle in self.bcr_detection_set:
            self.bcr_pending = True
        if cycle in self.cal_detection_set:
            self.cal_pending = True

    def step_encoders(self, cycle):
        phase = self.phases[cycle]
        for channel in range(CHANNELS):
            levels = self.pads[channel]
            tap = self.taps[channel]
            previous = self.previous_sample[channel]
            if levels is None and previous == 0:
                continue
            for half in (0, 1):
                position = 2 * cycle + half - tap
                seen = levels is not None and position >= 2 * self.reset_cycle
                sample = levels[position] if seen else 0
                if sample and not previous and self.first_fine[channel] is None:
                    self.first_fine[channel] = 2 * phase + half
                previous = sample
            self.previous_sample[channel] = previous

    def step_record(self, cycle):
        if cycle == 0 or self.phases[cycle] != 0:
            return
        source = self.crossing - 2
        raw = self.finished.pop(source, None)
        if raw is None:
            return
        hits = [(channel, fine) for channel, fine in raw if self.enables[channel]]
        if not hits:
            return
        number, offset = self.history[source]
        record = {
            "cycle": cycle,
            "crossing": number,
            "offset": offset,
            "count": len(hits),
            "hits": [list(hit) for hit in hits],
            "counted": bool(self.run),
            "queue": None,
            "derandomizer": None,
        }
        self.records.append(record)

        if self.run:
            for channel, fine in hits:
                engine, lane = divmod(channel, 4)
                address = (lane << 6) | (offset << 3) | fine
                value = self.bins[engine][address]
                if value is not None:
                    self.bins[engine][address] = min(value + 1, COUNTER_MAX)
                due = cycle + lane + UPDATE_LATENCY
                self.updates[due] = self.updates.get(due, 0) + 1
                self.last_update = max(self.last_update, due)

        if len(self.queue) >= QUEUE_DEPTH:
            record["queue"] = "dropped"
            self.count_event("ZS_DROP_COUNT")
            self.set_flag("ZS_DROP")
            return
        record["queue"] = "queued"
        self.queue.append({"record": record, "from": cycle + 1, "position": 0, "emitted": 0})

    def step_extraction(self, cycle):
        if not self.queue or self.queue[0]["from"] > cycle:
            return 0
        entry = self.queue[0]
        record = entry["record"]
        count = record["count"]
        if entry["position"] == 0:
            entry["words"] = pack_frame(record["crossing"], record["hits"])
        before = entry["position"]
        entry["position"] = min(before + HITS_PER_CYCLE, count)
        done = entry["position"] == count
        ready = len(entry["words"]) if done else (16 + 9 * entry["position"]) // 16
        for index in range(entry["emitted"], ready):
            self.packer.append({
                "ready": cycle + PACKER_LATENCY,
                "word": entry["words"][index],
                "header": index == 0,
                "record": record,
            })
        entry["emitted"] = ready
        if done:
            self.queue.popleft()
        return entry["position"] - before

    def step_packer(self, cycle):
        for _ in range(WORDS_PER_CYCLE):
            if not self.packer or self.packer[0]["ready"] > cycle:
                return
            item = self.packer.popleft()
            self.derandomizer_write(item, cycle)

    def derandomizer_write(self, item, cycle):
        record = item["record"]
        key = id(record)
        if item["header"]:
            length = frame_words(record["count"])
            free = FIFO_WORDS - self.occupancy
            record["free"] = free
            record["header_cycle"] = cycle
            if self.mbist_busy:
                state = "mbist_dropped"
            elif length <= free:
                state = "whole"
            elif free >= 1:
                state = "truncated"
            else:
                state = "dropped"
            self.frame_state[key] = state
            record["derandomizer"] = state
            if state in ("dropped", "mbist_dropped"):
                self.count_event("DROP_COUNT")
                self.set_flag("DROP")
                return
            if state == "truncated":
                self.count_event("TRUNC_COUNT")
                self.set_flag("TRUNC")
                self.occupancy += 1
                self.fifo.append((cycle + FIFO_LATENCY, item["word"] & 0xFFC0, True))
            else:
                self.occupancy += length
                self.fifo.append((cycle + FIFO_LATENCY, item["word"], True))
            self.occupancy_peak = max(self.occupancy_peak, self.occupancy)
            self.admitted.append({
                "cycle": cycle,
                "crossing": record["crossing"],
                "count": 0 if state == "truncated" else record["count"],
                "truncated": state == "truncated",
                "free": free,
            })
            return
        if self.frame_state.get(key) == "whole":
            self.fifo.append((cycle + FIFO_LATENCY, item["word"], False))

    def step_port(self, cycle):
        if cycle % 2 == 0:
            return
        if self.fifo and self.fifo[0][0] <= cycle:
            _, word, header = self.fifo.popleft()
            self.occupancy -= 1
            self.port_words.append((cycle, word, header))

    def step_mbist(self, cycle):
        if not self.mbist_busy:
            return
        if self.mbist_drained_at is None and self.occupancy == 0:
            self.mbist_drained_at = cycle
            self.mbist_done_at = cycle + 1 + MBIST_OPERATIONS + MBIST_OVERHEAD

    def finish_mbist(self, cycle):
        if not self.mbist_busy or self.mbist_done_at != cycle:
            return
        self.mbist_busy = False
        self.mbist_done = True
        for macro in self.mbist_faults:
            self.mbist_result |= 1 << macro
        for engine in range(ENGINES):
            self.bins[engine] = [None if engine in self.mbist_faults else 0] * BINS
        self.fifo.clear()
        self.occupancy = 0
        self.mbist_log[-1].update({"drained": self.mbist_drained_at, "done": cycle,
                                   "result": self.mbist_result})

    def step_perf(self, cycle, extracted):
        updates = self.updates.pop(cycle, 0)
        self.total_updates += updates
        if updates and self.first_update_cycle is None and self.run:
            self.first_update_cycle = cycle
        if not self.run:
            return
        if updates and not self.perf_active:
            self.perf_active = True
        if not self.perf_active:
            return
        live = self.live_perf
        live["PERF_CYCLES"] = min(live["PERF_CYCLES"] + 1, COUNTER_MAX)
        live["PERF_UPDATES"] = min(live["PERF_UPDATES"] + updates, COUNTER_MAX)
        live["PERF_HITS"] = min(live["PERF_HITS"] + extracted, COUNTER_MAX)

    # ------------------------------------------------------------------
    # Run
    # ------------------------------------------------------------------

    def run_cycles(self):
        self.bcr_detection_set = set(self.bcr_detections)
        self.cal_detection_set = set(self.cal_detections)
        reset_set = set(self.resets)

        for cycle in range(self.cycles):
            self.cleared_counters = set()
            if cycle in reset_set and cycle > 0:
                self.reset_chip(cycle)

            # state that settles at the cycle start
            self.step_timebase(cycle)
            self.finish_mbist(cycle)
            if self.readback_due is not None and self.readback_due[0] == cycle:
                value = self.readback_due[1]
                self.hist_data = value
                self.hist_ready = 1
                self.readback_due = None

            self.apply_transactions(cycle)

            # data path
            self.step_port(cycle)
            self.step_encoders(cycle)
            if self.queue_frees_same_cycle:
                extracted = self.step_extraction(cycle)
                self.step_record(cycle)
            else:
                self.step_record(cycle)
                extracted = self.step_extraction(cycle)
            self.total_packer_hits += extracted
            self.step_packer(cycle)
            self.step_mbist(cycle)
            self.step_perf(cycle, extracted)

        return self.results()

    # ------------------------------------------------------------------
    # Results
    # ------------------------------------------------------------------

    def port_frames(self):
        frames = []
        index = 0
        words = self.port_words
        while index < len(words):
            cycle, word, header = words[index]
            if not header:
                index += 1
                continue
            length = frame_words(word & 0x3F)
            if index + length > len(words):
                break
            number, count, hits = unpack_frame([w for _, w, _ in words[index:index + length]])
            frames.append({"cycle": cycle, "crossing": number, "count": count,
                           "hits": hits, "words": length})
            index += length
        return frames

    def results(self):
        last = self.cycles - 1
        status = self.status_word(last) if self.cycles else 0
        flags = {name: bool(status >> bit & 1) for name, bit in {**STICKY_BITS, **STATE_BITS}.items()}
        return {
            "frames": self.port_frames(),
            "admitted": self.admitted,
            "records": self.records,
            "port_words": [[cycle, word, int(header)] for cycle, word, header in self.port_words],
            "histogram": self.bins,
            "counters": dict(self.counters),
            "perf": dict(self.perf),
            "live_perf": dict(self.live_perf),
            "status": status,
            "flags": flags,
            "mbist_result": self.mbist_result | (int(self.mbist_done) << 16) | (int(self.mbist_busy) << 17),
            "mbist": self.mbist_log,
            "reads": self.reads,
            "run": self.run,
            "crossing_starts": self.starts,
            "first_update_cycle": self.first_update_cycle,
            "total_updates": self.total_updates,
            "total_packer_hits": self.total_packer_hits,
            "occupancy": self.occupancy,
            "occupancy_peak": self.occupancy_peak,
        }


def simulate(case):
    return Chip(case).run_cycles()


def load_case(path):
    with open(path) as handle:
        return json.load(handle)


CASE_FORMAT = """\
case file keys:
  cycles           cycles to run from reset release (cycle 0 has phase 0)
  levels           {channels: [[half_cycle, level], ...]}  level from that slot on
  pulses           {channels: [[half_cycle, slots], ...]}
  crossing_pulses  {channels: [[crossing, slot, slots], ...]}  crossing counted from reset
  workload         {"kind": "power_virus", "first_crossing": X, "crossings": n}
  fc_bcr, fc_cal   [cycle, ...]  first rising edge at which the pad is high
  resets           [cycle, ...]  rst_n released so that this is the first cycle out of reset
  spi              [{"cycle": c, "write": name, "data": v} or {"cycle": c, "read": name}]
  options          {"queue_frees_same_cycle": bool, "mbist_faults": [macro, ...]}
half_cycle is 2 * cycle + 1 for the slot after the falling edge; channels is
"all", a number, a range such as "0-19" or a comma list.
"""


def main(argv=None):
    import argparse
    parser = argparse.ArgumentParser(
        description="Run a Rishikesh-SYNC case file on the reference model.",
        formatter_class=argparse.RawDescriptionHelpFormatter,
        epilog=CASE_FORMAT)
    parser.add_argument("case")
    parser.add_argument("--brief", action="store_true", help="leave out the histogram and port words")
    arguments = parser.parse_args(argv)

    result = simulate(load_case(arguments.case))
    if arguments.brief:
        result.pop("histogram")
        result.pop("port_words")
    json.dump(result, sys.stdout, indent=1)
    sys.stdout.write("\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
