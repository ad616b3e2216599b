import argparse
import math
import sys
import time

import numpy as np

import cde_model as model
import synthetic

LENGTHS = [0.0, 10.0, 30.0, 60.0, 90.0, 110.0, 128.0, 130.2]
SEEDS = [1, 2, 3]
SETTINGS = {
    "proposed": dict(step=0, radius=0x3000),
    "interface": dict(step=4, radius=0x0C00),
}


def separation_db(taps, jones):
    """Power on the matched polarization paths over the crossed ones, in dB."""
    h = np.asarray(taps)[..., 0] + 1j * np.asarray(taps)[..., 1]
    gains = np.array([[h[0].sum(), h[1].sum()], [h[2].sum(), h[3].sum()]]) / 16384.0
    power = np.abs(gains @ jones) ** 2
    straight = power[0, 0] + power[1, 1]
    crossed = power[0, 1] + power[1, 0]
    return 10.0 * np.log10(max(straight, crossed) / min(straight, crossed))


def output_errors(taps, samples, radius):
    """CMA error power of the X and Y outputs over a block, with fixed taps."""
    h = np.asarray(taps)[..., 0] + 1j * np.asarray(taps)[..., 1]
    count = h.shape[1]
    centre = (count - 1) // 2
    padded = np.zeros((len(samples) + count - 1, 2), dtype=complex)
    padded[centre:centre + len(samples), 0] = samples[:, 0] + 1j * samples[:, 1]
    padded[centre:centre + len(samples), 1] = samples[:, 2] + 1j * samples[:, 3]
    windows = np.stack([padded[2 * n:2 * n + count] for n in range(1, 255)])
    errors = []
    for output in range(2):
        y = ((windows[:, :, 0] @ h[2 * output]) + (windows[:, :, 1] @ h[2 * output + 1])) / 16384.0
        errors.append(float(np.mean((radius - np.abs(y) ** 2) ** 2)))
    return errors


def run_scan(samples, passes, step, radius, offset=0, shift=7, rule=True):
    config = dict(offset=offset, passes=passes, shift=shift, step=step, radius=radius,
                  trial=synthetic.trial_set(), second_output=rule)
    return model.scan(model.beats_from_samples(samples), config)


# HYPOTHESIS PICKS

def check_picks(passes, rule):
    print(f"Hypothesis picks at PASSES = {passes}, grid {synthetic.KM_STEP:g} km, "
          f"second-output rule {rule}")
    print(f"{'setting':10} {'km':>6} {'seed':>4} {'true':>6} {'pick':>4} {'next':>4} "
          f"{'margin':>7} {'spread':>7} {'conv':>6} {'sep dB':>6}")
    failures = 0
    summary = {}
    for name, setting in SETTINGS.items():
        for km in LENGTHS:
            for seed in SEEDS:
                samples, jones = synthetic.snapshot(km, seed, details=True)
                result = run_scan(samples, passes, rule=rule, **setting)
                costs = np.array(result["costs"], dtype=float)
                order = np.argsort(costs, kind="stable")
                truth = km / synthetic.KM_STEP
                pick = result["best"]
                nearest = int(np.floor(truth + 0.5))
                margin = costs[order[1]] / costs[order[0]]
                spread = np.median(costs) / costs[order[0]]
                pass_costs = result["pass_costs"][nearest]
                converge = pass_costs[0] / pass_costs[-1]
                separation = separation_db(result["taps"][nearest], jones)
                x_error, y_error = output_errors(result["taps"][nearest],
                                                 result["lane_samples"][nearest], setting["radius"])
                label = "true" if pick == nearest else ("neighbour" if abs(pick - truth) < 1.0 else "WRONG")
                failures += label == "WRONG"
                summary.setdefault(name, []).append((pick == nearest, margin, converge, separation,
                                                     10.0 * np.log10(y_error / x_error)))
                print(f"{name:10} {km:6.1f} {seed:4d} {truth:6.2f} {pick:4d} {order[1]:4d} "
                      f"{margin:7.3f} {spread:7.2f} {converge:6.2f} {separation:6.1f}  {label}")
    print()
    for name, rows in summary.items():
        rows = np.array(rows)
        print(f"{name}: nearest hypothesis picked in {int(rows[:, 0].sum())} of {len(rows)} scans, "
              f"least margin {rows[:, 1].min():.3f}, median first-to-last pass cost "
              f"{np.median(rows[:, 2]):.2f}, polarization separation median "
              f"{np.median(rows[:, 3]):.1f} dB, least {rows[:, 3].min():.1f} dB, "
              f"Y over X output error median {np.median(rows[:, 4]):.2f} dB, "
              f"worst {rows[:, 4].max():.2f} dB")
    print()
    return failures


