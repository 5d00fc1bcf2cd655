# Unit tests of the model; exits non-zero on any mismatch
import math
import sys

import numpy as np

from . import rx, signal
from .code import PREAMBLE_CODE
from .fixed import (ANGLES, CordicRange, ceil_multiple, cordic, carrier_angle, phase_of_tap, sine, cosine,
                    wrap)
from .firstpath import first_path
from .generate import strobe_for
from .system import (decode_code, encode_code, ACQ_SYMBOLS, SEARCH_CYCLES, SEARCH_SAMPLES, START_LEAD,
                     SYMBOL)

TESTS = []


def test(function):
    TESTS.append(function)
    return function


def perfect(code):
    length = len(code)
    values = [int(np.dot(code, np.roll(code, shift))) for shift in range(length)]
    return values[0] == np.count_nonzero(code) and not any(values[1:])


@test
def code_autocorrelation():
    assert len(PREAMBLE_CODE) == 127
    assert np.count_nonzero(PREAMBLE_CODE) == 64
    assert perfect(PREAMBLE_CODE), "periodic autocorrelation has side lobes"
    assert abs(int(PREAMBLE_CODE.sum())) == 8


@test
def autocorrelation_check_rejects_bad_code():
    broken = PREAMBLE_CODE.copy()
    broken[5] = -broken[5] if broken[5] else 1
    assert not perfect(broken), "the autocorrelation check passed a corrupted code"
    assert not perfect(np.roll(PREAMBLE_CODE, 1) * np.where(np.arange(127) == 40, -1, 1))


@test
def code_registers():
    words = encode_code(PREAMBLE_CODE)
    registers = {0x10 + j: words[j] for j in range(8)}
    assert np.array_equal(decode_code(registers), PREAMBLE_CODE)
    assert words[0] & 3 == 1 and (words[0] >> 2) & 3 == 0


@test
def cordic_against_atan2():
    # Inputs are scaled by 4 only, so shift truncation limits small vectors: error <= 4 + 10430 / |v| LSB
    rng = np.random.default_rng(7)
    worst = 0.0
    for _ in range(20000):
        radius = math.exp(rng.uniform(0.0, math.log(32000)))
        angle = rng.uniform(0, 2 * math.pi)
        i = int(round(radius * math.cos(angle)))
        q = int(round(radius * math.sin(angle)))
        if i == 0 and q == 0:
            continue
        exact = math.atan2(q, i) / (2 * math.pi) * 65536
        error = abs((phase_of_tap(i, q) - exact + 32768) % 65536 - 32768)
        bound = 4 + 10430 / math.hypot(i, q)
        assert error <= bound, "CORDIC error %.1f LSB at (%d, %d), bound %.1f" % (error, i, q, bound)
        if math.hypot(i, q) > 4096:
            worst = max(worst, error)
    assert worst <= 6.5, worst
    for i, q, angle in ((1000, 0, 0), (0, 1000, 16384), (-1000, 0, 32768), (0, -1000, 49152)):
        assert abs((phase_of_tap(i, q) - angle + 32768) % 65536 - 32768) <= 8
    assert cordic(0, 0) == sum(ANGLES) == 18181


@test
def cordic_range():
    carrier_angle(1 << 29, -(1 << 29), 12)
    try:
        carrier_angle(1 << 30, 1 << 30, 12)
    except CordicRange:
        return
    raise AssertionError("22-bit overflow of the carrier CORDIC was not detected")


@test
def rotator_table():
    assert sine(0) == 0 and sine(64) == 127 and sine(128) == 0 and sine(192) == -127
    assert cosine(0) == 127 and cosine(64) == 0
    values = np.array([[[10, -7]]])
    turned = rx.rotate(values, 64 << 16)
    assert turned[0, 0, 0] == -7 and turned[0, 0, 1] == -10, turned
    assert rx.rotate(np.array([[[-32, 31]]]), 0)[0, 0].tolist() == [-32, 31]


@test
def rotator_block_matches_sample():
    rng = np.random.default_rng(9)
    values = rng.integers(-32, 32, size=(8, 50, 2))
    phases = rng.integers(0, 1 << 24, size=50)
    block = rx.rotate_block(values, phases)
    for n in range(50):
        assert np.array_equal(block[:, n, :], rx.rotate(values[:, n, :], int(phases[n])))


