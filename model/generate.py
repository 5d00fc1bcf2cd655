# Regenerates every case in tests/cases deterministically
import argparse
import copy
import math
import sys

import numpy as np

from . import rx
from . import signal
from .case import Case, header, CFG, SOF, ADC_RESET, CORE_RESET, READY_LOW, STS_START, END
from .code import PREAMBLE_CODE
from .system import (SYMBOL, ACQ_SYMBOLS, encode_code, Ambiguous, DISC_MARGIN, SWEEP_MARGIN, BLOCK_MARGIN,
                     SEARCH_SAMPLES, START_LEAD, ENABLE_LATE, CORE_PERIOD, ADC_PERIOD)
from .fixed import ceil_multiple
from .firstpath import first_path

ENABLE_AT = 200
ORIGIN = 1024
TRACK_ORIGIN = ORIGIN + ACQ_SYMBOLS * SYMBOL

# Tracked samples before the preamble ends: with a sweep, the seven window blocks and the
# 1,600-sample margin fit; without, about three disc results and no complete sweep
TRACK_SWEEP = 9000
TRACK_SHORT = 3000

# Tracked samples before the preamble ends when the strobe comes at the tracking start. In
# dr10_core_reset the boundary then lies 728 samples into the first symbol, and this preamble end
# gives P = 532, so every window lag of the final CIR is a tap that the new frame wrote.
TRACK_START_STROBE = 1542

SPARE_STS_WORD = 0x5A5AA5A5

# Antenna 3 is 20 dB down until the tracking start in dr01 and dr04_taps
FADED_GAIN = 0.1
FADED_ANTENNAS = [1.0, 1.0, 1.0, FADED_GAIN, 1.0, 1.0, 1.0, 1.0]

# malformed_cfg: ABORT points in samples after window block 0 ends and after the second
# acquisition's last symbol, with the taps read behind them. The points were found by
# simulating the design: there the TAPREQ reaches antenna 3 in the cycle of the SUM_LAG for
# block position 9, and antenna 2 in the cycle of the SUM_LAG for search lag 47, each on the
# bank of the tap that is read.
NOISE_SEED = 3
NOISE_SAMPLES = 34000
BLOCK_ABORT = 160
BLOCK_ANTENNA = 3
BLOCK_TAP = 5
BLOCK_PULL = 9
SEARCH_ABORT = 590
SEARCH_ANTENNA = 2
SEARCH_TAP = 7
SEARCH_PULL = 47

# malformed_cfg, second acquisition: every antenna's input is held at +31 for four symbols, so
# the DC accumulator nears 31 << 10, and then at -32. DC_SHIFT 7 is written where its landing
# window starts with the -32 samples, at tap DC_TAP of the last symbol. Whatever the landing,
# the offset stays at or above 64 for over 100 samples and the accumulator positive up to the
# symbol end, so every DC-removed sample from there is -32. Antenna 0's taps from DC_TAP on
# are read back.
DC_HIGH_SYMBOLS = 4
DC_TAP = 760
DC_SHIFT_LATE = 7

# ABORT in a first tracking, in samples after the model's end of result 0's late-lane window or
# of window block 0. The points were found by simulating the design: the ABORT then reaches the
# partitions while the discriminator still finishes that result, or while the window result queue
# still holds the block's last write. The preamble runs on through a second acquisition and
# tracking, about 22 symbols later, which give the FRAME.
ABORT_PREFIX = 22 * SYMBOL
LATE_ABORT = 10
BLOCK_END_ABORT = 12

# Sample forced at an acquisition start, where the rotator phase is set: a Q of -32 has the
# largest negative multiplier digit, so a wrong sine of the set phase moves I' by 4
MARKER = (0, -32)


class GenerationError(Exception):
    pass


class FramePlan:
    """One received frame: channel, timing and register choices."""

    def __init__(self, **options):
        self.seed = 1
        self.ppm = 10.0
        self.paths = [(0.0, 0.45, 0.4, 25.0), (6.3, 1.0, 1.9, 25.0)]
        self.noise = 2.5
        self.amplitude = 12.0
        self.sync_symbols = 64
        self.sweep = False
        self.track = None
        self.sync_end = None
        self.gap_symbols = 1
        self.sts_len = 64
        self.sof_lead = 64
        self.fp_iter = 4
        self.freq_error = 250
        self.carrier_gain = 2
        self.control = 0x33
        self.timing_threshold = None
        self.acq_threshold = None
        self.timing_scale = 4
        self.boundary_window = (64, 900)
        self.sts_target = 8
        self.antenna_phase = None
        self.antenna_gain = None
        self.fade_until = None
        self.same_sts = False
        self.dc = None
        self.start_phase = 0.3
        self.quiet = 0
        self.rx_control = None
        self.markers = ()
        self.boundary_skip = 0
        self.strobe_at_start = False
        self.threshold_from_preamble = False
        self.abort = None
        self.__dict__.update(options)
        if self.track is None:
            self.track = TRACK_SWEEP if self.sweep else TRACK_SHORT
        if self.sync_end is None:
            self.sync_end = TRACK_ORIGIN + self.track
            if self.abort is not None:
                self.sync_end += ABORT_PREFIX

    def channel(self, faded=True):
        rng = np.random.default_rng(self.seed + 100)
        phases = self.antenna_phase if self.antenna_phase is not None else rng.uniform(-0.5, 0.5, 8)
        dc = self.dc if self.dc is not None else rng.uniform(-1.5, 1.5, (8, 2))
        paths = [(delay, gain * self.amplitude, phase, angle) for delay, gain, phase, angle in self.paths]
        return signal.Channel(paths, ppm=self.ppm, noise=self.noise, dc=dc, antenna_phase=phases,
                              antenna_gain=self.antenna_gain if faded else None, seed=self.seed)

    def receive(self, pulses, count):
        """Samples of the channel; with fade_until the antenna gains hold only before that sample."""
        samples = self.channel().receive(pulses, count, start_phase=self.start_phase)
        if self.fade_until is not None:
            # the same seed gives the same noise, so only the signal of the faded antennas changes
            steady = self.channel(faded=False).receive(pulses, count, start_phase=self.start_phase)
            samples[:, self.fade_until:, :] = steady[:, self.fade_until:, :]
        return samples

    def frame(self):
        scale = 1.0 + self.ppm * 1e-6
        end_tx = self.sync_end * scale
        start = end_tx - self.sync_symbols * SYMBOL
        chips = signal.sts_chips(self.sts_len, self.seed + 7)
        return signal.Frame(start, self.sync_symbols, gap_symbols=self.gap_symbols,
                            sts_chips=chips, amplitude=1.0), chips

    def frequency_word(self):
        cycles = signal.CARRIER_HZ * self.ppm * 1e-6 / signal.SAMPLE_HZ
        return int(round(cycles * (1 << 24)))


