# Sample-domain model of rbb_top with its eight rbb_rx partitions
import numpy as np

from . import rx
from .fixed import ceil_multiple, wrap_int, carrier_angle, phase_of_tap, CordicRange
from .firstpath import first_path

SYMBOL = rx.SYMBOL
ANTENNAS = 8
UPPER = (0, 1, 2, 3, 4)
LOWER = (7, 6, 5)
CORE_PERIOD = 0.8903
ADC_PERIOD = 2.0032

TOP_RESET = {0x00: 0, 0x01: 0, 0x02: 0xFFFFFFFF, 0x03: 0, 0x04: 4, 0x05: 64, 0x06: 2032,
             0x07: 64, 0x08: 0x0404, 0x09: 0x00100000, 0x0A: 0, 0x0B: 0, 0x0C: 0}
TOP_MASK = {0x00: 0x33, 0x02: 0xFFFFFFFF, 0x03: 0xFFFFFFFF, 0x04: 0xF, 0x05: 0x3FF,
            0x06: 0xFFFF, 0x07: 0xFFF, 0x08: 0xFFF, 0x09: 0xFFFFFFFF, 0x0A: 0xFFFF}
RX_RESET = {0x00: 1, 0x01: 10}

FRAME, ACQ, READ, TAPS, STATUS = 1, 2, 3, 4, 5

# Acquisition interval in symbols: retries and the tracking start are this far from O
ACQ_SYMBOLS = 19