@test
def accumulate_wrap():
    taps = np.zeros((1, rx.SYMBOL, 2), dtype=np.int64)
    sample = np.array([[31, -32]])
    for symbol in range(1060):
        rx.accumulate(taps, 5, sample, symbol == 0)
    assert taps[0, 5].tolist() == [wrap(31 * 1060, 16), wrap(-32 * 1060, 16)]
    assert taps[0, 5, 0] < 0 and taps[0, 5, 1] > 0, "no 16-bit wrap"
    rx.accumulate(taps, 5, sample, True)
    assert taps[0, 5].tolist() == [31, -32], "first symbol must write the sample"


@test
def slips():
    tap = 1014
    forward = []
    for slip in (0, 1, 0, 0):
        tap = rx.next_tap(tap, slip)
        forward.append(tap)
    assert forward == [1015, 1, 2, 3], forward
    tap = 1014
    backward = []
    for slip in (0, -1, 0, 0):
        tap = rx.next_tap(tap, slip)
        backward.append(tap)
    assert backward == [1015, 1015, 0, 1], backward


@test
def slip_grid():
    from .system import Simulation
    sim = Simulation.__new__(Simulation)
    sim.grid = [1000]
    sim.slip_at = {1000 + 2 * 1016: 1, 1000 + 5 * 1016 - 1: -1}
    starts = [sim.grid_start(m) for m in range(7)]
    assert starts == [1000, 2016, 3032, 4047, 5063, 6079, 7096], starts
    tap, index, zeros = 0, 1000, [1000]
    for index in range(1001, 7200):
        tap = rx.next_tap(tap, sim.slip_at.get(index, 0))
        if tap == 0:
            zeros.append(index)
    # a forward slip removes the t == 0 of its symbol and a backward slip delays it by one sample
    assert zeros[:6] == [1000, 2016, 4047, 5063, 6080, 7096], zeros


@test
def boundary_rounding():
    assert ceil_multiple(17, 8) == 24 and ceil_multiple(16, 8) == 16 and ceil_multiple(-3, 8) == 0
    for lead in (32, 64, 500, 1023):
        for bnd in range(20000, 20064, 8):
            x = strobe_for(bnd, lead)
            assert x % 2 == 0
            assert all(ceil_multiple(t + lead, 8) == bnd for t in range(x - 9, x - 2)), (lead, bnd, x)


@test
def dc_removal():
    samples = np.full((1, 6000, 2), 5, dtype=np.int64)
    out = rx.dc_removal(samples, True, 6)
    assert out[0, 0].tolist() == [5, 5]
    assert np.all(np.abs(out[0, -100:]) <= 1), out[0, -5:]
    assert np.array_equal(rx.dc_removal(samples, False, 6), samples)


@test
def lanes_and_search():
    taps = np.zeros((1, rx.SYMBOL, 2), dtype=np.int64)
    for k, chip in enumerate(PREAMBLE_CODE):
        taps[0, (300 + 8 * k) % rx.SYMBOL] = [40 * chip, -20 * chip]
    sums = rx.correlate(taps, PREAMBLE_CODE, np.arange(rx.SYMBOL))
    assert sums[0, 300].tolist() == [40 * 64, -20 * 64]
    assert not np.any(sums[0, np.arange(rx.SYMBOL) % 8 != 300 % 8])
    words = rx.store_word(sums)
    assert words[0, 300].tolist() == [20, -10]


@test
def lane_geometry():
    assert rx.LANES == 24
    assert rx.SEARCH_PASSES == 43 and rx.FINAL_PASSES == 6
    assert rx.WINDOW_LANES == 21 and rx.WINDOW_BLOCKS == 7
    assert rx.pass_lags(0) == list(range(24)) and rx.pass_lags(1)[0] == 24
    assert rx.pass_lags(41) == list(range(984, 1008))
    assert rx.pass_lags(42) == list(range(1008, 1016)), "the last search pass holds 8 lags"
    covered = [lag for p in range(rx.SEARCH_PASSES) for lag in rx.pass_lags(p)]
    assert covered == list(range(SYMBOL))
    assert rx.block_positions(0) == list(range(21)) and rx.block_positions(5) == list(range(105, 126))
    assert rx.block_positions(6) == [126, 127], "positions 128..146 of the last block are never written"
    assert [p for b in range(rx.WINDOW_BLOCKS) for p in rx.block_positions(b)] == list(range(128))