def configure(case, x, plan, acq_threshold, fp_threshold, sts_offset, loop_shift, timing_threshold):
    case.write_rx(x, 0x10, encode_code(PREAMBLE_CODE))
    freq_init = (plan.frequency_word() - plan.freq_error) & 0xFFFF
    loop = (plan.carrier_gain & 15) | ((loop_shift & 15) << 4)
    values = [acq_threshold, fp_threshold, plan.fp_iter, plan.sof_lead, sts_offset & 0xFFFF,
              plan.sts_len, loop, timing_threshold, freq_init]
    case.write_top(x, 0x02, values)


def bit_length(value):
    return int(abs(value)).bit_length()


def choose_boundary(sim, low, high, sweep):
    """First boundary in [low, high) (DUT index) that keeps every open decision clear."""
    discs = sim.disc_outputs
    sweeps = [s[0] for s in sim.sweeps]
    for bnd in range(ceil_multiple(low, 8), high, 8):
        if any(bnd - DISC_MARGIN <= d < bnd for d in discs):
            continue
        if any(bnd - SWEEP_MARGIN <= s < bnd for s in sweeps):
            continue
        if sweep != any(s < bnd - SWEEP_MARGIN for s in sweeps):
            continue
        if any(bnd - BLOCK_MARGIN <= t < bnd for t in sim.block_times):
            continue
        if any(when < bnd and apply >= bnd for _, apply, _, when in sim.slip_decisions):
            continue
        return bnd
    raise GenerationError("no boundary in %d..%d clears the open decisions" % (low, high))


def sts_offset_for(sim, plan, frame, bnd, provisional, line0=0):
    m = 0
    while sim.grid_start(m + 1) <= bnd:
        m += 1
    symbol_start = sim.grid_start(m)
    scale = 1.0 + plan.ppm * 1e-6
    first_delay = min(p[0] for p in plan.paths)
    arrival = (frame.sts_start + first_delay) / scale - 2 * line0
    base = int(round(arrival)) - plan.sts_target
    return base - symbol_start - ((sim.window_base + provisional - 8) % SYMBOL)


def strobe_for(bnd, lead, line0=0):
    """Even physical strobe index whose boundary is bnd for every top time in [X-9, X-3]."""
    for x in range(bnd - lead - 8, bnd - lead + 9):
        if x % 2:
            continue
        if ceil_multiple(x - 9 + lead, 8) == bnd == ceil_multiple(x - 3 + lead, 8):
            return x + 2 * line0
    raise GenerationError("no strobe index for boundary %d" % bnd)


def start_boundary(sim, plan):
    """Earliest boundary whose strobe comes when the top's sample time, 9 to 3 samples behind
    the pins, has surely reached the tracking start."""
    start = sim.track_origin
    bnd = ceil_multiple(start + plan.sof_lead, 8)
    while True:
        try:
            strobe = strobe_for(bnd, plan.sof_lead)
        except GenerationError:
            strobe = None
        if strobe is not None and strobe - 9 >= start:
            return choose_boundary(sim, bnd, bnd + 8, plan.sweep)
        bnd += 8


def lead_threshold(window, iterations):
    """Largest path threshold at which the first path depends on the update at m - 2.

    The first path must change when that update is lost in the first iteration alone, and when
    it is lost in every iteration. The threshold stays above the last window value, so that a
    residual at m - 2 that took a value read earlier in the search would not be recorded."""
    values = [int(v) for v in window]
    floor = values[-1]

    def lost_lead(threshold, lost):
        residual = list(values)
        recorded = []
        for iteration in range(max(1, iterations)):
            m = max(range(len(residual)), key=lambda i: (residual[i], -i))
            if residual[m] < threshold:
                break
            recorded.append(m)
            centre = residual[m]
            for d, shift in ((-2, 3), (-1, 1), (0, 0), (1, 1), (2, 3)):
                if 0 <= m + d < len(residual):
                    if d == -2 and iteration in lost:
                        residual[m + d] = 0
                    else:
                        residual[m + d] = max(0, residual[m + d] - (centre >> shift))
        return min(recorded) if recorded else None

    for threshold in sorted({v for v in values if v > floor}, reverse=True):
        fp, _, no_path = first_path(values, threshold, iterations)
        if no_path:
            continue
        if lost_lead(threshold, {0}) != fp and lost_lead(threshold, set(range(iterations))) != fp:
            return threshold
    raise GenerationError("no path threshold makes the first path depend on the update at m - 2")


def provisional_of(sim, bnd, threshold, iterations):
    used = [s for s in sim.sweeps if s[0] < bnd - SWEEP_MARGIN]
    if not used:
        return 96, None
    fp, _, _ = first_path(used[-1][3], threshold, iterations)
    return fp, used[-1][3]


