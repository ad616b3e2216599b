import math
from pathlib import Path

import numpy as np
import pytest

import cde_model as model
import check_algorithm
import synthetic

CASES = Path(__file__).resolve().parents[2] / "tests" / "cases"
PEAK_CASES = ["peak_reset", "peak_narrow", "peak_limit", "peak_extreme"]
BASE_CASES = ["workload", "maxdisp", "fullscale", "p1", "p3", "saturation"]


def plain_scaled(h, main, outer):
    out = []
    for k in range(model.TRIAL_BINS):
        cosine = math.floor(1024.0 * math.cos(2.0 * math.pi * k / 256.0) + 0.5)
        gain = 512 * main + outer * cosine
        out.append([min(max((int(part) * gain + 8192) >> 14, -32768), 32767) for part in h[k]])
    return np.array(out)


# GAIN

def test_cosine_table():
    gain = model.peaking_gain((0x00, 0x01))
    assert gain[0] == 1024 and gain[64] == 0 and gain[127] == -1024
    assert all(gain[128 - k] == -gain[k] for k in range(1, 65))
    assert list(gain) == [w[0] for w in model.twiddle_table()[:model.TRIAL_BINS]]


def test_gain_fits_19_bits():
    taps = np.arange(256)
    largest = max(int(np.abs(model.peaking_gain((main, outer))).max())
                  for main in taps for outer in (0x7F, 0x80))
    assert largest == 196608
    assert largest < 1 << 18


def test_reset_is_exact():
    rng = np.random.default_rng(11)
    h = rng.integers(-32768, 32768, size=(32, 128, 2))
    h[0, :4] = [[-32768, 32767], [32767, -32768], [0, -1], [-1, 1]]
    assert np.all(model.peaking_gain(model.PEAK_RESET) == 16384)
    assert np.array_equal(model.scaled_response(h, model.PEAK_RESET), h)


@pytest.mark.parametrize("taps", [(0x28, 0xFA), (0x21, 0xD9), (0x7F, 0x80), (0x80, 0x7F), (0xE0, 0x05)])
def test_scaled_response_against_loop(taps):
    rng = np.random.default_rng(taps[0] + 256 * taps[1])
    h = rng.integers(-32768, 32768, size=(128, 2))
    main, outer = (model.signed(tap, 8) for tap in taps)
    assert np.array_equal(model.scaled_response(h, taps)[0], plain_scaled(h, main, outer))


def test_largest_gain_is_carried():
    # unit-modulus responses against bins at the forward bound in every phase
    phase = np.linspace(0.0, 2.0 * math.pi, 721)
    h = np.stack([np.floor(16384.0 * np.cos(phase) + 0.5), np.floor(16384.0 * np.sin(phase) + 0.5)], axis=1)
    h = h.astype(np.int64)
    s = np.stack([np.floor(23170.0 * np.cos(phase) + 0.5), np.floor(23170.0 * np.sin(phase) + 0.5)], axis=1)
    s = s.astype(np.int64)
    for gain in (23040, -23040):
        scaled = model.rnd(h * gain, 14)
        assert np.abs(scaled).max() < 32767
        re = s[:, None, 0] * scaled[None, :, 0] - s[:, None, 1] * scaled[None, :, 1]
        im = s[:, None, 0] * scaled[None, :, 1] + s[:, None, 1] * scaled[None, :, 0]
        assert max(np.abs(model.rnd(re, 14)).max(), np.abs(model.rnd(im, 14)).max()) < 32767
    assert np.abs(model.rnd(h * 32768, 14)).max() > 32767


def test_band_limited_rule_bounds_the_gain():
    # bins 0 to 70 carry the signal, and their extremes lie at 0 and 70
    for main in range(-128, 128):
        for outer in range(-128, 128):
            ends = max(abs(512 * main + 1024 * outer), abs(512 * main - 150 * outer))
            gain = model.peaking_gain((main, outer))[:synthetic.BAND_EDGE]
            assert int(np.abs(gain).max()) == ends


# CASES

def case_lines(name, file):
    return (CASES / name / file).read_text().split()