@test
def passes_match_full_correlation():
    rng = np.random.default_rng(13)
    taps = rng.integers(-3000, 3000, size=(2, SYMBOL, 2))
    full = rx.store_word(rx.correlate(taps, PREAMBLE_CODE, np.arange(SYMBOL)))
    assert np.array_equal(rx.search_all(taps, PREAMBLE_CODE), full)
    for base in (0, 900, 1015):
        lags = [(base + p) % SYMBOL for p in range(128)]
        window = rx.final_cir(taps, PREAMBLE_CODE, base)
        assert np.array_equal(window, rx.store_word(rx.correlate(taps, PREAMBLE_CODE, lags))), base
    # the 43rd pass and the 6th final pass are partial; a dropped pass leaves zeros behind
    partial = rx.search_all(taps, PREAMBLE_CODE)
    assert np.any(partial[:, 1008:, :]) and np.any(rx.final_cir(taps, PREAMBLE_CODE, 0)[:, 120:, :])


@test
def acquisition_interval():
    # eight symbols, the search and the start lead fit in 19 symbols and not in 18
    assert SEARCH_SAMPLES == 9947 and SEARCH_CYCLES * 8 <= SEARCH_SAMPLES * 9
    busy = 8 * SYMBOL + SEARCH_SAMPLES + START_LEAD
    assert busy <= ACQ_SYMBOLS * SYMBOL
    assert busy > (ACQ_SYMBOLS - 1) * SYMBOL, "a shorter interval would do"


@test
def first_path_search():
    window = [0] * 128
    window[96], window[95], window[97], window[88] = 1000, 400, 380, 150
    fp, peak, none = first_path(window, 100, 4)
    assert (fp, peak, none) == (88, 96, False)
    fp, peak, none = first_path(window, 200, 4)
    assert (fp, peak, none) == (96, 96, False)
    fp, peak, none = first_path(window, 5000, 4)
    assert (fp, peak, none) == (96, 96, True)
    assert first_path(window, 100, 1)[0] == 96


@test
def adc_words():
    rng = np.random.default_rng(3)
    samples = rng.integers(-32, 32, size=(8, 64, 2))
    assert np.array_equal(signal.unpack_words(signal.pack_words(samples)), samples)
    one = np.zeros((8, 2, 2), dtype=np.int64)
    one[2, 1, 1] = -1
    assert signal.pack_words(one)[0] == "%048x" % (0x3F << (48 + 18))


@test
def sts_words():
    values = np.array([1, -1, -1, 1] * 8 + [-1] + [1] * 31)
    assert signal.sts_words(values) == [0x66666666, 0x00000001]