# OVERLAP-SAVE AGAINST LINEAR CONVOLUTION

def overlap_errors(km, seed, edge, offset=1):
    """RMS errors of lane samples against a linear convolution of the snapshot
    with the trial response, in LSB of a complex sample."""
    h = round(km / synthetic.KM_STEP)
    samples = synthetic.snapshot(km, seed)
    trial = synthetic.trial_set(edge=edge)[h]
    spectrum = model.forward_array(samples, offset)
    lane = model.lane_samples_array(model.inverse_array(spectrum, trial)[0], 7)
    lane_x = lane[:, 0] + 1j * lane[:, 1]

    full = model.trial_bins(trial)[0]
    response = (full[:, 0] + 1j * full[:, 1]) / 16384.0
    impulse = np.fft.ifft(response)
    lags = np.concatenate([impulse[128:], impulse[:128]])
    x = samples[:, 0] + 1j * samples[:, 1]
    first = 128 * offset + 64
    linear = np.convolve(x, lags)[first + 128:first + 128 + 512]

    def float_overlap(kept_first):
        kept = []
        for b in range(4):
            start = first + 128 * b - kept_first
            block = np.fft.ifft(np.fft.fft(x[start:start + 256]) * response)
            kept.append(block[kept_first:kept_first + 128])
        return np.concatenate(kept)

    exact = float_overlap(64)
    wrong = float_overlap(128)

    def rms(values, reference):
        return float(np.sqrt(np.mean(np.abs(values - reference) ** 2)))

    return dict(signal=float(np.sqrt(np.mean(np.abs(linear) ** 2))),
                model=rms(lane_x, linear), exact=rms(exact, linear),
                wrong=rms(wrong, linear), arithmetic=rms(lane_x, exact))


def check_overlap(seed=2):
    print("Overlap-save against linear convolution, X samples, OFFSET 1, "
          f"seed {seed}, RMS error in LSB")
    print(f"{'km':>6} {'spread':>6} {'trial bins':>10} {'signal':>6} {'model':>6} "
          f"{'64-191':>6} {'128-255':>7} {'model-float':>11}")
    failures = 0
    for km in (30.0, 60.0, 90.0, 130.2):
        for edge in (model.TRIAL_BINS, synthetic.BAND_EDGE):
            label = f"0-{edge - 1}"
            e = overlap_errors(km, seed, edge)
            print(f"{km:6.1f} {synthetic.spread_samples(km):6.1f} {label:>10} {e['signal']:6.1f} "
                  f"{e['model']:6.2f} {e['exact']:6.2f} {e['wrong']:7.2f} {e['arithmetic']:11.2f}")
            if e["arithmetic"] > 0.6:
                failures += 1
                print("FAIL: the model departs from float overlap-save by more than 0.6 LSB RMS")
            if km <= 60.0 and e["model"] > 1.0:
                failures += 1
                print("FAIL: lane samples depart from linear convolution by more than 1 LSB RMS")
            if edge == synthetic.BAND_EDGE and e["model"] > 3.0:
                failures += 1
                print("FAIL: band-limited lane samples depart from linear convolution by more than 3 LSB RMS")
            if e["wrong"] < 3.0 * e["model"] and km > 30.0:
                failures += 1
                print("FAIL: keeping outputs 64 to 191 is not clearly better than 128 to 255")
    print()
    return failures


# SATURATION IN THE FULL-SCALE CASE