def test_reset_case_is_the_base_case():
    for made in sorted((CASES / "workload").glob("*.hex")):
        assert (CASES / "peak_reset" / made.name).read_text() == made.read_text(), made.name


@pytest.mark.parametrize("name", PEAK_CASES)
def test_peak_file(name):
    lines = case_lines(name, "peak.hex")
    assert len(lines) == 2 and all(len(value) == 8 and int(value, 16) < 256 for value in lines)
    assert "final revision" in (CASES / name / "README.txt").read_text()


@pytest.mark.parametrize("name", BASE_CASES)
def test_base_cases_have_no_peak_file(name):
    assert not (CASES / name / "peak.hex").exists()


def test_limit_case_does_not_clamp():
    main, outer = (model.signed(int(value, 16), 8) for value in case_lines("peak_limit", "peak.hex"))
    assert max(abs(512 * main + 1024 * outer), abs(512 * main - 150 * outer)) == 23040
    trial = np.array([[model.signed(int(word, 16) >> 16, 16), model.signed(int(word, 16), 16)]
                      for word in case_lines("peak_limit", "trial.hex")]).reshape(32, 128, 2)
    beats = [int(value, 16) for value in case_lines("peak_limit", "capture.hex")]
    spectrum = model.forward_array(model.samples_from_beats(beats), 0)
    gain = model.peaking_gain((main, outer))
    scaled = model.rnd(trial * gain[:, None], 14)
    assert np.array_equal(scaled, model.scaled_response(trial, (main, outer)))
    full = model.trial_bins(scaled)
    re = spectrum[None, ..., 0::2] * full[:, None, :, None, 0] - spectrum[None, ..., 1::2] * full[:, None, :, None, 1]
    im = spectrum[None, ..., 0::2] * full[:, None, :, None, 1] + spectrum[None, ..., 1::2] * full[:, None, :, None, 0]
    assert max(np.abs(model.rnd(re, 14)).max(), np.abs(model.rnd(im, 14)).max()) <= 32767


def test_extreme_case_clamps():
    main, outer = (int(value, 16) for value in case_lines("peak_extreme", "peak.hex"))
    assert (main, outer) == (0x7F, 0x80)
    trial = np.array([[model.signed(int(word, 16) >> 16, 16), model.signed(int(word, 16), 16)]
                      for word in case_lines("peak_extreme", "trial.hex")]).reshape(32, 128, 2)
    raw = model.rnd(trial * model.peaking_gain((main, outer))[:, None], 14)
    assert np.count_nonzero(raw != model.scaled_response(trial, (main, outer))) > 1000


# NARROWED CHANNEL

def test_batched_scans_match_the_scan():
    snapshot = [(60.0, 2)]
    narrow = check_algorithm.scaled(check_algorithm.REFERENCE_NARROWING)
    taps = check_algorithm.peaking_settings()["strong"]
    costs, _ = check_algorithm.peaking_scans(snapshot, narrow, [taps])
    beats = model.beats_from_samples(synthetic.snapshot(60.0, 2, narrow=narrow))
    result = model.scan(beats, dict(offset=0, passes=7, shift=7, step=0, radius=0x3000,
                                    trial=synthetic.trial_set(), peaking=taps))
    assert list(costs[0, 0]) == result["costs"]


def test_peaking_keeps_margin_on_a_narrowed_channel():
    settings = check_algorithm.peaking_settings()
    assert settings["strong"] == (0x28, 0xFA) and settings["mild"] == (0x28, 0xFB)
    narrow = check_algorithm.scaled(check_algorithm.REFERENCE_NARROWING)
    snapshots = check_algorithm.PEAKING_LENGTHS
    costs, _ = check_algorithm.peaking_scans(snapshots, narrow, [settings["base"], settings["strong"]])
    base = check_algorithm.pick_margins(costs[:, 0], snapshots)
    strong = check_algorithm.pick_margins(costs[:, 1], snapshots)
    assert all(label != "WRONG" for _, label, _ in strong)
    assert min(m for _, _, m in strong) > min(m for _, _, m in base)
    assert np.median([m for _, _, m in strong]) > np.median([m for _, _, m in base])