@test
def system_consistency():
    # Runs one short frame and checks the stream lanes, accumulation and final CIR against
    # plain despreading of the rotated samples.
    from .case import Case, SOF
    from .generate import FramePlan, configure, ENABLE_AT
    plan = FramePlan(seed=11, sts_len=32, sweep=True)
    frame, chips = plan.frame()
    samples = plan.channel().receive(frame.pulses, 33000, start_phase=plan.start_phase)
    case = Case("consistency", "")
    case.samples = samples
    case.sts = signal.sts_words(chips)
    configure(case, 0, plan, 1, 0, 2032, 6, 18000000)
    case.write_top(ENABLE_AT, 0x00, [0x31])
    case.event(strobe_for(30400, plan.sof_lead), SOF)
    sim, _, _ = case.simulate()
    rotated = sim.rotated
    code = PREAMBLE_CODE
    checked = 0
    for n, d, early, late, prompt, _, _, _ in sim.disc_log:
        if any(d - 1016 <= apply <= d for apply in sim.slip_at):
            continue
        for value, end in ((early, d - 2), (prompt, d - 1), (late, d)):
            window = rotated[:, end - 1008 + 8 * np.arange(127), :]
            sums = np.einsum("akr,k->ar", window, code)
            assert int((sums ** 2).sum()) == value, (n, d)
        checked += 1
    assert checked >= 5, checked
    late_lag = (sim.prompt + 1) % rx.SYMBOL
    assert sim.disc_outputs[0] == sim.track_origin + late_lag + 1008, "first disc result is not a whole window"
    taps = np.zeros((8, rx.SYMBOL, 2), dtype=np.int64)
    origin, bnd = sim.track_origin, sim.frame["bnd"]
    assert any(origin < apply < bnd for apply in sim.slip_at), "no slip inside the tracked span"
    tap = 0
    for s in range(origin, bnd):
        if s > origin:
            tap = (tap + 1 + sim.slip_at.get(s, 0)) % rx.SYMBOL
        if s - origin < rx.SYMBOL:
            taps[:, tap, :] = rotated[:, s, :]
        else:
            taps[:, tap, :] = wrap(taps[:, tap, :] + rotated[:, s, :], 16)
    assert np.array_equal(taps, sim.pre_set), "preamble set differs from plain accumulation"
    lags = [(sim.window_base + p) % rx.SYMBOL for p in range(128)]
    final = rx.store_word(rx.correlate(taps, code, lags))
    assert np.array_equal(final, sim.frame["final"])
    assert sim.frame["fp"] == sim.trace["frames"][0]["fp"]

    # window blocks come one symbol plus the 21-lag move apart (a slip adds or takes one sample),
    # and the last block, holding positions 126 and 127 only, ends with its second lane
    assert sim.track_origin == 1024 + ACQ_SYMBOLS * SYMBOL
    assert len(sim.block_times) >= rx.WINDOW_BLOCKS and sim.sweeps, "no complete sweep before the boundary"
    steps = np.diff(sim.block_times[:rx.WINDOW_BLOCKS])
    move = SYMBOL + rx.WINDOW_LANES
    assert all(abs(step - move) <= 1 for step in steps[:-1]), steps
    assert abs(steps[-1] - (move - 19)) <= 1, steps
    assert sim.sweeps[0][0] == sim.block_times[rx.WINDOW_BLOCKS - 1]
    sweep_window = sim.sweeps[0][3]
    assert abs(int(np.argmax(sweep_window)) - 96) <= 1, "the tracking CIR peak is not at the prompt"


@test
def discriminators_read_newest_symbol():
    # A clean stream whose path moves one sample late after six symbols. Each discriminator reading
    # must come from its own symbol: early, prompt and late are the despread of that symbol's
    # rotated samples, the prompt cross product keeps its size while the signal does, and the
    # first reading after the move finds the path in the late lane alone. Lanes fed from the
    # running sum would still read the old position, with a product growing as the square of the
    # symbol count.
    from .system import Simulation, TOP_RESET, ANTENNAS
    prompt, before, symbols = 200, 6, 10
    sim = Simulation.__new__(Simulation)
    sim.registers = dict(TOP_RESET)
    sim.code = PREAMBLE_CODE
    sim.pre_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
    sim.acq_set = np.zeros_like(sim.pre_set)
    sim.power_estimate = np.zeros(ANTENNAS, dtype=np.int64)
    sim.boundary = None
    sim.notes = []
    sim.trace = {}
    sim.line0 = 0
    sim.phantom_lanes = True
    sim.origin = 0
    sim.track_setup(prompt, 0)
    count = symbols * SYMBOL
    rotated = np.zeros((ANTENNAS, count, 2), dtype=np.int64)
    for symbol in range(symbols):
        lag = prompt + (1 if symbol >= before else 0)
        for k, chip in enumerate(PREAMBLE_CODE):
            index = symbol * SYMBOL + lag + 8 * k
            if index < count:
                rotated[:, index, :] = [20 * chip, -10 * chip]
    for d in range(count):
        sim.tap = d % SYMBOL
        sim.track_sample(d, rotated[:, d, :])

    single = ANTENNAS * ((64 * 20) ** 2 + (64 * 10) ** 2)
    log = sim.disc_log
    assert len(log) == symbols - 1, len(log)
    for n, d, early, late, prompt_power, real, _, _ in log:
        for value, end in ((early, d - 2), (prompt_power, d - 1), (late, d)):
            window = rotated[:, end - 1008 + 8 * np.arange(127), :]
            sums = np.einsum("akr,k->ar", window, PREAMBLE_CODE)
            assert int((sums ** 2).sum()) == value, (n, d)
        if 1 <= n < before:
            assert real == single, "prompt product of result %d is %d, not %d" % (n, real, single)
    n, _, early, late, prompt_power, _, _, _ = log[before]
    assert (early, prompt_power, late) == (0, 0, single), "reading after the move: %s" % ((early, prompt_power, late),)