# Full search of the acquisition set, as measured on the partition at 24 lanes
SEARCH_CYCLES = 11190
SEARCH_SAMPLES = -(-SEARCH_CYCLES * 8 // 9)

# Lead of a start index over the top's sample time
START_LEAD = 256

# Margins in samples for decisions whose cycle timing the contract leaves open
ENABLE_LATE = 100
FRAME_LATE = 4500
DISC_MARGIN = 400
SWEEP_MARGIN = 1600
BLOCK_MARGIN = 300
STS_LEAD = 64
ROTATE_AHEAD = 64


class Ambiguous(Exception):
    pass


def decode_code(registers):
    code = np.zeros(rx.CHIPS, dtype=np.int64)
    for chip in range(rx.CHIPS):
        word = registers.get(0x10 + chip // 16, 0)
        field = (word >> (2 * (chip % 16))) & 3
        code[chip] = {0: 0, 1: 1, 3: -1, 2: 0}[field]
    return code


def encode_code(code):
    words = [0] * 8
    for chip, value in enumerate(code):
        field = {0: 0, 1: 1, -1: 3}[int(value)]
        words[chip // 16] |= field << (2 * (chip % 16))
    return words


class Lane:
    def __init__(self, kind, lag, index=0, block=0):
        self.kind = kind
        self.lag = lag
        self.index = index
        self.block = block
        self.armed = False
        self.total = np.zeros((ANTENNAS, 2), dtype=np.int64)


class Packet:
    def __init__(self, kind, payload, earliest, latest, label):
        self.kind = kind
        self.payload = [int(v) & 0xFFFFFFFF for v in payload]
        self.earliest = earliest
        self.latest = latest
        self.label = label
        self.sequence = None


class Simulation:
    """Runs one case: samples (antennas, 2*lines, 2) physical, events [(X, code, arg)]."""

    def __init__(self, samples, events, cfg_lines, sts_words, phantom_lanes=True):
        last = max([x for x, _, _ in events] + [0]) + 64
        if last > samples.shape[1]:
            padding = np.zeros((samples.shape[0], last - samples.shape[1] + (last & 1), 2), dtype=samples.dtype)
            samples = np.concatenate([samples, padding], axis=1)
        self.samples = samples
        self.events = sorted(enumerate(events), key=lambda item: (item[1][0], item[0]))
        self.events = [event for _, event in self.events]
        self.cfg_lines = cfg_lines
        self.sts_words = sts_words
        self.phantom_lanes = phantom_lanes
        self.packets = []
        self.notes = []
        self.trace = {"frames": [], "acq": [], "epochs": []}
        self.core_epoch = 0
        self.ready_low = []
        for x, code, arg in self.events:
            if code == 0x05:
                self.ready_low.append((x, x + int(arg * CORE_PERIOD / ADC_PERIOD * 2) + 2))
        self.reset_top()

    # top registers

    def reset_top(self):
        self.registers = dict(TOP_RESET)
        self.rx_registers = dict(RX_RESET)
        self.state = "idle"
        self.acq_origin = None
        self.core_epoch += 1

    def note(self, text):
        self.notes.append(text)

    def read_register(self, address):
        value = self.registers.get(address, 0)
        if address == 0x00:
            value &= 0x33
        if address == 0x01:
            value &= 0x1F
        return value

    def write_register(self, address, value, time):
        if address == 0x01:
            self.registers[0x01] &= ~value & 0x1F
            return
        if address in (0x0B, 0x0C) or address not in TOP_MASK:
            return
        if value & ~TOP_MASK[address] & 0xFFFFFFFF:
            self.note("write outside the fields of 0x%02x" % address)
        old = self.registers[address]
        self.registers[address] = value & TOP_MASK[address]
        if address == 0x00:
            if self.state != "idle" and (value ^ old) & 0x30:
                self.note("loop enables changed during a frame")
            if (value & 1) and not (old & 1) and self.state == "idle":
                self.start_acquisition(time)

    def set_status(self, bit):
        self.registers[0x01] |= 1 << bit

    def cfg_error(self):
        self.set_status(0)
        self.registers[0x0B] = min(self.registers[0x0B] + 1, 0xFFFF)

    # packets

    def emit(self, kind, payload, earliest, latest, label):
        self.packets.append(Packet(kind, payload, earliest, latest, label))
        self.packets[-1].epoch = self.core_epoch

    def expected_words(self):
        order = sorted(self.packets, key=lambda p: (p.epoch, p.earliest))
        words = []
        sequence = {}
        for index, packet in enumerate(order):
            if index and order[index - 1].epoch == packet.epoch:
                before = order[index - 1]
                from_cfg = before.label.startswith(("READ", "TAPS")) and packet.label.startswith(("READ", "TAPS"))
                if before.latest >= packet.earliest and not from_cfg:
                    self.note("packet order open: %s then %s" % (before.label, packet.label))
            number = sequence.get(packet.epoch, 0)
            packet.sequence = number
            sequence[packet.epoch] = (number + 1) & 0xFFF
            words.append((0, (packet.kind << 28) | (number << 16) | len(packet.payload)))
            for position, value in enumerate(packet.payload):
                words.append((1 if position == len(packet.payload) - 1 else 0, value))
        return words, order

    # epochs

    def run(self):
        boundaries = []
        for position, (x, code, arg) in enumerate(self.events):
            if code == 0x03:
                boundaries.append((position, x, code, (x >> 1) + arg + 2))
            if code == 0x04:
                low = (0.0 + arg * CORE_PERIOD - ADC_PERIOD / 2) / ADC_PERIOD
                high = (CORE_PERIOD + arg * CORE_PERIOD - ADC_PERIOD / 2) / ADC_PERIOD
                if int(np.floor(low + 1e-9)) != int(np.floor(high - 1e-9)):
                    self.note("core reset release straddles an adc edge")
                edges = int(np.floor(high - 1e-9)) + 1
                boundaries.append((position, x, code, (x >> 1) + edges + 2))
        line0 = 0
        first = 0
        lines = self.samples.shape[1] // 2
        carried = []
        for index in range(len(boundaries) + 1):
            if index < len(boundaries):
                last, end = boundaries[index][0], boundaries[index][1]
            else:
                last, end = len(self.events), 2 * lines
            # events in the reset window are offered after the release; a cfg packet that the
            # reset event follows at the same index is cut by a core reset and completes after
            # an adc reset
            events = carried + [e for e in self.events[first:last] if e[0] < end]
            carried = []
            if index < len(boundaries):
                late = [e for e in self.events[first:last] if e[0] >= end]
                if boundaries[index][2] == 0x03:
                    carried = [e for e in late if e[1] == 0x01]
            self.run_epoch(line0, end, events)
            if index < len(boundaries):
                _, x, code, next_line = boundaries[index]
                self.reset_event(x, code, next_line)
                line0 = next_line
                first = last + 1
        return self.expected_words()

    def reset_event(self, x, code, next_line):
        release = 2 * next_line
        if code == 0x04:
            for packet in self.packets:
                if packet.epoch == self.core_epoch and packet.latest >= x and packet.earliest < x:
                    self.note("packet %s may be cut by core reset" % packet.label)
            self.packets = [p for p in self.packets if not (p.epoch == self.core_epoch and p.earliest >= x)]
            self.reset_top()
            self.cfg_hold_until = release + 40
            return
        if self.state not in ("idle",):
            self.set_status(1)
            self.emit(STATUS, [self.registers[0x01]], x, x + 40, "STATUS abandon")
        self.state = "idle"
        self.cfg_hold_until = release + 40
        if self.registers[0x00] & 1:
            self.pending_restart = True

    def run_epoch(self, line0, end, epoch_events):
        self.line0 = line0
        begin = 2 * line0
        raw = self.samples[:, begin:end, :].astype(np.int64)
        count = raw.shape[1]
        self.count = count
        self.trace["epochs"].append((line0, begin, end))
        self.raw = raw
        active = np.flatnonzero(np.any(raw != 0, axis=(0, 2)))
        self.quiet = int(active[0]) if active.size else count
        self.set_dc_removal()
        self.dc_changes = []
        self.dc_open_from = None
        self.rotated = np.zeros_like(self.dc)
        self.rotated_until = 0
        self.phase_log = np.zeros(count, dtype=np.int64)
        self.phase = 0
        self.frequency = 0
        self.pending_phase = {}
        self.pending_frequency = {}
        self.pending_slip = {}
        self.mode = "idle"
        # the banks keep their contents through every reset
        if not hasattr(self, "acq_set"):
            self.acq_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
            self.pre_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
        self.last_pulse = None
        self.power_estimate = np.zeros(ANTENNAS, dtype=np.int64)
        self.tap = 0
        events = [(max(x - begin, 0), code, arg) for x, code, arg in epoch_events]
        if getattr(self, "pending_restart", False):
            self.pending_restart = False
            self.start_acquisition(0, late=150)
        cursor = 0
        for d in range(count):
            while cursor < len(events) and events[cursor][0] <= d:
                self.handle_event(*events[cursor], d)
                cursor += 1
            self.sample(d)
        if self.state not in ("idle", "unknown") and end < self.samples.shape[1]:
            self.trace["cut"] = (self.state, begin + count)

    def set_dc_removal(self):
        self.dc_config = (self.rx_registers[0x00] & 1, self.rx_registers[0x01] & 15)
        self.dc = rx.dc_removal(self.raw, bool(self.dc_config[0]), self.dc_config[1])
        energy = (self.dc[..., 0] ** 2 + self.dc[..., 1] ** 2).astype(np.int64)
        self.energy = np.concatenate([np.zeros((ANTENNAS, 1), dtype=np.int64), np.cumsum(energy, axis=1)], axis=1)

    # events

    def physical(self, d):
        return d + 2 * self.line0

    def handle_event(self, d, code, arg, now):
        x = self.physical(d)
        if code == 0x01:
            start = max(x, getattr(self, "cfg_hold_until", 0))
            self.cfg_packet(arg, d + (start - x))
        elif code == 0x02:
            self.strobe(d)
        elif code == 0x06:
            self.trace["sts_event"] = x
        elif code in (0x03, 0x04, 0x05, 0xFF):
            pass

    def cfg_packet(self, line, d):
        words = []
        while True:
            last, data = self.cfg_lines[line]
            words.append(data)
            line += 1
            if last:
                break
        header = words[0]
        opcode = header >> 28
        target = (header >> 24) & 15
        count = (header >> 16) & 255
        address = header & 0xFFFF
        self.cfg_time = (d - 9, d + ENABLE_LATE + 2 * len(words))
        if opcode == 1 and count >= 1 and len(words) == 1 + count and target in (8, 15):
            for i in range(count):
                if target == 8:
                    self.write_register(address + i, words[1 + i], d)
                else:
                    self.write_rx_register(address + i, words[1 + i], d)
            return
        if opcode == 2 and target == 8 and count >= 1 and len(words) == 1:
            values = [self.read_register(address + i) for i in range(count)]
            x = self.physical(d)
            self.emit(READ, values, x, x + ENABLE_LATE, "READ 0x%02x" % address)
            return
        if opcode == 3 and target == 8:
            if address == 3 and len(words) == 1:
                self.abort(d)
                return
            if address == 2 and len(words) == 2 and self.state == "idle":
                self.tap_read(words[1], d)
                return
            if address == 2 and len(words) == 2 and self.state == "unknown":
                raise Ambiguous("TAPREAD while the top state is not known")
            if address == 1 and len(words) == 1 and self.state == "idle":
                self.search_command(d)
                return
        self.cfg_error()

    def write_rx_register(self, address, value, d):
        old = self.rx_registers.get(address)
        self.rx_registers[address] = value
        if address not in (0x00, 0x01) or value == old:
            return
        # While every input sample is still zero the DC state stays 0 under either setting, so
        # the new setting holds from the first sample of the run
        if d + ENABLE_LATE + ROTATE_AHEAD < self.quiet:
            self.set_dc_removal()
            return
        self.change_dc_removal(d)

    def change_dc_removal(self, d):
        """A DC setting written while samples flow, landing at any sample of the decision window.

        The samples are those of the earliest landing. From the first sample at which any other
        landing gives a different output, no sample may be used."""
        low = max(self.cfg_time[0], 0)
        high = min(self.cfg_time[1], self.count - 1)
        setting = (self.rx_registers[0x00] & 1, self.rx_registers[0x01] & 15)
        before_enables, before_shifts = rx.dc_settings(self.count, *self.dc_config, self.dc_changes)
        self.dc_changes.append((low,) + setting)
        enables, shifts = rx.dc_settings(self.count, *self.dc_config, self.dc_changes)
        head, state = rx.dc_removal_runs(self.raw[:, :low, :], np.zeros((ANTENNAS, 2)),
                                         enables[None, :low], shifts[None, :low])

        # landing low + r keeps the earlier setting for its first r samples
        landings = high - low + 1
        run_enables = np.repeat(enables[None, low:], landings, axis=0)
        run_shifts = np.repeat(shifts[None, low:], landings, axis=0)
        for r in range(1, landings):
            run_enables[r, :r] = before_enables[low:low + r]
            run_shifts[r, :r] = before_shifts[low:low + r]
        tail, _ = rx.dc_removal_runs(self.raw[:, low:, :], state, run_enables, run_shifts)
        differs = np.flatnonzero(np.any(tail != tail[:1], axis=(0, 1, 3)))
        if differs.size:
            open_from = low + int(differs[0])
            if self.dc_open_from is None or open_from < self.dc_open_from:
                self.dc_open_from = open_from

        dc = np.concatenate([head[0], tail[0]], axis=1)
        if np.any(dc[:, low:d, :] != self.dc[:, low:d, :]):
            self.note("DC removal setting reaches samples that were already used")
        self.dc = dc
        energy = (dc[..., 0] ** 2 + dc[..., 1] ** 2).astype(np.int64)
        self.energy = np.concatenate([np.zeros((ANTENNAS, 1), dtype=np.int64), np.cumsum(energy, axis=1)], axis=1)
        if self.rotated_until > d:
            self.rotated[:, d:self.rotated_until, :] = rx.rotate_block(self.dc[:, d:self.rotated_until, :],
                                                                       self.phase_log[d:self.rotated_until])

    def abort(self, d):
        # The engine drops the loop updates that it has not sent, and the partitions drop a
        # pending slip. A frequency update already sent is replaced by the next acquisition's
        # FREQ or applies while idle, so it never reaches a sample that is used.
        self.pending_frequency = {index: word for index, word in self.pending_frequency.items() if index <= d}
        self.pending_slip = {}
        self.mode = "idle"
        self.state = "idle"
        if self.registers[0x00] & 1:
            self.start_acquisition(d)

    def search_command(self, d):
        origin = self.acq_origin
        if origin is None:
            raise Ambiguous("SEARCH before any ACQ_START: the set and O are undefined")
        self.code = decode_code(self.rx_registers)
        results = rx.search_all(self.acq_set, self.code)
        self.pre_set[:] = results
        power = rx.tap_power(results)
        combined = (power[list(UPPER)].sum(axis=0) + power[list(LOWER)].sum(axis=0)) >> 3
        lag = int(np.argmax(combined))
        peak = int(combined[lag])
        detected = peak >= self.registers[0x02]
        if self.registers[0x00] & 2:
            x = self.physical(d)
            self.emit(ACQ, [origin & 0xFFFFFFFF, lag | (int(detected) << 16), peak], x + SEARCH_SAMPLES,
                      x + SEARCH_SAMPLES + 1000, "ACQ of SEARCH")

    def tap_read(self, word, d):
        antenna = (word >> 29) & 7
        which = (word >> 28) & 1
        count = (word >> 16) & 0x3FF
        first = word & 0x3FF
        if not 1 <= count <= 256 or first >= SYMBOL:
            raise Ambiguous("TAPREAD outside the model's range")
        source = self.pre_set if which else self.acq_set
        values = []
        for i in range(count):
            i_part, q_part = source[antenna, (first + i) % SYMBOL]
            values.append(((int(q_part) & 0xFFFF) << 16) | (int(i_part) & 0xFFFF))
        x = self.physical(d)
        self.emit(TAPS, values, x, x + 150 * count + ENABLE_LATE, "TAPS")

    # acquisition

    def start_acquisition(self, d, late=ENABLE_LATE):
        low = ceil_multiple(d - 9 + START_LEAD, 1024)
        high = ceil_multiple(d + late + START_LEAD, 1024)
        if self.state == "unknown":
            return
        if low != high:
            self.note("ACQ_START index open between %d and %d" % (low, high))
        self.acq_start(low)

    def acq_start(self, origin):
        self.state = "acq"
        self.origin = origin
        if origin < getattr(self, "rotated_until", 0):
            raise Ambiguous("rotator update scheduled behind the model's rotated block")
        self.pending_phase[origin] = 0
        self.pending_frequency[origin] = wrap_int(self.registers[0x0A], 16)
        self.acq_origin = origin
        self.code = decode_code(self.rx_registers)

    def acquisition_done(self, d):
        code = self.code
        results = rx.search_all(self.acq_set, code)
        self.pre_set[:] = results
        power = rx.tap_power(results)
        upper = power[list(UPPER)].sum(axis=0)
        lower = power[list(LOWER)].sum(axis=0)
        combined = (upper + lower) >> 3
        lag = int(np.argmax(combined))
        peak = int(combined[lag])
        detected = peak >= self.registers[0x02]
        origin = self.origin
        self.trace["acq"].append((self.physical(origin), lag, peak, detected))
        if self.registers[0x00] & 2:
            x = self.physical(origin)
            self.emit(ACQ, [origin & 0xFFFFFFFF, lag | (int(detected) << 16), peak],
                      x + 8 * SYMBOL + SEARCH_SAMPLES, x + ACQ_SYMBOLS * SYMBOL - 200, "ACQ")
        if detected:
            self.state = "track_wait"
            self.track_setup(lag, origin + ACQ_SYMBOLS * SYMBOL)
        else:
            self.acq_start(origin + ACQ_SYMBOLS * SYMBOL)

    # tracking

    def track_setup(self, prompt, origin):
        self.prompt = prompt
        self.window_base = (prompt - 96) % SYMBOL
        self.track_origin = origin
        self.grid = [origin]
        self.slip_at = {}
        self.disc_count = 0
        self.update_count = 0
        self.timing_acc = 0
        self.freq_word = wrap_int(self.registers[0x0A], 16)
        self.freq_history = [(self.origin, self.freq_word)]
        self.slips_sent = 0
        self.slip_decisions = []
        self.boundary = None
        self.sweeps = []
        self.disc_outputs = []
        self.disc_log = []
        self.timing_log = []
        self.previous_prompt = np.zeros((ANTENNAS, 2), dtype=np.int64)
        self.last_epl = {}
        self.array_power = 0
        self.window_original = [0] * 128
        self.block_written = {}
        self.block_times = []
        self.next_block = 0
        lanes = [Lane("E", (prompt - 1) % SYMBOL), Lane("P", prompt), Lane("L", (prompt + 1) % SYMBOL)]
        self.window_lanes = rx.WINDOW_LANES
        self.blocks = rx.WINDOW_BLOCKS
        for j in range(self.window_lanes):
            lanes.append(Lane("W", (self.window_base + j) % SYMBOL, index=j, block=0))
        self.lanes = lanes

    def grid_start(self, m):
        while len(self.grid) <= m:
            last = len(self.grid) - 1
            slip = self.slip_at.get(self.grid[last], 0)
            self.grid.append(self.grid[last] + SYMBOL - slip)
        return self.grid[m]

    def track_sample(self, d, x):
        if self.boundary is not None and d >= self.boundary:
            return
        t = self.tap
        self.check_slip_lanes(d)
        if self.slip_at.get(d, 0) > 0 and t == 1:
            self.forward_slip_lanes(d)
        new = rx.accumulate(self.pre_set, t, x, d - self.track_origin < SYMBOL)
        code = self.code
        for lane in self.lanes:
            offset = (t - lane.lag) % SYMBOL
            if offset & 7:
                continue
            k = offset >> 3
            value = new if lane.kind == "W" else x
            if k == 0:
                lane.total = code[0] * value
                lane.armed = True
            else:
                lane.total = lane.total + code[k] * value
            if k == 126 and lane.armed:
                self.lane_output(lane, d)

    def check_slip_lanes(self, d):
        """A backward slip at d+1 repeats tap 1015. An early, prompt or window lane whose running
        window ends on that tap (lag 7) is left open by the specification. The late lane there
        reports twice (discriminator)."""
        if self.slip_at.get(d + 1, 0) >= 0 or self.tap != SYMBOL - 1:
            return
        for lane in self.lanes:
            if lane.lag == 7 and lane.armed and lane.kind != "L":
                self.note("a slip at %d meets the last chip of a %s lane at lag 7" % (d + 1, lane.kind))

    def forward_slip_lanes(self, d):
        """Sample d of a forward slip takes tap 1 instead of tap 0. A running window at lag 8 loses
        chip 126 and ends here with chips 0 to 125, and a lane at lag 0 loses chip 0 and starts its
        window at chip 1, so every lane still gives one result per symbol at its usual time."""
        for lane in self.lanes:
            if lane.lag == 8 and lane.armed:
                self.lane_output(lane, d)
            elif lane.lag == 0:
                lane.total = np.zeros((ANTENNAS, 2), dtype=np.int64)
                lane.armed = True

    def lane_output(self, lane, d):
        if lane.kind in ("E", "P"):
            if np.any(np.abs(lane.total) >= 4096):
                self.note("E/P/L sum beyond 13 bits")
            self.last_epl[lane.kind] = lane.total.copy()
            return
        if lane.kind == "L":
            self.discriminator(lane.total.copy(), d)
            return
        position = lane.block * self.window_lanes + lane.index
        if position < 128:
            self.acq_set[:, position, :] = rx.store_word(lane.total)
            self.block_written.setdefault(lane.block, set()).add(position)
            self.check_block(lane.block, d)
        lane.block = (lane.block + 1) % self.blocks
        if not self.phantom_lanes:
            while lane.block * self.window_lanes + lane.index >= 128:
                lane.block = (lane.block + 1) % self.blocks
        lane.lag = (self.window_base + lane.block * self.window_lanes + lane.index) % SYMBOL
        lane.armed = False

    def check_block(self, block, d):
        positions = rx.block_positions(block)
        if len(self.block_written.get(block, ())) < len(positions):
            return
        if block != self.next_block:
            self.note("window blocks completed out of order")
        self.block_written[block] = set()
        self.block_times.append(d)
        self.trace.setdefault("blocks", []).append((self.physical(d), block))
        self.next_block = (block + 1) % self.blocks
        power = rx.tap_power(self.acq_set[:, positions, :]).sum(axis=0) >> 3
        for p, value in zip(positions, power):
            self.window_original[p] = int(value) & 0xFFFFFFFF
        if block == self.blocks - 1:
            fp, peak, no_path = first_path(self.window_original, self.registers[0x03], min(self.registers[0x04] & 15, 8))
            self.sweeps.append((d, fp, no_path, list(self.window_original)))

    def discriminator(self, late, d):
        early = self.last_epl.get("E")
        prompt = self.last_epl.get("P")
        if early is None or prompt is None:
            self.note("L lane output without E and P")
            return
        self.disc_count += 1
        n = self.update_count
        e_power = (early ** 2).sum(axis=1)
        l_power = (late ** 2).sum(axis=1)
        previous = self.previous_prompt
        real = prompt[:, 0] * previous[:, 0] + prompt[:, 1] * previous[:, 1]
        imag = prompt[:, 1] * previous[:, 0] - prompt[:, 0] * previous[:, 1]
        self.previous_prompt = prompt.copy()
        power = self.report_power(d)
        self.disc_log.append((n, d, int(e_power.sum()), int(l_power.sum()), int((prompt ** 2).sum()),
                              int(real.sum()), int(imag.sum()), int(power.sum())))
        # The late lane at lag 7 ends its window on tap 1015, so a backward slip at the next grid
        # start repeats its last chip and it reports again there. The top takes that symbol's
        # result from the second report alone.
        if self.prompt == 6 and self.slip_at.get(d + 1, 0) < 0:
            self.trace.setdefault("double_reports", []).append(self.physical(d))
            return
        self.update_count += 1
        self.array_power = int(power.sum())
        self.disc_outputs.append(d)
        self.trace.setdefault("discs", []).append(self.physical(d))
        if self.boundary is not None and d >= self.boundary:
            return
        loop = self.registers[0x08]
        gain = loop & 15
        shift = (loop >> 4) & 15
        apply = self.grid_start(n + 3)
        if apply - 128 < d + DISC_MARGIN:
            self.note("loop update %d too close to its grid start" % n)
        if self.registers[0x00] & 0x20:
            self.timing_acc += int(e_power.sum()) - int(l_power.sum())
            self.timing_log.append((n, d, self.timing_acc))
            threshold = self.registers[0x09]
            direction = 0
            if self.timing_acc > threshold:
                direction = 1
            elif self.timing_acc < -threshold:
                direction = -1
            if direction:
                self.timing_acc = 0
                self.slip_at[apply] = direction
                self.pending_slip[apply] = direction
                self.slips_sent += direction
                self.slip_decisions.append((n, apply, direction, d))
        if self.registers[0x00] & 0x10:
            try:
                angle = carrier_angle(int(real.sum()), int(imag.sum()), shift)
            except CordicRange:
                self.note("carrier CORDIC beyond 22 bits")
                angle = 0
            dphi = wrap_int(angle, 16)
            self.freq_word = wrap_int(self.freq_word + (dphi >> (2 + gain)), 16)
            if apply < self.rotated_until:
                raise Ambiguous("rotator update scheduled behind the model's rotated block")
            self.pending_frequency[apply] = self.freq_word
            self.freq_history.append((apply, self.freq_word))

    def report_power(self, d):
        """Item 5 of a report at d: a symbol counts from its last sample on, so a report whose
        next sample starts a symbol takes the symbol that it closes."""
        if not rx.starts_symbol(self.tap, self.slip_at.get(d + 1, 0)) or self.last_pulse is None:
            return self.power_estimate.copy()
        total = self.energy[:, d + 1] - self.energy[:, self.last_pulse]
        return np.minimum(total, (1 << 17) - 1)

    # boundary

    def strobe(self, d):
        if self.state == "hold":
            self.set_status(2)
            return
        if self.state in ("track_wait",) or (self.state == "acq" and d >= self.origin + 8128):
            self.note("strobe while the search decision is open")
        if self.state != "track" or self.boundary is not None:
            self.set_status(3)
            return
        lead = self.registers[0x05] & 0x3FF
        low = ceil_multiple(d - 9 + lead, 8)
        high = ceil_multiple(d - 3 + lead, 8)
        if low != high:
            self.note("boundary open between %d and %d" % (low, high))
        if low < d + 16:
            self.note("boundary too close to the strobe")
        self.boundary = low
        self.strobe_index = d

    def freeze(self, d):
        bnd = self.boundary
        m = 0
        while self.grid_start(m + 1) <= bnd:
            m += 1
        symbol_start = self.grid_start(m)
        final = rx.final_cir(self.pre_set, self.code, self.window_base)
        self.acq_set[:, :128, :] = final
        window = (rx.tap_power(final).sum(axis=0) >> 3) & 0xFFFFFFFF
        fp, peak, no_path = first_path(list(window), self.registers[0x03], min(self.registers[0x04] & 15, 8))
        if self.disc_outputs and bnd - DISC_MARGIN <= self.disc_outputs[-1] < bnd:
            self.note("last disc result within %d of the boundary" % DISC_MARGIN)
        used = [s for s in self.sweeps if s[0] < bnd - SWEEP_MARGIN]
        if any(bnd - SWEEP_MARGIN <= s[0] < bnd for s in self.sweeps):
            self.note("a sweep ends within %d before the boundary" % SWEEP_MARGIN)
        # fp_prov stays at the prompt's position until a sweep has been searched
        if any(bnd - BLOCK_MARGIN <= t < bnd for t in self.block_times):
            self.note("a window block ends within %d before the boundary" % BLOCK_MARGIN)
        provisional = used[-1][1] if used else 96
        for n, apply, direction, when in self.slip_decisions:
            if apply > bnd:
                self.note("slip decided from disc %d applies after the boundary" % n)
        if any(apply == bnd for apply in self.slip_at):
            self.note("slip applies at the boundary sample")
        sts_len = self.registers[0x07] & 0xFFF
        base = symbol_start + self.registers[0x06] + ((self.window_base + provisional - 8) % SYMBOL)
        if base < bnd + STS_LEAD:
            self.note("STS starts too soon after the boundary")
        in_use = self.freq_history[0][1]
        for apply, word in self.freq_history:
            if apply <= bnd:
                in_use = word
        tracked = min(sum(1 for o in self.disc_outputs if o < bnd), 1023)
        self.frame = {
            "bnd": bnd, "symbol_start": symbol_start, "final": final, "window": window,
            "fp": fp, "peak": peak, "no_path": no_path, "provisional": provisional,
            "sts_base": base, "sts_len": sts_len, "sts_end": base + 8 * (sts_len - 1) + 31,
            "freq": in_use, "tracked": tracked, "power": self.array_power,
            "slips": self.slips_sent, "strobe": self.strobe_index,
        }
        self.mode = "frozen"
        self.state = "post"

    def finish_frame(self, d):
        frame = self.frame
        chips = []
        for m in range(frame["sts_len"]):
            word = self.sts_words[m // 32]
            chips.append(-1 if (word >> (m % 32)) & 1 else 1)
        if self.dc_open_from is not None and self.dc_open_from <= frame["sts_end"]:
            self.note("the STS uses samples whose DC removal depends on when a setting landed")
        totals, lags, power = rx.sts_correlate(self.rotated, frame["sts_base"], np.array(chips))
        if np.any(np.abs(totals) >= (1 << 19)):
            self.note("STS sum beyond 20 bits")
        fp = frame["fp"]
        lam = (self.window_base + fp) % SYMBOL
        timestamp = 64 * ((frame["symbol_start"] + lam) & 0xFFFFFFFF)
        phases = []
        for a in range(ANTENNAS):
            i_part, q_part = (int(v) for v in frame["final"][a, fp])
            phases.append(phase_of_tap(i_part, q_part))
        outside = not (frame["provisional"] - 8 <= fp <= frame["provisional"] + 23)
        status = int(frame["no_path"]) | (int(outside) << 1)
        status |= (frame["slips"] & 0xFF) << 8
        status |= (frame["freq"] & 0xFFFF) << 16
        payload = [frame["bnd"] & 0xFFFFFFFF, timestamp & 0xFFFFFFFF,
                   ((timestamp >> 32) & 0xFF) | (lam << 16), status]
        for i in range(4):
            payload.append(phases[2 * i] | (phases[2 * i + 1] << 16))
        for a in range(ANTENNAS):
            payload.append(int(lags[a]) | (((int(power[a]) >> 4) & 0x7FFFFFF) << 5))
        payload.append(((self.window_base + frame["provisional"]) % SYMBOL) | (frame["tracked"] << 16))
        payload.append(frame["power"])
        earliest = self.physical(max(frame["bnd"] + 1000, frame["sts_end"]))
        latest = self.physical(max(frame["bnd"] + FRAME_LATE, frame["sts_end"] + 1500))
        frame.update({"lambda": lam, "timestamp": timestamp, "phases": phases, "sts_lags": lags,
                      "sts_power": power, "outside": outside, "payload": payload,
                      "earliest": earliest, "latest": latest, "W0": self.window_base,
                      "prompt": self.prompt, "track_origin": self.track_origin,
                      "slip_decisions": list(self.slip_decisions), "sweeps": [s[:3] for s in self.sweeps],
                      "disc_outputs": list(self.disc_outputs), "line0": self.line0})
        self.trace["frames"].append(frame)
        hold = None
        for low, high in self.ready_low:
            if low <= earliest and latest < high:
                hold = high
            elif low <= latest and earliest < high:
                self.note("res_tready low window overlaps the FRAME time")
        if hold is None:
            sent = (earliest, latest)
        else:
            sent = (hold, hold + 60)
        self.emit(FRAME, payload, sent[0], sent[1], "FRAME")
        self.registers[0x0C] = (self.registers[0x0C] + 1) & 0xFFFFFFFF
        frame["sent"] = sent
        if hold is not None:
            self.state = "hold"
            self.hold_until = hold - 2 * self.line0
        else:
            self.after_frame(sent)

    def after_frame(self, sent):
        self.mode = "idle"
        if not self.registers[0x00] & 1:
            self.state = "idle"
            return
        low = ceil_multiple(sent[0] - 2 * self.line0 - 9 + START_LEAD, 1024)
        high = ceil_multiple(sent[1] - 2 * self.line0 + ENABLE_LATE + START_LEAD, 1024)
        if low != high:
            self.state = "unknown"
            return
        self.acq_start(low)

    # per sample

    def rotate_ahead(self, d):
        # Loop updates are always scheduled more than ROTATE_AHEAD samples ahead, so a block of
        # phases can be fixed at once.
        end = min(d + ROTATE_AHEAD, self.count)
        phases = []
        for index in range(d, end):
            if index in self.pending_phase:
                self.phase = (self.pending_phase.pop(index) << 8) & 0xFFFFFF
            phases.append(self.phase)
            if index in self.pending_frequency:
                self.frequency = self.pending_frequency.pop(index)
            self.phase = (self.phase + self.frequency) & 0xFFFFFF
        self.rotated[:, d:end, :] = rx.rotate_block(self.dc[:, d:end, :], phases)
        self.phase_log[d:end] = phases
        self.rotated_until = end
        self.rotated_floor = d


    def sample(self, d):
        pulse = False
        if d >= self.rotated_until:
            self.rotate_ahead(d)
        x = self.rotated[:, d, :]
        if self.dc_open_from is not None and d >= self.dc_open_from and self.mode in ("acq", "track"):
            self.note("sample %d is used, but its DC removal depends on when a setting landed" % d)
            self.dc_open_from = None

        if self.state == "acq" and d == self.origin:
            self.mode = "acq"
            self.tap = 0
            self.mode_start = d
        elif self.state == "track_wait" and d == self.track_origin:
            self.state = "track"
            self.mode = "track"
            self.tap = 0
            self.mode_start = d
        elif self.mode != "idle":
            slip = self.pending_slip.pop(d, 0)
            pulse = rx.starts_symbol(self.tap, slip)
            self.tap = rx.next_tap(self.tap, slip)
        if self.mode != "idle" and (self.tap == 0 or pulse):
            if self.last_pulse is not None:
                total = self.energy[:, d] - self.energy[:, self.last_pulse]
                self.power_estimate = np.minimum(total, (1 << 17) - 1)
            self.last_pulse = d

        if self.mode == "acq":
            rx.accumulate(self.acq_set, self.tap, x, d - self.mode_start < SYMBOL)
            if d == self.mode_start + 8 * SYMBOL - 1:
                self.mode = "acq_done"
                self.acquisition_done(d)
        elif self.mode == "track":
            if self.boundary is not None and d == self.boundary:
                self.freeze(d)
            else:
                self.track_sample(d, x)

        if self.state == "post" and d == self.frame["sts_end"]:
            self.finish_frame(d)
        if self.state == "hold" and d >= self.hold_until:
            self.after_frame((self.hold_until + 2 * self.line0, self.hold_until + 2 * self.line0 + 60))
