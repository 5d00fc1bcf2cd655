# Receive partition datapath pieces that act on whole arrays
import numpy as np

from .fixed import wrap, saturate, sine, cosine

SYMBOL = 1016
CHIPS = 127
LANES = 24
WINDOW = 128

# Lane geometry
SEARCH_PASSES = -(-SYMBOL // LANES)
FINAL_PASSES = -(-WINDOW // LANES)
WINDOW_LANES = LANES - 3
WINDOW_BLOCKS = -(-WINDOW // WINDOW_LANES)


def pass_lags(p):
    """Lags of search pass p; the last pass is partial."""
    return list(range(p * LANES, min((p + 1) * LANES, SYMBOL)))


def block_positions(b):
    """Window positions of tracking block b that are written (below 128)."""
    return [p for p in range(b * WINDOW_LANES, (b + 1) * WINDOW_LANES) if p < WINDOW]


def dc_removal(samples, enable=True, shift=10):
    """DC-removed samples for one ingress run; samples is (antennas, n, 2)."""
    if not enable:
        return samples.copy()
    out = np.empty_like(samples)
    for antenna in range(samples.shape[0]):
        for rail in range(samples.shape[2]):
            accumulator = 0
            column = samples[antenna, :, rail].tolist()
            result = []
            for x in column:
                dc = accumulator >> shift
                y = x - dc
                result.append(-32 if y < -32 else 31 if y > 31 else y)
                accumulator += x - dc
                accumulator = ((accumulator + (1 << 21)) & ((1 << 22) - 1)) - (1 << 21)
            out[antenna, :, rail] = result
    return out


def dc_settings(count, enable, shift, changes=()):
    """Enable and shift of every sample, from the run's setting and (index, enable, shift) changes."""
    enables = np.full(count, int(enable), dtype=np.int64)
    shifts = np.full(count, int(shift), dtype=np.int64)
    for index, new_enable, new_shift in sorted(changes, key=lambda change: change[0]):
        enables[index:] = int(new_enable)
        shifts[index:] = int(new_shift)
    return enables, shifts


def dc_removal_runs(samples, accumulator, enables, shifts):
    """DC removal of (antennas, n, 2) samples in several runs side by side.

    Every run starts from accumulator (antennas, 2) and takes its own enable and shift for each
    sample from enables and shifts (runs, n). Returns the samples (runs, antennas, n, 2) and the
    accumulators at the end."""
    runs, count = enables.shape
    state = np.broadcast_to(np.asarray(accumulator, dtype=np.int64), (runs,) + samples.shape[:1] + (2,)).copy()
    out = np.empty((runs,) + samples.shape, dtype=np.int64)
    for j in range(count):
        x = samples[None, :, j, :].astype(np.int64)
        on = enables[:, j, None, None] != 0
        dc = state >> shifts[:, j, None, None]
        out[:, :, j, :] = np.where(on, np.clip(x - dc, -32, 31), x)
        state = np.where(on, ((state + x - dc + (1 << 21)) & ((1 << 22) - 1)) - (1 << 21), state)
    return out, state


def rotate_block(values, phases):
    """Rotates (antennas, n, 2) samples by the per-sample phase accumulator values."""
    table = np.array([sine(p) for p in range(256)], dtype=np.int64)
    p = (np.asarray(phases, dtype=np.int64) >> 16) & 255
    c = table[(p + 64) & 255][None, :]
    s = table[p][None, :]
    i = values[..., 0]
    q = values[..., 1]
    out = np.empty_like(values)
    out[..., 0] = np.clip((i * c + q * s + 64) >> 7, -32, 31)
    out[..., 1] = np.clip((q * c - i * s + 64) >> 7, -32, 31)
    return out


def rotate(values, phase):
    """Rotates one sample per antenna by the phase accumulator value."""
    p = (phase >> 16) & 255
    c = cosine(p)
    s = sine(p)
    i = values[..., 0]
    q = values[..., 1]
    out = np.empty_like(values)
    out[..., 0] = saturate((i * c + q * s + 64) >> 7, 6)
    out[..., 1] = saturate((q * c - i * s + 64) >> 7, 6)
    return out


def correlate(taps, code, lags):
    """Lane sums over a frozen set: taps (antennas, 1016, 2), returns (antennas, len(lags), 2)."""
    lags = np.asarray(lags)
    index = (lags[:, None] + 8 * np.arange(CHIPS)[None, :]) % SYMBOL
    gathered = taps[:, index, :]
    return np.einsum("alkr,k->alr", gathered, code)


def store_word(sums):
    """Lane sum (23 bits per rail) to the stored 16-bit halves {Q>>>7, I>>>7}."""
    return wrap(sums >> 7, 16)


def tap_power(words):
    return words[..., 0].astype(np.int64) ** 2 + words[..., 1].astype(np.int64) ** 2


def search_all(acquisition_set, code):
    results = np.zeros(acquisition_set.shape, dtype=np.int64)
    for p in range(SEARCH_PASSES):
        lags = pass_lags(p)
        results[:, lags, :] = store_word(correlate(acquisition_set, code, lags))
    return results


def final_cir(preamble_set, code, base):
    """Final CIR passes over lags base .. base + 127 of the frozen preamble set."""
    window = np.zeros((preamble_set.shape[0], WINDOW, 2), dtype=np.int64)
    for p in range(FINAL_PASSES):
        positions = [p * LANES + j for j in range(LANES) if p * LANES + j < WINDOW]
        lags = [(base + position) % SYMBOL for position in positions]
        window[:, positions, :] = store_word(correlate(preamble_set, code, lags))
    return window


def sts_correlate(rotated, base, chips):
    """A[d] per antenna for d = 0..31; chips are +1/-1, rotated is (antennas, n, 2)."""
    count = len(chips)
    antennas = rotated.shape[0]
    total = np.zeros((antennas, 32, 2), dtype=np.int64)
    for d in range(32):
        index = base + 8 * np.arange(count) + d
        total[:, d, :] = np.einsum("amr,m->ar", rotated[:, index, :], chips)
    power = total[..., 0] ** 2 + total[..., 1] ** 2
    peak = np.argmax(power, axis=1)
    best = power[np.arange(antennas), peak] >> 9
    return total, peak, best


def accumulate(taps, tap, sample, first):
    """One read-modify-write step on a set: returns the written value."""
    new = sample.copy() if first else wrap(taps[:, tap, :] + sample, 16)
    taps[:, tap, :] = new
    return new


def next_tap(tap, slip):
    """Tap of the next sample; slip +1 skips a tap, -1 repeats the previous one."""
    return (tap + 1 + slip) % SYMBOL


def starts_symbol(tap, slip):
    """Whether the next sample starts a symbol of the power estimate: tap 0, or tap 1 when a
    forward slip skips tap 0. A backward slip's repeated tap 1,015 ends the earlier symbol."""
    return next_tap(tap, slip) == 0 or (slip > 0 and tap == SYMBOL - 1)