def check_saturation(km=60.0, seed=3, shift=8, radius=0x1000):
    """Count the values that each stage clamps, for the fullscale case's settings."""
    clamped = {}
    plain = model.sat

    def counting(value, bits):
        out = plain(value, bits)
        if isinstance(value, np.ndarray):
            clamped[bits] = clamped.get(bits, 0) + int(np.count_nonzero(out != value))
        return out

    samples = synthetic.snapshot(km, seed, gain=synthetic.FULL_SCALE_GAIN, tone=synthetic.FULL_SCALE_TONE)
    trial = synthetic.trial_set(magnitude=32767)
    rows = []
    model.sat = counting
    try:
        spectrum = model.forward_array(samples, 0)
        rows.append(("forward pass", clamped.pop(16, 0)))
        products = model.trial_array(spectrum, trial)
        rows.append(("trial product", clamped.pop(16, 0)))
        outputs = model.engine_array(products[..., model.BITREV, :], inverse=True)
        rows.append(("inverse pass", clamped.pop(16, 0)))
        lane = model.lane_samples_array(outputs, shift)
        rows.append(("requantizer", clamped.pop(8, 0)))
        _, costs, _ = model.lane_batch(lane, 7, 0, radius, 5)
        rows.append(("lane output y", clamped.pop(10, 0)))
        rows.append(("lane d, e and taps", clamped.pop(16, 0)))
    finally:
        model.sat = plain
    rows.append(("pass costs at 2^32 - 1", int(np.count_nonzero(costs == model.UINT32_MAX))))

    clipped = int(np.count_nonzero((samples == 127) | (samples == -128)))
    print(f"Clamped values with the fullscale case's settings ({clipped} of {samples.size} "
          f"ADC parts clipped)")
    for name, count in rows:
        print(f"{name:24} {count:8d}")
    print()


# SECOND OUTPUT

def check_second_output(passes=7, radius=0x3000):
    print(f"Both outputs on one tributary at 45 degrees, PASSES {passes}, STEP 0, RADIUS {radius:#06x}")
    print(f"{'rule':8} {'60 blocks':>10} {'200 blocks':>11}")
    counts = {}
    for blocks, seed in ((60, 7), (200, 8)):
        samples, symbols = synthetic.mixed_blocks(blocks, seed=seed)
        for rule in [None] + list(model.SECOND_OUTPUT_RULES):
            taps, _, _ = model.lane_batch(samples, passes, 0, radius, 5, second_output=rule)
            same = 0
            for k in range(blocks):
                carried = synthetic.carried_tributary(taps[k], samples[k], symbols[k])
                same += carried[0][0] == carried[1][0]
            counts.setdefault(rule or "skipped", []).append(same)
    for rule, same in counts.items():
        print(f"{rule:8} {same[0]:10d} {same[1]:11d}")
    print()
    return counts


# PEAKING ON A NARROWED CHANNEL

# Figures from "Adaptive Compensation of Bandwidth Narrowing Effect for Coherent
# In-Phase Quadrature Transponder through Finite Impulse Response Filter",
# Section 3 and Table 2, for a 30.1 GBd signal. The mild setting peaks by 2 dB
# at 13 GHz and the strong one by 4 dB at 19 GHz, each with a main tap of one,
# and at a signal bandwidth of 20 GHz only the strong one recovers the signal.
# We scale every frequency by 60 / 30.1 and read a peaking as the gain at that
# frequency over the gain at DC.
REFERENCE_RATE = 30.1e9
REFERENCE_NARROWING = 20e9
REFERENCE_FILTERS = {"mild": (2.0, 13e9), "strong": (4.0, 19e9)}

# The taps are raised by 1.25, so that the lane's converged taps stay near the
# base's and clear of their 2.0 rail.
PEAKING_DC_GAIN = 1.25
PEAKING_LENGTHS = [(20.0, 1), (20.0, 2), (20.0, 3), (60.0, 1), (60.0, 2), (60.0, 3),
                   (100.0, 1), (100.0, 2), (100.0, 3)]


def scaled(frequency):
    return frequency * synthetic.SYMBOL_RATE / REFERENCE_RATE


def peaking_taps(peak_db, peak_frequency, dc_gain=PEAKING_DC_GAIN):
    """PEAK_MAIN and PEAK_OUTER of a filter with main tap one, whose gain at the
    scaled peak frequency is peak_db over its gain at DC, times dc_gain."""
    cosine = math.cos(2.0 * math.pi * scaled(peak_frequency) / synthetic.SAMPLE_RATE)
    ratio = 10.0 ** (peak_db / 20.0)
    outer = -(ratio - 1.0) / (2.0 * (ratio - cosine))
    return (math.floor(32.0 * dc_gain + 0.5) & 0xFF,
            math.floor(32.0 * dc_gain * outer + 0.5) & 0xFF)


def peaking_settings():
    settings = {"base": model.PEAK_RESET}
    for name, (peak_db, frequency) in REFERENCE_FILTERS.items():
        settings[name] = peaking_taps(peak_db, frequency)
    settings["strong x1"] = peaking_taps(*REFERENCE_FILTERS["strong"], dc_gain=1.0)
    return settings