@test
def late_lane_reports_twice():
    # With P = 6 the late lane ends its window on tap 1015, and a backward slip at S_2 repeats
    # that chip. The lane reports result 1 twice, and the loop takes one update from the second
    # report: late sum with chip 126 twice, the first report's prompt as previous prompt, and the
    # power of the 1,017-sample symbol that the repeated sample ends. S_3 then lies 1,017 on.
    from .system import Simulation, TOP_RESET, ANTENNAS
    sim = Simulation.__new__(Simulation)
    sim.registers = dict(TOP_RESET)
    sim.registers[0x00] = 0x20
    sim.code = PREAMBLE_CODE
    sim.pre_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
    sim.acq_set = np.zeros_like(sim.pre_set)
    sim.power_estimate = np.zeros(ANTENNAS, dtype=np.int64)
    sim.boundary = None
    sim.notes = []
    sim.trace = {}
    sim.line0 = 0
    sim.phantom_lanes = True
    sim.origin = 0
    sim.last_pulse = None
    sim.track_setup(6, 0)
    slip = 2 * SYMBOL
    sim.slip_at[slip] = -1
    count = 4 * SYMBOL
    rotated = np.random.default_rng(7).integers(-10, 11, (ANTENNAS, count, 2))
    energy = (rotated ** 2).sum(axis=2)
    sim.energy = np.concatenate([np.zeros((ANTENNAS, 1), dtype=np.int64), np.cumsum(energy, axis=1)], axis=1)
    for d in range(count):
        pulse = d == 0 or rx.starts_symbol(sim.tap, sim.slip_at.get(d, 0))
        sim.tap = 0 if d == 0 else rx.next_tap(sim.tap, sim.slip_at.get(d, 0))
        if pulse:
            if sim.last_pulse is not None:
                sim.power_estimate = np.minimum(sim.energy[:, d] - sim.energy[:, sim.last_pulse], (1 << 17) - 1)
            sim.last_pulse = d
        sim.track_sample(d, rotated[:, d, :])

    assert not sim.notes, sim.notes
    reports = [(n, d) for n, d, *_ in sim.disc_log]
    assert reports == [(0, SYMBOL - 1), (1, slip - 1), (1, slip), (2, slip + SYMBOL)], reports
    assert sim.disc_outputs == [SYMBOL - 1, slip, slip + SYMBOL], sim.disc_outputs
    assert sim.grid_start(3) == slip + SYMBOL + 1

    def despread(end):
        return np.einsum("akr,k->ar", rotated[:, end - 1008 + 8 * np.arange(127), :], PREAMBLE_CODE)

    early, prompt, late = despread(slip - 3), despread(slip - 2), despread(slip - 1)
    late_twice = late + PREAMBLE_CODE[126] * rotated[:, slip, :]
    _, _, e_power, l_power, p_power, real, imag, power = sim.disc_log[2]
    assert (e_power, p_power) == (int((early ** 2).sum()), int((prompt ** 2).sum()))
    assert l_power == int((late_twice ** 2).sum()) and sim.disc_log[1][3] == int((late ** 2).sum())
    assert (real, imag) == (p_power, 0), (real, imag)
    assert power == int((sim.energy[:, slip + 1] - sim.energy[:, SYMBOL]).sum()), power
    accumulator = [acc for _, _, acc in sim.timing_log]
    first = sim.disc_log[0][2] - sim.disc_log[0][3]
    assert accumulator[:2] == [first, first + e_power - l_power], accumulator


