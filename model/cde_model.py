import math

import numpy as np

POINTS = 256
HYPOTHESES = 32
TRIAL_BINS = 128
BLOCKS = 4
LANES = 4
LANE_SAMPLES = 512
SYMBOLS = 256
MAX_PASSES = 7
UINT32_MAX = (1 << 32) - 1


# ARITHMETIC

def rnd(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return min(max(value, low), high)


def usat(value, bits):
    high = (1 << bits) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, 0, high)
    return min(max(value, 0), high)


def bitrev8(n):
    return int(f"{n:08b}"[::-1], 2)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


BITREV = np.array([bitrev8(n) for n in range(POINTS)])


# TWIDDLES

def twiddle_table():
    table = []
    for e in range(POINTS):
        angle = 2.0 * math.pi * e / POINTS
        table.append((math.floor(1024.0 * math.cos(angle) + 0.5),
                      math.floor(-1024.0 * math.sin(angle) + 0.5)))
    return table


def _twiddle_exponents(p):
    m = 4 ** p
    n = np.arange(POINTS)
    j = n % m
    q = (n // m) % 4
    q_swapped = ((q & 1) << 1) | (q >> 1)
    return j * q_swapped * (POINTS // (4 * m))


def _rotation_mask(p):
    n = np.arange(POINTS)
    both = (1 << (2 * p)) | (1 << (2 * p + 1))
    return (n & both) == both


_TABLE = np.array(twiddle_table(), dtype=np.int64)
_EXPONENTS = {p: _twiddle_exponents(p) for p in (1, 2, 3)}
_ROTATE = {p: _rotation_mask(p) for p in range(4)}


# FFT ENGINE

def _conj_words(a):
    out = a.copy()
    out[..., 1] = sat(-a[..., 1], 16)
    out[..., 3] = sat(-a[..., 3], 16)
    return out


def _apply_twiddle(a, p, table):
    w = table[_EXPONENTS[p]]
    wr = w[:, 0][:, None]
    wi = w[:, 1][:, None]
    re = a[..., 0::2]
    im = a[..., 1::2]
    out = np.empty_like(a)
    out[..., 0::2] = sat(rnd(re * wr - im * wi, 10), 16)
    out[..., 1::2] = sat(rnd(re * wi + im * wr, 10), 16)
    return out


def _rotate_minus_j(a, p):
    mask = _ROTATE[p]
    selected = a[..., mask, :]
    rotated = np.empty_like(selected)
    rotated[..., 0::2] = selected[..., 1::2]
    rotated[..., 1::2] = sat(-selected[..., 0::2], 16)
    a[..., mask, :] = rotated
    return a


def engine_array(frames, inverse, table=None):
    """Engine on int64 arrays of shape (..., 256, 4) in frame order."""
    table = _TABLE if table is None else np.asarray(table, dtype=np.int64)
    a = np.array(frames, dtype=np.int64)
    batch = a.shape[:-2]
    if inverse:
        a = _conj_words(a)

    for s in range(8):
        p = s // 2
        if s % 2 == 0 and p >= 1:
            a = _apply_twiddle(a, p, table)

        m = 1 << s
        pairs = a.reshape(batch + (POINTS // (2 * m), 2, m, 4))
        u = pairs[..., 0, :, :]
        v = pairs[..., 1, :, :]
        top = u + v
        bottom = u - v
        if s == 7 and not inverse:
            top = rnd(top, 1)
            bottom = rnd(bottom, 1)
        a = np.stack([sat(top, 16), sat(bottom, 16)], axis=-3)
        a = a.reshape(batch + (POINTS, 4))

        if s % 2 == 0:
            a = _rotate_minus_j(a, p)

    if inverse:
        a = _conj_words(a)
    return a


def _to_words(array):
    return [((int(w[0]), int(w[1])), (int(w[2]), int(w[3]))) for w in array]


def _from_words(words):
    return np.array([[x[0], x[1], y[0], y[1]] for x, y in words], dtype=np.int64)


def fft_engine(words, inverse):
    return _to_words(engine_array(_from_words(words), inverse))


# FORWARD PASS

def window_array(samples, offset):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    start = 128 * offset
    return samples[start:start + 640]


def forward_array(samples, offset):
    window = window_array(samples, offset)
    blocks = np.stack([window[128 * b:128 * b + POINTS] for b in range(BLOCKS)])
    return engine_array(blocks[:, BITREV, :], inverse=False)


def forward_pass(samples, offset):
    return [_to_words(block) for block in forward_array(samples, offset)]


# PEAKING GAIN

# Final revision taps (PEAK_MAIN, PEAK_OUTER) at reset, where the gain is exactly 1.
PEAK_RESET = (0x20, 0x00)


def peaking_gain(peaking=PEAK_RESET):
    """G(k') = 512 m + o C(k') for k' = 0 to 127, P(k) with 14 fraction bits."""
    main, outer = (signed(int(tap), 8) for tap in peaking)
    return 512 * main + outer * _TABLE[:TRIAL_BINS, 0]


def scaled_response(trial_h, peaking=PEAK_RESET):
    """Stored bins (H, 128, 2) scaled by the peaking gain, H' of the final revision."""
    h = np.asarray(trial_h, dtype=np.int64).reshape(-1, TRIAL_BINS, 2)
    return sat(rnd(h * peaking_gain(peaking)[:, None], 14), 16)


# TRIAL PRODUCT AND INVERSE PASS

def trial_bins(trial_h):
    """Expand 128 stored bins to the 256-bin even response, bin 128 zero."""
    h = np.asarray(trial_h, dtype=np.int64).reshape(-1, TRIAL_BINS, 2)
    full = np.zeros((h.shape[0], POINTS, 2), dtype=np.int64)
    full[:, :TRIAL_BINS] = h
    full[:, TRIAL_BINS + 1:] = h[:, :0:-1]
    return full


def trial_array(spectrum, trial_h, peaking=PEAK_RESET):
    """Trial product of blocks (..., 256, 4) with responses (H, 128, 2)."""
    h = trial_bins(scaled_response(trial_h, peaking))
    s = np.asarray(spectrum, dtype=np.int64)
    hr = h[..., 0][..., None]
    hi = h[..., 1][..., None]
    if s.ndim == 3:
        s = s[None]
        hr = hr[:, None]
        hi = hi[:, None]
    re = s[..., 0::2]
    im = s[..., 1::2]
    out = np.empty(np.broadcast_shapes(s.shape, hr.shape[:-1] + (4,)), dtype=np.int64)
    out[..., 0::2] = sat(rnd(re * hr - im * hi, 14), 16)
    out[..., 1::2] = sat(rnd(re * hi + im * hr, 14), 16)
    out[..., TRIAL_BINS, :] = 0
    return out


def trial_product(S_block, trial_h, peaking=PEAK_RESET):
    return _to_words(trial_array(_from_words(S_block)[None], trial_h, peaking)[0, 0])


def inverse_array(spectrum, trial_h, peaking=PEAK_RESET):
    products = trial_array(spectrum, trial_h, peaking)
    return engine_array(products[..., BITREV, :], inverse=True)


def inverse_block(S_block, trial_h, peaking=PEAK_RESET):
    return _to_words(inverse_array(_from_words(S_block)[None], trial_h, peaking)[0, 0])


# OVERLAP-SAVE AND REQUANTIZATION

def lane_samples_array(outputs, shift):
    """Kept outputs of (..., 4 blocks, 256, 4) to requantized (..., 512, 4)."""
    kept = outputs[..., 64:192, :]
    kept = kept.reshape(kept.shape[:-3] + (LANE_SAMPLES, 4))
    return sat(rnd(kept, shift), 8)


def pack_sample(part):
    xi, xq, yi, yq = (int(v) & 0xFF for v in part)
    return (xi << 24) | (xq << 16) | (yi << 8) | yq


def unpack_sample(word):
    return tuple(signed(word >> shift, 8) for shift in (24, 16, 8, 0))


def pack_symbols(lane_samples):
    lane_samples = np.asarray(lane_samples)
    return [pack_sample(lane_samples[2 * j]) | (pack_sample(lane_samples[2 * j + 1]) << 32)
            for j in range(SYMBOLS)]


def unpack_symbols(symbols):
    out = np.zeros((LANE_SAMPLES, 4), dtype=np.int64)
    for j, word in enumerate(symbols):
        out[2 * j] = unpack_sample(word & UINT32_MAX)
        out[2 * j + 1] = unpack_sample(word >> 32)
    return out


def fill_symbols(S, trial_h, shift, peaking=PEAK_RESET):
    spectrum = np.array([_from_words(block) for block in S])
    outputs = inverse_array(spectrum, trial_h, peaking)[0]
    return pack_symbols(lane_samples_array(outputs, shift))


# CMA LANE

# Pass boundaries at which the Y taps are set from the X taps. Boundary p comes
# before pass p, and boundary PASSES after the last pass.
SECOND_OUTPUT_RULES = {
    "first": lambda passes: {1},
    "inner": lambda passes: set(range(1, passes)),
    "every": lambda passes: set(range(1, passes + 1)),
    "last": lambda passes: {passes - 1},
    "final": lambda passes: {passes},
}
SECOND_OUTPUT_DEFAULT = "inner"


def second_output_boundaries(rule, passes):
    if rule is True:
        rule = SECOND_OUTPUT_DEFAULT
    if not rule or passes < 2:
        return set()
    return SECOND_OUTPUT_RULES[rule](passes)


def _second_output(hr, hi):
    """Set the Y output's taps from the X output's, time-reversed and conjugated."""
    reverse = slice(None, None, -1)
    hr[:, 3] = hr[:, 0, reverse]
    hi[:, 3] = sat(-hi[:, 0, reverse], 16)
    hr[:, 2] = sat(-hr[:, 1, reverse], 16)
    hi[:, 2] = sat(-sat(-hi[:, 1, reverse], 16), 16)


def lane_batch(samples, passes, step, radius, taps=5, second_output=True, trace=False):
    """CMA lane over a batch of hypotheses.

    samples holds lane samples as an int array (H, 512, 4) of (xi, xq, yi, yq).
    Returns tap parts (H, 4, taps, 2), pass costs (H, passes) and the trace.
    """
    samples = np.asarray(samples, dtype=np.int64)
    count = samples.shape[0]
    passes = max(1, passes)
    centre = (taps - 1) // 2
    after = taps - 1 - centre
    radius &= 0xFFFF

    # zero padding outside the block
    padded = np.zeros((count, LANE_SAMPLES + taps - 1, 4), dtype=np.int64)
    padded[:, centre:centre + LANE_SAMPLES] = samples
    windows = np.stack([padded[:, 2 * n:2 * n + taps] for n in range(SYMBOLS)], axis=1)
    # filter inputs in order XX, XY, YX, YY, shape (H, symbols, 4, taps)
    g_re = windows[..., [0, 2, 0, 2]].transpose(0, 1, 3, 2)
    g_im = windows[..., [1, 3, 1, 3]].transpose(0, 1, 3, 2)
    valid = [(2 * n - centre >= 0) and (2 * n + after <= LANE_SAMPLES - 1) for n in range(SYMBOLS)]

    hr = np.zeros((count, 4, taps), dtype=np.int64)
    hi = np.zeros((count, 4, taps), dtype=np.int64)
    hr[:, 0, centre] = 16384
    hr[:, 3, centre] = 16384
    costs = np.zeros((count, passes), dtype=np.int64)
    shift = 8 + step
    records = []
    boundaries = second_output_boundaries(second_output, passes)

    for p in range(passes):
        if p in boundaries:
            _second_output(hr, hi)

        # The last three states are kept because symbol n is filtered with
        # the taps after the update of symbol n - 3.
        history = [(hr, hi)] * 3
        power = np.zeros(count, dtype=np.int64)

        for n in range(SYMBOLS):
            used_r, used_i = history[0]
            gr = g_re[:, n]
            gi = g_im[:, n]

            prod_r = (used_r * gr - used_i * gi).sum(axis=2)
            prod_i = (used_r * gi + used_i * gr).sum(axis=2)
            acc_r = np.stack([prod_r[:, 0] + prod_r[:, 1], prod_r[:, 2] + prod_r[:, 3]], axis=1)
            acc_i = np.stack([prod_i[:, 0] + prod_i[:, 1], prod_i[:, 2] + prod_i[:, 3]], axis=1)

            y_r = sat(rnd(acc_r, 14), 10)
            y_i = sat(rnd(acc_i, 14), 10)
            modulus = y_r * y_r + y_i * y_i
            d = sat(radius - modulus, 16)
            e_r = sat(rnd(y_r * d, 10), 16)
            e_i = sat(rnd(y_i * d, 10), 16)

            if valid[n]:
                # eX drives XX and XY, eY drives YX and YY
                er = e_r[:, [0, 0, 1, 1], None]
                ei = e_i[:, [0, 0, 1, 1], None]
                latest_r, latest_i = history[2]
                new_r = sat(latest_r + rnd(er * gr + ei * gi, shift), 16)
                new_i = sat(latest_i + rnd(ei * gr - er * gi, shift), 16)
                power = usat(power + ((d[:, 0] ** 2 + d[:, 1] ** 2) >> 4), 32)
            else:
                new_r, new_i = history[2]
            history = [history[1], history[2], (new_r, new_i)]

            if trace:
                records.append({
                    "pass": p,
                    "symbol": n,
                    "valid": valid[n],
                    "y": [((int(y_r[k, 0]), int(y_i[k, 0])), (int(y_r[k, 1]), int(y_i[k, 1])))
                          for k in range(count)],
                    "d": [(int(d[k, 0]), int(d[k, 1])) for k in range(count)],
                    "e": [((int(e_r[k, 0]), int(e_i[k, 0])), (int(e_r[k, 1]), int(e_i[k, 1])))
                          for k in range(count)],
                    "power": [int(v) for v in power],
                })

        # drain at the pass boundary
        hr, hi = history[2]
        hr = hr.copy()
        hi = hi.copy()
        costs[:, p] = power

    if passes in boundaries:
        _second_output(hr, hi)

    return np.stack([hr, hi], axis=-1), costs, records


def lane_hypothesis(symbols, passes, step, radius, taps=5, second_output=True, trace=False):
    samples = unpack_symbols(symbols)[None]
    tap_parts, costs, records = lane_batch(samples, passes, step, radius, taps,
                                           second_output=second_output, trace=trace)
    result = dict(
        taps=[[(int(tap_parts[0, f, t, 0]), int(tap_parts[0, f, t, 1])) for t in range(taps)]
              for f in range(4)],
        pass_costs=[int(v) for v in costs[0]],
        cost=int(costs[0, -1]),
        trace=None)
    if trace:
        result["trace"] = [dict(r, y=r["y"][0], d=r["d"][0], e=r["e"][0], power=r["power"][0])
                           for r in records]
    return result


# REGISTERS AND CAPTURE

def config_word(offset=0, passes=7, shift=7, step=4):
    return (offset & 3) | ((passes & 7) << 4) | ((shift & 15) << 8) | ((step & 15) << 12)


def decode_config(word):
    return dict(offset=word & 3, passes=(word >> 4) & 7, shift=(word >> 8) & 15,
                step=(word >> 12) & 15)


def beats_from_samples(samples):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    beats = []
    for b in range(len(samples) // 4):
        beat = 0
        for i in range(4):
            beat |= pack_sample(samples[4 * b + i]) << (32 * i)
        beats.append(beat)
    return beats


def samples_from_beats(beats):
    return np.array([unpack_sample((beat >> (32 * i)) & UINT32_MAX)
                     for beat in beats for i in range(4)], dtype=np.int64)


def tap_word(tap):
    return ((tap[0] & 0xFFFF) << 16) | (tap[1] & 0xFFFF)


# SCAN

def scan(capture_beats, config):
    """Full scan. config holds offset, passes, shift, step, radius and trial.

    trial is 32 x 128 (re, im) bins. taps, second_output and peaking are
    optional, and peaking (PEAK_MAIN, PEAK_OUTER) defaults to the reset values.
    """
    taps = config.get("taps", 5)
    passes = max(1, config["passes"])
    samples = samples_from_beats(capture_beats)
    spectrum = forward_array(samples, config["offset"])
    outputs = inverse_array(spectrum, config["trial"], config.get("peaking", PEAK_RESET))
    lane_input = lane_samples_array(outputs, config["shift"])
    tap_parts, costs, _ = lane_batch(lane_input, passes, config["step"], config["radius"], taps,
                                     second_output=config.get("second_output", True))

    results = [[[0] * 8 for _ in range(8)] for _ in range(HYPOTHESES)]
    for h in range(HYPOTHESES):
        for f in range(4):
            for t in range(taps):
                results[h][f][t] = tap_word(tap_parts[h, f, t])
        for p in range(passes):
            results[h][4][p] = int(costs[h, p])

    # ties go to the lower index
    final = [int(costs[h, -1]) for h in range(HYPOTHESES)]
    best = min(range(HYPOTHESES), key=lambda h: (final[h], h))

    handoff = [(0x80 | best, final[best])]
    for f in range(4):
        for t in range(taps):
            handoff.append((0x40 | (f << 4) | t, tap_word(tap_parts[best, f, t])))

    return dict(
        best=best,
        cost=final[best],
        handoff=handoff,
        results=results,
        costs=final,
        pass_costs=costs.tolist(),
        taps=tap_parts.tolist(),
        symbols=[pack_symbols(lane_input[h]) for h in range(HYPOTHESES)],
        lane_samples=lane_input,
        spectrum=spectrum)
