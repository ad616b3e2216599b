import numpy as np
import pytest

import cde_model as model


def clamp(value, bits):
    return max(-(1 << (bits - 1)), min((1 << (bits - 1)) - 1, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift if shift else value


def scalar_lane(samples, passes, step, radius, taps, second_output=True, delay=3):
    """Plain per-tap loop over the lane arithmetic, written apart from the model."""
    c = (taps - 1) // 2
    x = [complex(int(s[0]), int(s[1])) for s in samples]
    y = [complex(int(s[2]), int(s[3])) for s in samples]
    h = {f: [[0, 0] for _ in range(taps)] for f in range(4)}
    h[0][c] = [16384, 0]
    h[3][c] = [16384, 0]
    costs = []

    for p in range(passes):
        if p >= 1 and second_output:
            for t in range(taps):
                xx = h[0][taps - 1 - t]
                xy = h[1][taps - 1 - t]
                h[3][t] = [xx[0], clamp(-xx[1], 16)]
                h[2][t] = [clamp(-xy[0], 16), clamp(-clamp(-xy[1], 16), 16)]

        start = {f: [list(v) for v in h[f]] for f in range(4)}
        after = {}
        power = 0
        for n in range(256):
            used = after.get(n - delay, start)
            window = [2 * n + t - c for t in range(taps)]
            inputs = {0: x, 1: y, 2: x, 3: y}
            acc = [[0, 0], [0, 0]]
            for f in range(4):
                for t, i in enumerate(window):
                    if 0 <= i < 512:
                        g = inputs[f][i]
                        hr, hi = used[f][t]
                        acc[f // 2][0] += hr * int(g.real) - hi * int(g.imag)
                        acc[f // 2][1] += hr * int(g.imag) + hi * int(g.real)
            out = [[clamp(round_half_up(a, 14), 10) for a in pair] for pair in acc]
            d = [clamp(radius - (o[0] ** 2 + o[1] ** 2), 16) for o in out]
            e = [[clamp(round_half_up(o[k] * d[q], 10), 16) for k in range(2)] for q, o in enumerate(out)]

            valid = window[0] >= 0 and window[-1] <= 511
            if valid:
                for f in range(4):
                    er, ei = e[f // 2]
                    for t, i in enumerate(window):
                        g = inputs[f][i]
                        gr, gi = int(g.real), int(g.imag)
                        h[f][t][0] = clamp(h[f][t][0] + round_half_up(er * gr + ei * gi, 8 + step), 16)
                        h[f][t][1] = clamp(h[f][t][1] + round_half_up(ei * gr - er * gi, 8 + step), 16)
                power = min(power + ((d[0] ** 2 + d[1] ** 2) >> 4), (1 << 32) - 1)
            after[n] = {f: [list(v) for v in h[f]] for f in range(4)}
        costs.append(power)

    return [[tuple(v) for v in h[f]] for f in range(4)], costs


def random_symbols(seed, scale=60):
    rng = np.random.default_rng(seed)
    samples = np.clip(np.round(rng.normal(0, scale, size=(512, 4))), -128, 127).astype(np.int64)
    return samples, model.pack_symbols(samples)


@pytest.mark.parametrize("taps, passes, step, radius", [
    (5, 3, 0, 0x3000),
    (3, 2, 1, 0x1000),
    (7, 2, 0, 0x5000),
    (5, 1, 4, 0x0C00),
    (4, 2, 0, 0x3000),
    (6, 2, 2, 0x2000),
])
def test_lane_matches_scalar_loop(taps, passes, step, radius):
    samples, symbols = random_symbols(taps * 10 + passes)
    result = model.lane_hypothesis(symbols, passes, step, radius, taps)
    expected_taps, expected_costs = scalar_lane(samples, passes, step, radius, taps)
    assert result["pass_costs"] == expected_costs
    assert result["taps"] == expected_taps
    assert result["cost"] == expected_costs[-1]


def test_saturating_lane_matches_scalar_loop():
    samples, symbols = random_symbols(3, scale=200)
    result = model.lane_hypothesis(symbols, 2, 0, 0xFFFF, 5, trace=True)
    outputs = [part for record in result["trace"] for pair in record["y"] for part in pair]
    assert max(outputs) == 511 and min(outputs) == -512
    expected_taps, expected_costs = scalar_lane(samples, 2, 0, 0xFFFF, 5)
    assert result["pass_costs"] == expected_costs
    assert result["taps"] == expected_taps


@pytest.mark.parametrize("delay", [2, 4])
def test_other_tap_use_delays_differ(delay):
    samples, symbols = random_symbols(5)
    result = model.lane_hypothesis(symbols, 2, 0, 0x3000)
    _, costs = scalar_lane(samples, 2, 0, 0x3000, 5, delay=delay)
    assert result["pass_costs"] != costs


def test_edge_symbols_do_not_count():
    samples, symbols = random_symbols(6)
    trace = model.lane_hypothesis(symbols, 1, 0, 0x3000, trace=True)["trace"]
    assert not trace[0]["valid"] and not trace[255]["valid"]
    assert trace[0]["power"] == 0
    assert trace[255]["power"] == trace[254]["power"]


def test_one_pass_skips_second_output():
    samples, symbols = random_symbols(7)
    with_rule = model.lane_hypothesis(symbols, 1, 0, 0x3000)
    without = model.lane_hypothesis(symbols, 1, 0, 0x3000, second_output=False)
    assert with_rule == without


def test_second_output_rule_sets_y_taps():
    samples, _ = random_symbols(8)
    rule, _, _ = model.lane_batch(samples[None], 2, 0, 0x3000, 5)
    pass_zero, _, _ = model.lane_batch(samples[None], 1, 0, 0x3000, 5)
    _, costs, _ = model.lane_batch(samples[None], 2, 0, 0x3000, 5)
    expected_taps, expected_costs = scalar_lane(samples, 2, 0, 0x3000, 5)
    assert costs[0].tolist() == expected_costs
    assert pass_zero[0, 3, 0].tolist() != rule[0, 3, 0].tolist()


def test_second_output_rule_acts_before_every_later_pass():
    samples, _ = random_symbols(9)
    expected_taps, expected_costs = scalar_lane(samples, 3, 0, 0x3000, 5)
    taps, costs, _ = model.lane_batch(samples[None], 3, 0, 0x3000, 5)
    first_only, _, _ = model.lane_batch(samples[None], 3, 0, 0x3000, 5, second_output="first")
    assert costs[0].tolist() == expected_costs
    assert first_only[0].tolist() != taps[0].tolist()