def tracking_run(prompt, slipped, symbols, seed):
    """Tracks random rotated samples from index 0 with forward slips at the grid starts S_m, m in
    slipped. Returns the simulation, the samples and the grid starts."""
    from .system import Simulation, TOP_RESET, ANTENNAS
    sim = Simulation.__new__(Simulation)
    sim.registers = dict(TOP_RESET)
    sim.code = PREAMBLE_CODE
    sim.pre_set = np.zeros((ANTENNAS, SYMBOL, 2), dtype=np.int64)
    sim.acq_set = np.zeros_like(sim.pre_set)
    sim.power_estimate = np.zeros(ANTENNAS, dtype=np.int64)
    sim.boundary = None
    sim.notes = []
    sim.trace = {}
    sim.line0 = 0
    sim.phantom_lanes = True
    sim.origin = 0
    sim.last_pulse = None
    sim.track_setup(prompt, 0)
    starts = [0]
    for m in range(symbols):
        starts.append(starts[-1] + SYMBOL - (1 if m in slipped else 0))
    for m in slipped:
        sim.slip_at[starts[m]] = 1
    count = starts[symbols]
    rotated = np.random.default_rng(seed).integers(-10, 11, (ANTENNAS, count, 2))
    energy = (rotated ** 2).sum(axis=2)
    sim.energy = np.concatenate([np.zeros((ANTENNAS, 1), dtype=np.int64), np.cumsum(energy, axis=1)], axis=1)
    for d in range(count):
        pulse = d == 0 or rx.starts_symbol(sim.tap, sim.slip_at.get(d, 0))
        sim.tap = 0 if d == 0 else rx.next_tap(sim.tap, sim.slip_at.get(d, 0))
        if pulse:
            if sim.last_pulse is not None:
                sim.power_estimate = np.minimum(sim.energy[:, d] - sim.energy[:, sim.last_pulse], (1 << 17) - 1)
            sim.last_pulse = d
        sim.track_sample(d, rotated[:, d, :])
    return sim, rotated, starts


def chip_samples(starts, slipped, lag, symbol):
    """Sample of each chip of the window at lag that starts in symbol, None where a forward slip
    skips the chip's tap. A slipped symbol begins on tap 1."""
    samples = []
    for k in range(rx.CHIPS):
        tap = lag + 8 * k
        m = symbol + tap // SYMBOL
        tap %= SYMBOL
        if m not in slipped:
            samples.append(starts[m] + tap)
        else:
            samples.append(None if tap == 0 else starts[m] + tap - 1)
    return samples