def abort_point(sim, plan):
    """Event index of the ABORT in the first tracking, with a clear start index after it."""
    kind, offset = plan.abort
    if kind == "late":
        points = sim.trace.get("discs", [])
    else:
        points = [x for x, _ in sim.trace.get("blocks", [])]
    for point in points:
        x = point + offset
        x -= x & 1
        if ceil_multiple(x - 9 + START_LEAD, 1024) == ceil_multiple(x + ENABLE_LATE + START_LEAD, 1024):
            return x
    raise GenerationError("no %s point in the first tracking gives a clear start index after the ABORT" % kind)


def build_frame_case(name, summary, plan, **options):
    """Retries the frame with later preamble ends until every open decision is clear of the boundary."""
    base = plan.sync_end
    for shift in range(0, 3600, 300):
        plan.sync_end = base + shift
        try:
            return build_frame_once(name, summary, plan, **options)
        except GenerationError as error:
            last = error
    raise last


def build_frame_once(name, summary, plan, extra=None, line0=0, fp_rule="half", end_after=0):
    """Single tracked frame; extra(case, stage, info) adds events; line0 is the epoch of the frame."""
    frame, chips = plan.frame()
    # the stream ends shortly after the last pulse; the testbench drives zeros after it
    length = int(frame.end / (1.0 + plan.ppm * 1e-6)) + 1024
    length += length & 1
    samples = plan.receive(frame.pulses, length)
    samples[:, :plan.quiet, :] = 0
    if plan.same_sts:
        # every antenna gets antenna 0's samples from just before the STS, so that all eight STS
        # peaks must agree whatever the partitions' latencies
        sts_from = int(frame.sts_start / (1.0 + plan.ppm * 1e-6)) - 16
        samples[:, sts_from:, :] = samples[0, sts_from:, :]
    for index in plan.markers:
        samples[:, index, :] = MARKER

    def assemble(acq_threshold, fp_threshold, sts_offset, loop_shift, timing_threshold, info):
        info["registers"] = (acq_threshold, fp_threshold, sts_offset, loop_shift, timing_threshold)
        case = Case(name, summary)
        case.samples = samples
        # one word more than the STS needs is offered, and the top must leave it
        case.sts = signal.sts_words(chips) + [SPARE_STS_WORD]
        if plan.rx_control is not None:
            case.write_rx(0, 0x00, plan.rx_control)
        configure(case, 0, plan, acq_threshold, fp_threshold, sts_offset, loop_shift, timing_threshold)
        case.write_top(ENABLE_AT, 0x00, [plan.control])
        if "abort" in info:
            case.cfg(info["abort"], [header(3, 8, 0, 3)])
        if "strobe" in info:
            case.event(info["strobe"], SOF)
            case.event(info["strobe"], STS_START, 0)
        if extra:
            extra(case, plan, info)
        if "end" in info:
            last = max(x for x, _, _ in case.events)
            case.event(max(getattr(case, "end_at", info["end"]), last + 200), END)
        return case

    info = {}
    timing = plan.timing_threshold if plan.timing_threshold is not None else 0x7FFFFFFF
    if plan.abort is not None:
        sim, _, _ = assemble(plan.acq_threshold or 1, 0, 2032, 8, timing, info).simulate()
        info["abort"] = abort_point(sim, plan)
    sim, _, _ = assemble(plan.acq_threshold or 1, 0, 2032, 8, timing, info).simulate()
    detections = [entry for entry in sim.trace["acq"] if entry[3]]
    if not detections:
        raise GenerationError("no detection in the first pass")
    acq_threshold = plan.acq_threshold or max(detections[-1][2] // 4, 1)
    largest = max(max(abs(entry[5]), abs(entry[6])) for entry in sim.disc_log)
    loop_shift = max(0, bit_length(largest) - 17)
    if plan.timing_threshold is None:
        # one sample of timing error gives E - L of about the prompt power, and a slip acts three
        # symbols after its decision, so the threshold sits above three prompt powers
        prompt = [entry[4] for entry in sim.disc_log]
        if plan.threshold_from_preamble:
            # a long STS would otherwise supply most of the results, at a far lower prompt power
            prompt = [entry[4] for entry in sim.disc_log if entry[1] < plan.sync_end - 2 * line0]
        timing = int(np.median(prompt) * plan.timing_scale)

    # place the boundary on the pass with the final loop settings
    sim, _, _ = assemble(acq_threshold, 0, 2032, loop_shift, timing, info).simulate()
    sync_end = plan.sync_end - 2 * line0
    if plan.strobe_at_start:
        bnd = start_boundary(sim, plan)
    else:
        bnd = choose_boundary(sim, sync_end + plan.boundary_window[0], sync_end + plan.boundary_window[1],
                              plan.sweep)
    for _ in range(plan.boundary_skip):
        bnd = choose_boundary(sim, bnd + 8, sync_end + plan.boundary_window[1], plan.sweep)
    info["strobe"] = strobe_for(bnd, plan.sof_lead, line0)
    info["bnd"] = bnd
    first_position = 96 - int(round(plan.paths[-1][0] - plan.paths[0][0]))
    _, window = provisional_of(sim, bnd, 0, 1)
    if window is None:
        probe_sim, _, _ = assemble(acq_threshold, 0, 2032, loop_shift, timing, info).simulate()
        window = probe_sim.frame["window"]
    near = max(window[first_position - 1:first_position + 2])
    fp_threshold = max(near // 2, 1)
    if fp_rule == "between":
        probe = assemble(acq_threshold, fp_threshold, 2032, loop_shift, timing, info)
        probe_sim, _, _ = probe.simulate()
        final_window = probe_sim.frame["window"]
        far = max(final_window[first_position - 1:first_position + 2])
        fp_threshold = int(math.sqrt(near * far))
        info["fp_between"] = (near, far)
    if fp_rule == "lead":
        probe = assemble(acq_threshold, fp_threshold, 2032, loop_shift, timing, info)
        probe_sim, _, _ = probe.simulate()
        fp_threshold = lead_threshold(probe_sim.frame["window"], plan.fp_iter)
    provisional, _ = provisional_of(sim, bnd, fp_threshold, plan.fp_iter)
    sts_offset = sts_offset_for(sim, plan, frame, bnd, provisional, line0)
    case = assemble(acq_threshold, fp_threshold, sts_offset, loop_shift, timing, info)
    sim, words, order = case.simulate()
    frames = sim.trace["frames"]
    if not frames:
        raise GenerationError("no FRAME")
    info["frame"] = frames[-1]
    info.setdefault("end", frames[-1]["earliest"] + end_after)
    case = assemble(acq_threshold, fp_threshold, sts_offset, loop_shift, timing, info)
    sim, words, order = case.simulate()
    notes = list(sim.notes)
    if notes:
        raise GenerationError("; ".join(notes))
    _, check_words, _ = case.simulate(phantom=False)
    if check_words != words:
        notes.append("result changes if window lanes beyond position 127 skip to block 0")
    case.frame_info = sim.trace["frames"]
    case.sim = sim
    case.info = info
    return case, words, order, notes


def frame_checks(case, plan):
    for index, frame in enumerate(case.frame_info):
        case.checks.append("frame %d: bnd %d, Sb %d, P %d, W0 %d, fp %d (lag %d), provisional %d, "
                           "tracked %d, slips %d, freq word 0x%04x, STS base %d"
                           % (index, frame["bnd"], frame["symbol_start"], frame["prompt"], frame["W0"],
                              frame["fp"], frame["lambda"], frame["provisional"], frame["tracked"],
                              frame["slips"], frame["freq"] & 0xFFFF, frame["sts_base"]))
        phases = frame["phases"]
        differences = [((phases[a] - phases[0] + 32768) % 65536 - 32768) * 360.0 / 65536 for a in range(8)]
        case.checks.append("  phases relative to antenna 0 (degrees): "
                           + " ".join("%.1f" % v for v in differences))
        channel = plan.channel()
        angle = plan.paths[0][3]
        expected = [((channel.steering(angle)[a] - channel.steering(angle)[0]) * 180 / math.pi + 180) % 360 - 180
                    for a in range(8)]
        case.checks.append("  channel phase of the first path (degrees):   "
                           + " ".join("%.1f" % v for v in expected))
        case.checks.append("  STS peak lags: " + " ".join(str(int(v)) for v in frame["sts_lags"]))
        case.checks.append("  slip decisions (disc, apply index, direction): "
                           + ", ".join("%d@%d%+d" % (n, a, s) for n, a, s, _ in frame["slip_decisions"]))


CASES = {}


def case(function):
    CASES[function.__name__] = function
    return function


@case
def workload():
    plan = FramePlan(seed=11, control=0x31, sweep=True)

    def extra(case, plan, info):
        case.write_top(TRACK_ORIGIN + 2000, 0x00, [0x30])
        if "frame" in info:
            x = info["frame"]["latest"] + 300
            case.write_top(x, 0x00, [0x32])
            case.cfg(x, [header(3, 8, 0, 1)])
            case.end_at = x + 200

    built = build_frame_case("workload", "all antennas: acquisition, tracking with a provisional first path, "
                             "boundary, STS, FRAME, then SEARCH while idle", plan, extra=extra)
    frame_checks(built[0], plan)
    return built


def check_faded(case):
    """Antenna 3's own correlation power at the detected lag over the acquisition symbols."""
    sim = case.sim
    origin = sim.trace["acq"][-1][0]
    taps = sim.rotated[:, origin:origin + 8 * SYMBOL, :].reshape(8, 8, SYMBOL, 2).sum(axis=1)
    power = rx.tap_power(rx.correlate(taps, PREAMBLE_CODE, [sim.prompt]))[:, 0]
    others = [int(power[a]) for a in range(8) if a != 3]
    if int(power[3]) * 20 > min(others):
        raise GenerationError("antenna 3 is not faded in the acquisition")
    case.checks.append("own acquisition power at the detected lag per antenna: "
                       + " ".join(str(int(v)) for v in power))


def read_slipped_taps(case, plan, info):
    # A slip at a grid start repeats or skips tap 1015, so after the FRAME the engine goes idle
    # and every antenna's taps 1015 and 0 are read (the count wraps at the symbol end)
    case.write_top(TRACK_ORIGIN + 1000, 0x00, [plan.control & ~1])
    if "frame" in info:
        x = info["frame"]["latest"] + 300
        for antenna in range(8):
            case.cfg(x, [header(3, 8, 0, 2), (antenna << 29) | (1 << 28) | (2 << 16) | 1015])


@case
def dr01():
    # Slips both ways take about eight disc results, so this frame also runs a full sweep.
    # Antenna 3 is 20 dB down until the tracking start, so it would miss a detection of its own,
    # and then weighs fully in the timing loop, which would slip differently if that antenna
    # tracked from another index or lag.
    for scale in (1.0, 1.2, 1.5):
        plan = FramePlan(seed=21, ppm=0.0, paths=[(0.0, 0.5, 0.2, -10.0), (5.5, 1.0, 1.1, -10.0)],
                         timing_scale=scale, control=0x33, sweep=True, antenna_gain=FADED_ANTENNAS,
                         fade_until=TRACK_ORIGIN)
        try:
            built = build_frame_case("dr01", "tracking at a half-sample timing offset with a low slip "
                                     "threshold, antenna 3 20 dB down until the tracking start: slips both "
                                     "ways, then the preamble taps that the slips repeat and skip on every "
                                     "antenna", plan, extra=read_slipped_taps)
        except GenerationError:
            continue
        directions = {s[2] for s in built[0].frame_info[-1]["slip_decisions"]}
        if directions == {1, -1}:
            check_faded(built[0])
            frame_checks(built[0], plan)
            return built
    raise GenerationError("no slip threshold gives slips both ways with a clear boundary")


def double_report_frame(summary, plan):
    """The frame of dr02_phase: P = 6 puts the late lane's window end on tap 1015, so the backward
    slip at S_5 repeats its last chip and every antenna's late lane reports twice. The boundary
    follows that symbol, and the slip threshold is set to the accumulator after it."""
    plan.timing_threshold = 0x7FFFFFFF
    steady = build_frame_once("dr02_phase", summary, plan)[0].sim
    steps = [entry[2] - entry[3] for entry in steady.disc_log[:3]]
    if steady.prompt != 6 or not all(step < 0 for step in steps):
        raise GenerationError("P is %d, or the late lane does not lead" % steady.prompt)
    # first pass: a threshold that the first three results cross and the first two do not
    plan.timing_threshold = -(2 * (steps[0] + steps[1]) + steps[2]) // 2
    for _ in range(3):
        built = build_frame_once("dr02_phase", summary, plan)
        sim = built[0].sim
        if len(sim.trace.get("double_reports", [])) != 1 or len(sim.timing_log) < 5:
            raise GenerationError("no single double report before the boundary")
        threshold = -sim.timing_log[-1][2]
        if threshold == plan.timing_threshold:
            break
        plan.timing_threshold = threshold
    else:
        raise GenerationError("the slip threshold does not settle")
    frame = sim.trace["frames"][-1]
    grid_start = sim.grid_start(5)
    if [(n, apply, direction) for n, apply, direction, _ in sim.slip_decisions] != [(2, grid_start, -1)]:
        raise GenerationError("the frame slips otherwise than backward at S_5: %s" % sim.slip_decisions)
    if sim.trace["double_reports"] != [sim.physical(grid_start - 1)] or frame["tracked"] != 5:
        raise GenerationError("the last result before the boundary is not the double report")
    return built


@case
def dr02_phase():
    # DC removal is off and the STS samples are antenna 0's on every antenna, so the eight STS
    # peaks must be equal, which a partition that pairs a chip with another sample would break.
    # The main path at 6.8 samples with the clock 40 ppm slow gives P = 6, and the STS follows
    # two empty symbols, because W0 + 88 is then 1,014 and STS_OFFSET would be negative after one.
    # With this noise seed antenna 0's power item of the double report has bit 9 clear.
    rng = np.random.default_rng(5)
    plan = FramePlan(seed=35, ppm=-40.0, freq_error=300, antenna_phase=rng.uniform(-np.pi, np.pi, 8),
                     paths=[(0.0, 0.5, 0.7, 35.0), (6.8, 1.0, 2.5, -20.0)], control=0x31,
                     track=5 * SYMBOL, gap_symbols=2, quiet=640, rx_control=[0x0], same_sts=True)
    built = double_report_frame("per-antenna phase offsets with 40 ppm carrier and clock offset, a "
                                "backward slip that makes every late lane report twice, then the same "
                                "STS samples on every antenna", plan)
    frame = built[0].frame_info[-1]
    if len(set(frame["payload"][8:16])) != 1:
        raise GenerationError("the STS peaks differ between antennas on the same samples")
    frame_checks(built[0], plan)
    sim = built[0].sim
    built[0].checks.append("  double report at %d and %d on every antenna, slip threshold %d, accumulator %d "
                           "after it" % (sim.grid_start(5) - 1, sim.grid_start(5), plan.timing_threshold,
                                         sim.timing_log[-1][2]))
    return built


@case
def dr03_sts():
    # The first path lies 2.2 samples ahead of the main path, so it is found only through the
    # template subtraction at m - 2. The boundary is the fourth that clears the open decisions,
    # which puts the final search at a different cycle phase from the provisional one. The STS
    # has the largest STS_LEN, 4,095 chips in 128 words.
    plan = FramePlan(seed=41, sts_len=4095, control=0x31, sweep=True, boundary_skip=3,
                     threshold_from_preamble=True, paths=[(0.0, 0.7, 0.4, 25.0), (2.2, 1.0, 1.9, 25.0)])
    built = build_frame_case("dr03_sts", "STS of 4,095 chips one symbol after the boundary, before the final "
                             "CIR is done", plan, fp_rule="lead")
    frame_checks(built[0], plan)
    return built


@case
def dr03_outside():
    plan = FramePlan(seed=43, paths=[(0.0, 0.35, 0.1, 10.0), (14.0, 1.0, 1.4, 10.0)], control=0x31, sweep=True,
                     abort=("block", BLOCK_END_ABORT))
    built = build_frame_case("dr03_outside", "ABORT as the first tracking's window block 0 is written, then a "
                             "frame whose first path is found only in the final CIR, outside the STS window",
                             plan, fp_rule="between")
    abort_checks(built[0])
    frame_checks(built[0], plan)
    if not built[0].frame_info[-1]["outside"]:
        raise GenerationError("the first path stayed inside the STS window")
    return built


@case
def dr04_taps():
    # Antenna 3 is 20 dB down throughout, so it would miss a detection of its own. It must still
    # track from the array's start index with the array's window base: its preamble taps and
    # final CIR taps are read back against the common grid.
    plan = FramePlan(seed=51, control=0x31, antenna_gain=FADED_ANTENNAS)

    def extra(case, plan, info):
        case.write_top(TRACK_ORIGIN + 1000, 0x00, [0x30])
        if "frame" in info:
            x = info["frame"]["latest"] + 300
            case.cfg(x, [header(3, 8, 0, 2), (3 << 29) | (1 << 28) | (16 << 16) | 300])
            case.cfg(x, [header(3, 8, 0, 2), (6 << 29) | (0 << 28) | (4 << 16) | 80])
            case.cfg(x, [header(3, 8, 0, 2), (3 << 29) | (0 << 28) | (4 << 16) | 88])

    built = build_frame_case("dr04_taps", "antenna 3 faded by 20 dB; FRAME, then TAPREAD of 16 preamble taps "
                             "and 4 final CIR taps of antenna 3 and 4 final CIR taps of antenna 6", plan,
                             extra=extra)
    check_faded(built[0])
    frame_checks(built[0], plan)
    return built


def reset_case(name, summary, seed, code, reset_cycles, line_shift, reconfigure, reset_offset, shift, reads,
               markers=(), sof_lead=64, strobe_at_start=False):
    # The reset falls in tracking after a reported detection, while a code write (the same values)
    # is in transfer. A configuration packet and an STS stream wait for the first cycle after the
    # release. The engine is then idle, because a core reset clears CTRL and the adc reset case
    # clears the enable in tracking, so the taps in reads (set, first, count) of every antenna are
    # read before the enable at design index shift + ENABLE_AT starts the next acquisition. The
    # preamble runs on, so that acquisition detects it again. With a lead above 300 samples, a
    # strobe comes before the reset and its boundary after it, so the partitions hold a boundary
    # that the stream has passed when the next frame starts.
    reset_at = TRACK_ORIGIN + reset_offset
    line0 = (reset_at >> 1) + line_shift
    track = TRACK_START_STROBE if strobe_at_start else TRACK_SHORT
    plan = FramePlan(seed=seed, sync_symbols=60 + shift // SYMBOL, control=0x33, sof_lead=sof_lead,
                     sync_end=2 * line0 + shift + TRACK_ORIGIN + track, markers=markers,
                     strobe_at_start=strobe_at_start)
    cut_boundary = ceil_multiple(reset_at + 300, 8)

    def extra(case, plan, info):
        if not reconfigure:
            case.write_top(TRACK_ORIGIN + 200, 0x00, [plan.control & ~1])
        case.write_rx(reset_at - 4, 0x10, encode_code(PREAMBLE_CODE))
        if sof_lead > 300:
            case.event(strobe_for(cut_boundary, sof_lead), SOF)
        case.event(reset_at, code, reset_cycles)
        again = reset_at + 4
        if reconfigure:
            configure(case, again, plan, *info["registers"])
            case.read_top(again, 0x00, 2)
        else:
            case.read_top(again, 0x01, 1)
        for antenna in range(8):
            for which, first, count in reads:
                case.cfg(again, [header(3, 8, 0, 2), (antenna << 29) | (which << 28) | (count << 16) | first])
        case.write_top(2 * line0 + shift + ENABLE_AT, 0x00, [plan.control])
        case.event(again, STS_START, 0)

    built = build_frame_case(name, summary, plan, extra=extra, line0=line0)
    trace = built[0].sim.trace
    acquisitions = trace["acq"]
    if not acquisitions or not acquisitions[0][3] or acquisitions[0][0] >= reset_at:
        raise GenerationError("no reported detection before the reset")
    blocks = [b for b in trace.get("blocks", []) if b[0] < reset_at + 300]
    if any(reset_at - BLOCK_MARGIN <= x for x, _ in blocks):
        raise GenerationError("a window block ends too close to the reset")
    if reads[0][0] == 0 and reads[0][1] == 0 and ([b for _, b in blocks] != [0]
                                                  or not any(x < reset_at for x in trace.get("discs", []))):
        raise GenerationError("window block 0 and a disc result must come before the reset")
    if sof_lead > 300:
        strobe = strobe_for(cut_boundary, sof_lead)
        if strobe <= TRACK_ORIGIN + 16 or strobe >= reset_at:
            raise GenerationError("the strobe before the reset is not in tracking")
        built[0].checks.append("strobe at %d before the reset gives boundary %d after it" % (strobe, cut_boundary))
    built[0].checks.append("window blocks before the reset: %s; disc results before it: %d"
                           % (", ".join("%d@%d" % (b, x) for x, b in blocks),
                              sum(1 for x in trace.get("discs", []) if x < reset_at)))
    if strobe_at_start:
        start = built[0].sim.track_origin + 2 * line0
        strobe = built[0].info["strobe"]
        built[0].checks.append("strobe of the frame at %d, tracking start %d: the top's sample time at the strobe "
                               "is %d to %d samples past the tracking start"
                               % (strobe, start, strobe - 9 - start, strobe - 3 - start))
    frame_checks(built[0], plan)
    return built


@case
def dr10_adc_reset():
    # The reset comes after the first disc result and the first window block, so the block's
    # positions hold the tracking window lanes' results when they are read, and the next tracking
    # start must clear the prompt history of the disc items
    return reset_case("dr10_adc_reset", "adc_rst_n alone in mid-tracking: STATUS with the abandon bit, window "
                      "block 0 of every antenna read back, then a new frame", 61, ADC_RESET, 20, 20 + 2, False,
                      2300, 21 * 1024, [(0, 0, rx.WINDOW_LANES)], sof_lead=512)


@case
def dr10_core_reset():
    # Tap 0 of the acquisition set took the sample at which the acquisition start set the phase.
    # The new frame's strobe comes in the first samples of its tracking.
    return reset_case("dr10_core_reset", "core_rst_n alone in mid-tracking: configuration lost, acquisition taps "
                      "read back, configuration set again, new frame with its strobe in the first samples of "
                      "tracking", 71, CORE_RESET, 90, 4 * (90 // 9) + 2, True, 500, 2 * 1024, [(0, 1015, 2)],
                      markers=(ORIGIN,), sof_lead=720, strobe_at_start=True)


@case
def sof_early():
    # The preamble begins after the first acquisition window, so that search fails and the
    # retry one interval later detects.
    plan = FramePlan(seed=81, sof_lead=1023, control=0x33, sync_symbols=28, acq_threshold=600,
                     sync_end=TRACK_ORIGIN + ACQ_SYMBOLS * SYMBOL + TRACK_SHORT)
    built = build_frame_case("sof_early", "largest SOF_LEAD (1023 samples), after a failed first acquisition",
                             plan)
    acquisitions = built[0].sim.trace["acq"]
    if len(acquisitions) < 2 or acquisitions[0][3] or not acquisitions[1][3]:
        raise GenerationError("the first acquisition did not fail and the second succeed")
    frame_checks(built[0], plan)
    return built


def abort_checks(case):
    sim = case.sim
    origin, lag, _, _ = sim.trace["acq"][0]
    case.checks.append("first tracking from %d at lag %d, ABORT at %d, next acquisition from %d"
                       % (origin + ACQ_SYMBOLS * SYMBOL, lag, case.info["abort"], sim.trace["acq"][1][0]))


@case
def sof_late():
    plan = FramePlan(seed=91, sof_lead=32, control=0x31, quiet=640, rx_control=[0x1, 7],
                     paths=[(0.0, 0.7, 0.4, 25.0), (2.2, 1.0, 1.9, 25.0)], abort=("late", LATE_ABORT))
    built = build_frame_case("sof_late", "ABORT as the first tracking's result 0 is formed, then a frame with "
                             "the smallest SOF_LEAD the model accepts (32 samples)", plan, fp_rule="lead")
    abort_checks(built[0])
    frame_checks(built[0], plan)
    return built


@case
def backpressure():
    # ACQ packets are reported, so the acquisition that follows the held FRAME shows its O. The
    # release is moved until every cycle at which the FRAME can leave gives the same O.
    plan = FramePlan(seed=101, control=0x33)

    def extra(case, plan, info):
        if "frame" in info:
            hold_from = info["strobe"] + 200
            second_strobe = info["frame"]["latest"] + 200
            release = second_strobe + 400
            while True:
                cycles = int((release - hold_from) * 9 / 8)
                held_until = hold_from + int(cycles * CORE_PERIOD / ADC_PERIOD * 2) + 2
                origin = ceil_multiple(held_until - 9 + START_LEAD, 1024)
                if origin == ceil_multiple(held_until + 60 + ENABLE_LATE + START_LEAD, 1024):
                    break
                release += 50
            case.event(hold_from, READY_LOW, cycles)
            case.event(second_strobe, SOF)
            case.read_top(release + 200, 0x01, 1)
            info["restart"] = origin
            info["end"] = origin + 8 * SYMBOL + SEARCH_SAMPLES

    built = build_frame_case("backpressure", "res_tready low while a FRAME waits; a strobe meanwhile is ignored, "
                             "and the next acquisition starts after the FRAME has left", plan, extra=extra)
    acquisitions = built[0].sim.trace["acq"]
    if not acquisitions or acquisitions[-1][0] != built[0].info["restart"]:
        raise GenerationError("no acquisition after the held FRAME at %d" % built[0].info["restart"])
    built[0].checks.append("acquisition after the held FRAME from %d" % built[0].info["restart"])
    frame_checks(built[0], plan)
    return built


@case
def malformed_cfg():
    case = Case("malformed_cfg", "malformed configuration packets, READ of the registers and CFG_ERRORS, then "
                "ABORT and TAPREAD while pulls still travel the report chains")
    # Strong noise and no signal, so that neighbouring taps and search results differ. An
    # ACQ_THRESH of 1 makes the acquisition detect on noise, so the engine goes on to tracking.
    channel = signal.Channel([], noise=16.0, seed=NOISE_SEED)
    case.samples = channel.receive([], NOISE_SAMPLES)
    case.write_rx(0, 0x10, encode_code(PREAMBLE_CODE))
    case.write_top(0, 0x02, [1, 0x1234])
    case.write_top(0, 0x08, [0x0026])
    x = 300
    bad = [
        ([header(0, 8, 1, 0)], None),
        ([header(4, 8, 1, 3), 0x11], None),
        ([header(1, 3, 1, 3), 0x55], None),
        ([header(1, 8, 2, 3), 0x99], None),
        ([header(1, 8, 1, 3), 0x77, 0x88], None),
        ([header(1, 8, 0, 3)], None),
        ([header(2, 8, 0, 1)], None),
        ([header(2, 15, 1, 1)], None),
        ([header(2, 8, 1, 1), 0], None),
        ([header(3, 8, 0, 3), 0], None),
    ]
    for words, last in bad:
        case.cfg(x, words, last)
        x += 60
    case.read_top(x, 0x00, 13)
    x += 400
    case.write_top(x, 0x00, [0x01])
    case.write_top(x + 60, 0x01, [0x01])
    case.read_top(x + 120, 0x01, 1)
    x += 400
    case.cfg(x, [header(3, 8, 0, 7)])
    case.cfg(x + 60, [header(3, 8, 0, 2), (1 << 16) | 5])
    case.cfg(x + 120, [header(3, 15, 0, 3)])
    case.read_top(x + 400, 0x01, 1)
    case.read_top(x + 460, 0x0B, 2)
    case.checks.append("10 malformed packets before the first READ, then 3 that the bench treats as undecided")

    # The enable is cleared during the acquisition, so the engine stays idle after each ABORT
    case.write_top(x + 600, 0x00, [0x00])
    sim, _, _ = case.simulate()
    origin, lag, _, detected = sim.trace["acq"][0]
    blocks = sim.trace.get("blocks", [])
    if not detected or not blocks or blocks[0][1] != 0:
        raise GenerationError("no detection and window block 0 in the tracking on noise")

    # ABORT while the top pulls window block 0 from the acquisition sets, then at once a TAPREAD
    # of one of antenna 3's block positions
    block_at = blocks[0][0]
    abort_track = block_at + BLOCK_ABORT
    if len(blocks) > 1 and blocks[1][0] < abort_track + BLOCK_MARGIN:
        raise GenerationError("window block 1 ends too close to the ABORT in tracking")
    case.cfg(abort_track, [header(3, 8, 0, 3)])
    block_read = case.packet([header(3, 8, 0, 2), (BLOCK_ANTENNA << 29) | (1 << 16) | BLOCK_TAP])
    case.event(abort_track, CFG, block_read)
    case.checks.append("tracking from %d at lag %d, window block 0 at %d, ABORT at %d, then TAPREAD of "
                       "acquisition position %d of antenna %d, whose TAPREQ meets the SUM_LAG for position %d"
                       % (origin + ACQ_SYMBOLS * SYMBOL, lag, block_at, abort_track, BLOCK_TAP, BLOCK_ANTENNA,
                          BLOCK_PULL))

    # Second acquisition, enabled where its start index is clear of the margin and disabled
    # during its accumulation. ABORT in the search while a pass is pulled from the preamble sets,
    # then at once a TAPREAD of an earlier pass's result.
    enable_at = abort_track + 400
    while ceil_multiple(enable_at - 9 + 256, 1024) != ceil_multiple(enable_at + 100 + 256, 1024):
        enable_at += 50
    second = ceil_multiple(enable_at - 9 + 256, 1024)
    case.write_top(enable_at, 0x00, [0x01])
    case.write_top(second + 1000, 0x00, [0x00])

    # DC offset beyond the clamp's narrow range in the last acquisition symbol
    dc_from = second + 7 * SYMBOL + DC_TAP
    case.samples[:, dc_from - DC_HIGH_SYMBOLS * SYMBOL:dc_from, :] = 31
    case.samples[:, dc_from:, :] = -32
    case.write_rx(dc_from + 9, 0x01, [DC_SHIFT_LATE])
    abort_search = second + 8 * SYMBOL + SEARCH_ABORT
    written = (SEARCH_TAP // rx.LANES + 1) * 255 * 8 // 9
    if not written + 300 <= SEARCH_ABORT <= SEARCH_SAMPLES - 300:
        raise GenerationError("the ABORT does not fall in the search after lag %d is written" % SEARCH_TAP)
    case.cfg(abort_search, [header(3, 8, 0, 3)])
    search_read = case.packet([header(3, 8, 0, 2), (SEARCH_ANTENNA << 29) | (1 << 28) | (1 << 16) | SEARCH_TAP])
    case.event(abort_search, CFG, search_read)
    case.cfg(abort_search, [header(3, 8, 0, 2), ((SYMBOL - DC_TAP) << 16) | DC_TAP])
    case.event(abort_search + 600, END)
    case.checks.append("acquisition from %d, ABORT at %d in its search, then TAPREAD of search lag %d of antenna %d, "
                       "whose TAPREQ meets the SUM_LAG for lag %d" % (second, abort_search, SEARCH_TAP, SEARCH_ANTENNA,
                                                                     SEARCH_PULL))
    case.checks.append("DC_SHIFT %d written at %d while the input is held at -32 from %d, then TAPREAD of "
                       "acquisition taps %d to %d of antenna 0" % (DC_SHIFT_LATE, dc_from + 9, dc_from, DC_TAP,
                                                                   SYMBOL - 1))
    sim, words, order = case.simulate()
    if len(sim.trace["acq"]) != 2 or sim.trace["acq"][1][0] != second:
        raise GenerationError("the second enable did not start the acquisition at %d" % second)
    if sim.notes:
        raise GenerationError("; ".join(sim.notes))
    if not np.all(sim.dc[:, dc_from:second + 8 * SYMBOL, :] == -32):
        raise GenerationError("the DC-removed samples after the DC_SHIFT write are not all -32")

    # A read that returned the pulled word instead must give another result
    for line, tap, pull in ((block_read, BLOCK_TAP, BLOCK_PULL), (search_read, SEARCH_TAP, SEARCH_PULL)):
        if (pull - tap) % 4 or pull == tap:
            raise GenerationError("tap %d and pull %d are not distinct addresses of one bank" % (tap, pull))
        swapped = copy.deepcopy(case)
        last, word = swapped.cfg_lines[line + 1]
        swapped.cfg_lines[line + 1] = (last, (word & ~0x3FF) | pull)
        if swapped.simulate()[1] == words:
            raise GenerationError("tap %d and the pulled %d hold the same word" % (tap, pull))
    return case, words, order, list(sim.notes)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Regenerate the test cases")
    parser.add_argument("--out", default="tests/cases")
    parser.add_argument("--only", nargs="*")
    args = parser.parse_args(argv)
    failed = []
    readme = []
    for name, function in CASES.items():
        if args.only and name not in args.only:
            continue
        try:
            built, words, order, notes = function()
        except (GenerationError, Ambiguous) as error:
            print("%s: FAILED %s" % (name, error))
            failed.append(name)
            continue
        built.write(args.out, words, order, notes)
        end = [x for x, code, _ in built.events if code == END][0]
        last = order[-1]
        status = "open points: " + "; ".join(notes) if notes else "unambiguous"
        print("%-16s end event at %6d, last packet due %6d to %6d core cycles, %3d result words, %s"
              % (name, end * 9 // 8, last.earliest * 9 // 8, last.latest * 9 // 8, len(words), status))
        if notes:
            failed.append(name)
    if failed:
        print("cases with problems: " + " ".join(failed))
        return 1
    return 0


if __name__ == "__main__":
    sys.exit(main())