def peaking_scans(snapshots, narrow, settings, passes=7, step=0, radius=0x3000):
    """Final pass costs (snapshot, setting, hypothesis) and the largest tap part
    of each scan, with every scan's lane run side by side."""
    trial = synthetic.trial_set()
    lanes = []
    for km, seed in snapshots:
        spectrum = model.forward_array(synthetic.snapshot(km, seed, narrow=narrow), 0)
        for peaking in settings:
            lanes.append(model.lane_samples_array(model.inverse_array(spectrum, trial, peaking), 7))
    taps, costs, _ = model.lane_batch(np.concatenate(lanes), passes, step, radius)
    shape = (len(snapshots), len(settings), model.HYPOTHESES)
    largest = np.abs(taps).reshape(shape + (-1,)).max(axis=-1)
    return costs[:, -1].reshape(shape), largest


def pick_margins(costs, snapshots):
    """Pick, label and second-best over best cost of each scan."""
    rows = []
    for index, (km, _) in enumerate(snapshots):
        order = np.argsort(costs[index], kind="stable")
        truth = km / synthetic.KM_STEP
        nearest = int(np.floor(truth + 0.5))
        pick = int(order[0])
        label = "true" if pick == nearest else ("neighbour" if abs(pick - truth) < 1.0 else "WRONG")
        rows.append((pick, label, float(costs[index, order[1]] / costs[index, order[0]])))
    return rows


def check_peaking():
    settings = peaking_settings()
    names = list(settings)
    bandwidths = [None, scaled(25e9), scaled(REFERENCE_NARROWING), 35e9]
    print("Peaking on a narrowed channel, PASSES 7, STEP 0, RADIUS 0x3000, taps (main, outer): "
          + ", ".join(f"{name} ({main:#04x}, {outer:#04x})" for name, (main, outer) in settings.items()))
    print(f"{'bandwidth':>9} {'setting':10} {'true':>4} {'neigh':>5} {'wrong':>5} "
          f"{'least':>6} {'median':>6} {'largest tap':>11}")
    failures = 0
    for narrow in bandwidths:
        chosen = names[:1] if narrow is None else names
        costs, largest = peaking_scans(PEAKING_LENGTHS, narrow, [settings[n] for n in chosen])
        summary = {}
        for column, name in enumerate(chosen):
            rows = pick_margins(costs[:, column], PEAKING_LENGTHS)
            labels = [label for _, label, _ in rows]
            margins = [margin for _, _, margin in rows]
            summary[name] = (labels.count("WRONG"), min(margins), float(np.median(margins)))
            width = "none" if narrow is None else f"{narrow / 1e9:.1f} GHz"
            print(f"{width:>9} {name:10} {labels.count('true'):4d} {labels.count('neighbour'):5d} "
                  f"{labels.count('WRONG'):5d} {min(margins):6.3f} {np.median(margins):6.3f} "
                  f"{int(largest[:, column].max()):11d}")
        if narrow == scaled(REFERENCE_NARROWING):
            wrong, least, median = summary["strong"]
            if wrong or least <= summary["base"][1] or median <= summary["base"][2]:
                failures += 1
                print("FAIL: the strong setting picks a wrong hypothesis or does not raise the least and median margins")
    print()
    return failures


def main(argv=None):
    parser = argparse.ArgumentParser(description="Check the scan algorithm on synthetic snapshots.")
    parser.add_argument("--passes", type=int, default=7)
    parser.add_argument("--rule", choices=list(model.SECOND_OUTPUT_RULES),
                        default=model.SECOND_OUTPUT_DEFAULT)
    parser.add_argument("--peaking", action="store_true",
                        help="run only the peaking check of the final revision")
    args = parser.parse_args(argv)

    if args.peaking:
        started = time.perf_counter()
        failures = check_peaking()
        print(f"Peaking check: {time.perf_counter() - started:.1f} s")
        print(f"FAIL: {failures} checks" if failures else "PASS")
        return 1 if failures else 0

    samples = synthetic.snapshot(60.0, 1)
    started = time.perf_counter()
    run_scan(samples, args.passes, 0, 0x3000)
    print(f"Full scan of 32 hypotheses at PASSES = {args.passes}: "
          f"{time.perf_counter() - started:.2f} s\n")

    failures = check_picks(args.passes, args.rule)
    failures += check_overlap()
    check_saturation()
    counts = check_second_output(args.passes)
    if args.passes == 7 and any(counts[args.rule]):
        failures += 1
        print(f"FAIL: rule {args.rule} lets both outputs reach one tributary at 45 degrees")
    check_second_output(args.passes, radius=0x0C00)

    if failures:
        print(f"FAIL: {failures} checks")
        return 1
    print("PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