def window_span(starts, slipped, lag, symbol):
    """First and last sample of a window. Without chip 126 the window ends on the slip sample."""
    chips = chip_samples(starts, slipped, lag, symbol)
    present = [d for d in chips if d is not None]
    last = present[-1] if chips[-1] is not None else starts[symbol + (lag + 8 * 126) // SYMBOL]
    return present[0], last, chips


@test
def forward_slip_at_stream_lane_edges():
    # A forward slip at S_2 skips tap 0. With P = 0 the prompt lane loses chip 0 of symbol 2, with
    # P = 1015 the late lane does, and with P = 7 the late lane loses chip 126 of symbol 1 and
    # ends on the slip sample. Every result must still despread its own symbol without the
    # skipped chip, one result per late window, reported where that window ends.
    slipped = {2}
    for prompt in (0, 1015, 7):
        sim, rotated, starts = tracking_run(prompt, slipped, 5, 11)
        # with the early lane at lag 1014 or 1015 the first late window ends before it starts
        assert set(sim.notes) <= {"L lane output without E and P"}, (prompt, sim.notes)
        count = starts[-1]
        lags = {"E": (prompt - 1) % SYMBOL, "P": prompt, "L": (prompt + 1) % SYMBOL}
        spans = {kind: [window_span(starts, slipped, lag, m) for m in range(len(starts) - 1)]
                 for kind, lag in lags.items()}

        def despread(chips):
            total = np.zeros((rotated.shape[0], 2), dtype=np.int64)
            for k, d in enumerate(chips):
                if d is not None:
                    total += PREAMBLE_CODE[k] * rotated[:, d, :]
            return total

        expected = []
        previous = np.zeros((rotated.shape[0], 2), dtype=np.int64)
        for first, last, chips in spans["L"]:
            if last >= count or any(spans[kind][0][0] > last for kind in "EP"):
                continue
            early = despread(max((s for s in spans["E"] if s[1] <= last), key=lambda s: s[1])[2])
            current = despread(max((s for s in spans["P"] if s[1] <= last), key=lambda s: s[1])[2])
            late = despread(chips)
            real = int((current[:, 0] * previous[:, 0] + current[:, 1] * previous[:, 1]).sum())
            closed = max(m for m in range(len(starts) - 1) if starts[m + 1] <= last + 1)
            power = int(np.minimum(sim.energy[:, starts[closed + 1]] - sim.energy[:, starts[closed]],
                                   (1 << 17) - 1).sum())
            expected.append((last, int((early ** 2).sum()), int((late ** 2).sum()), int((current ** 2).sum()),
                             real, power))
            previous = current
        seen = [(d, e, l, p, real, power) for _, d, e, l, p, real, _, power in sim.disc_log]
        assert len(expected) >= 3 and seen == expected, (prompt, seen, expected)
        if prompt == 7:
            assert starts[2] in [entry[0] for entry in seen], "no result on the slip sample"


@test
def forward_slip_at_window_lane_edges():
    # W0 = 993: window position 23 waits at lag 0 when the slip at S_2 skips its chip 0, so it
    # starts at chip 1, and position 31 runs at lag 8 when the slip at S_3 skips its chip 126, so
    # it ends on that slip sample. Every position written holds its own window of the written
    # taps, and each block completes with its last position.
    slipped = {2, 3}
    sim, rotated, starts = tracking_run(73, slipped, 5, 12)
    assert not sim.notes, sim.notes
    count = starts[-1]
    base = sim.window_base
    assert base == 993
    written = np.zeros_like(rotated)
    taps = np.zeros((rotated.shape[0], SYMBOL, 2), dtype=np.int64)
    tap = 0
    for d in range(count):
        if d:
            tap = rx.next_tap(tap, 1 if d in [starts[m] for m in slipped] else 0)
        taps[:, tap, :] = rotated[:, d, :] if d < SYMBOL else wrap(taps[:, tap, :] + rotated[:, d, :], 16)
        written[:, d, :] = taps[:, tap, :]

    lanes, blocks = rx.WINDOW_LANES, rx.WINDOW_BLOCKS
    results = {}
    block_ends = {}
    edges = set()
    for j in range(lanes):
        block, after = 0, -1
        while True:
            lag = (base + block * lanes + j) % SYMBOL
            m = 0
            while starts[m] + max(lag - (1 if m in slipped else 0), 0) <= after:
                m += 1
            if m + 2 >= len(starts):
                break
            first, last, chips = window_span(starts, slipped, lag, m)
            if last >= count:
                break
            position = block * lanes + j
            if chips[0] is None or chips[-1] is None:
                edges.add((position, m, chips[0] is None))
            if position < 128:
                total = sum(PREAMBLE_CODE[k] * written[:, d, :] for k, d in enumerate(chips) if d is not None)
                results[position] = rx.store_word(total)
                block_ends.setdefault(block, []).append(last)
            after, block = last, (block + 1) % blocks
    assert (23, 2, True) in edges and (31, 2, False) in edges, edges
    for position, value in results.items():
        assert np.array_equal(sim.acq_set[:, position, :], value), position
    complete = [max(ends) for block, ends in sorted(block_ends.items())
                if len(ends) == len(rx.block_positions(block))]
    assert len(complete) >= 3 and sim.block_times[:len(complete)] == complete, (sim.block_times, complete)


@test
def symbol_starts_across_slips():
    # The power estimate's symbol starts on tap 0, or on tap 1 when a forward slip skips tap 0,
    # so a symbol after a forward slip has 1,015 samples. A backward slip's repeated tap 1,015
    # ends the earlier symbol, which then has 1,017.
    def starts(slips, count):
        tap, found = 0, [0]
        for d in range(1, count):
            slip = slips.get(d, 0)
            if rx.starts_symbol(tap, slip):
                found.append(d)
            tap = rx.next_tap(tap, slip)
        return found

    assert starts({2 * SYMBOL: 1}, 4 * SYMBOL) == [0, SYMBOL, 2 * SYMBOL, 3 * SYMBOL - 1, 4 * SYMBOL - 1]
    assert starts({2 * SYMBOL: -1}, 4 * SYMBOL) == [0, SYMBOL, 2 * SYMBOL + 1, 3 * SYMBOL + 1]
    assert rx.starts_symbol(SYMBOL - 2, 1) and not rx.starts_symbol(0, 1)


@test
def dc_setting_and_tap_read():
    # A DC setting written while every sample is still zero holds from the first sample. A later
    # one leaves the samples open from where its landings disagree, and an acquisition that uses
    # them is flagged. A TAPREAD count wraps at the symbol end.
    from .case import Case, header
    from .system import Simulation, TAPS
    rng = np.random.default_rng(4)
    samples = rng.integers(-8, 8, (8, 4000, 2))
    samples[:, :640, :] = 0
    case = Case("dc", "")
    case.samples = samples
    case.cfg(0, [header(1, 15, 2, 0x00), 1, 7])
    case.event(3000, 0xFF)
    sim = Simulation(case.samples, case.events, case.cfg_lines, [])
    sim.run()
    assert not sim.notes, sim.notes
    assert np.array_equal(sim.dc, rx.dc_removal(samples[:, :4000, :].astype(np.int64), True, 7))
    late = Case("dc_late", "")
    late.samples = samples.copy()
    late.samples[:, 640:, :] += 16
    late.cfg(600, [header(1, 15, 1, 0x01), 7])
    late.event(3000, 0xFF)
    sim = Simulation(late.samples, late.events, late.cfg_lines, [])
    sim.run()
    assert not sim.notes and sim.dc_open_from is not None, (sim.notes, sim.dc_open_from)
    late.write_top(200, 0x00, [1])
    sim = Simulation(late.samples, late.events, late.cfg_lines, [])
    sim.run()
    assert any("depends on when a setting landed" in note for note in sim.notes), sim.notes

    sim.acq_set[3, 1015] = (5, -6)
    sim.acq_set[3, 0] = (-7, 8)
    sim.state = "idle"
    sim.tap_read((3 << 29) | (2 << 16) | 1015, 0)
    packet = sim.packets[-1]
    assert packet.kind == TAPS and packet.payload == [0xFFFA0005, 0x0008FFF9], packet.payload


@test
def dc_change_in_saturation():
    # A smaller shift that lands while the input sits at -32 and the accumulator is far above
    # zero saturates the output at -32 at every landing, until the earliest landing has brought
    # the accumulator down to zero
    from .case import Case, header
    from .system import Simulation
    samples = np.zeros((8, 6000, 2), dtype=np.int64)
    samples[:, 640:5000, :] = 31
    samples[:, 5000:, :] = -32
    case = Case("dc_saturated", "")
    case.samples = samples
    case.cfg(5009, [header(1, 15, 1, 0x01), 7])
    case.event(5900, 0xFF)
    sim = Simulation(case.samples, case.events, case.cfg_lines, [])
    sim.run()
    assert not sim.notes and sim.dc_open_from >= 5256, (sim.notes, sim.dc_open_from)
    assert np.all(sim.dc[:, 5000:5256, :] == -32)
    fast = Case("dc_fast", "")
    fast.samples = samples
    fast.cfg(5009, [header(1, 15, 1, 0x01), 5])
    fast.event(5900, 0xFF)
    sim = Simulation(fast.samples, fast.events, fast.cfg_lines, [])
    sim.run()
    assert sim.dc_open_from < 5256, sim.dc_open_from


def main():
    failures = 0
    for function in TESTS:
        try:
            function()
            print("PASS %s" % function.__name__)
        except Exception as error:
            failures += 1
            print("FAIL %s: %s: %s" % (function.__name__, type(error).__name__, error))
    print("%d of %d tests failed" % (failures, len(TESTS)) if failures else "all %d tests passed" % len(TESTS))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
