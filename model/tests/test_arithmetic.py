import numpy as np
import pytest

import cde_model as model


def complex_x(array):
    return array[..., 0] + 1j * array[..., 1]


def complex_y(array):
    return array[..., 2] + 1j * array[..., 3]


def without_bin_128(samples, offset):
    """Float overlap-save of the window with a unit response, bin 128 dropped."""
    kept = []
    for b in range(4):
        start = 128 * (offset + b)
        block = samples[start:start + 256].astype(float)
        spectrum = np.fft.fft(block[:, 0::2] + 1j * block[:, 1::2], axis=0)
        spectrum[128] = 0
        out = np.fft.ifft(spectrum, axis=0)[64:192]
        kept.append(np.stack([out[:, 0].real, out[:, 0].imag, out[:, 1].real, out[:, 1].imag], axis=1))
    return np.concatenate(kept)


def forward_error(samples, table=None):
    """Largest distance in LSB between the engine's forward pass and numpy's FFT / 2."""
    out = model.engine_array(samples[model.BITREV], inverse=False, table=table)
    error_x = np.abs(complex_x(out) - np.fft.fft(complex_x(samples)) / 2)
    error_y = np.abs(complex_y(out) - np.fft.fft(complex_y(samples)) / 2)
    return max(error_x.max(), error_y.max())


@pytest.fixture
def rng():
    return np.random.default_rng(11)


# NOTATION

def test_rounding_is_half_up():
    assert [model.rnd(v, 1) for v in (-3, -2, -1, 0, 1, 2, 3)] == [-1, -1, 0, 0, 1, 1, 2]
    assert model.rnd(5, 0) == 5
    assert model.rnd(np.array([-8193]), 14)[0] == -1
    assert model.rnd(np.array([-8192]), 14)[0] == 0


def test_saturation_limits():
    assert model.sat(40000, 16) == 32767
    assert model.sat(-40000, 16) == -32768
    assert model.sat(-128, 8) == -128
    assert model.usat(-1, 32) == 0
    assert model.usat(1 << 33, 32) == (1 << 32) - 1


def test_bit_reversal():
    assert model.bitrev8(1) == 128
    assert model.bitrev8(0x0F) == 0xF0
    assert sorted(model.BITREV) == list(range(256))


def test_twiddle_table():
    table = model.twiddle_table()
    assert len(table) == 256
    assert table[0] == (1024, 0)
    assert table[64] == (0, -1024)
    assert table[32] == (724, -724)
    assert all(-2048 <= re < 2048 and -2048 <= im < 2048 for re, im in table)


def test_sample_packing_round_trip(rng):
    samples = rng.integers(-128, 128, size=(1024, 4))
    beats = model.beats_from_samples(samples)
    assert model.samples_from_beats(beats).tolist() == samples.tolist()
    assert model.pack_sample((-1, 2, -128, 127)) == 0xFF02807F


# FFT ENGINE

def test_forward_matches_numpy(rng):
    samples = rng.integers(-128, 128, size=(256, 4))
    assert forward_error(samples) < 6.0


def test_forward_of_full_scale_tone_is_bounded():
    n = np.arange(256)
    tone = np.round(127 * np.exp(2j * np.pi * n / 256))
    samples = np.stack([tone.real, tone.imag, tone.real, tone.imag], axis=1).astype(np.int64)
    out = model.engine_array(samples[model.BITREV], inverse=False)
    assert np.abs(out).max() <= 23170
    assert abs(complex_x(out)[1] - 128 * 127) < 8


def test_inverse_matches_numpy(rng):
    spectrum = rng.integers(-100, 100, size=(256, 4))
    out = model.engine_array(spectrum[model.BITREV], inverse=True)
    expected = np.fft.ifft(complex_x(spectrum)) * 256
    assert np.abs(complex_x(out) - expected).max() < 12.0


def test_word_interface_matches_array(rng):
    samples = rng.integers(-128, 128, size=(256, 4))
    frames = samples[model.BITREV]
    words = [((int(w[0]), int(w[1])), (int(w[2]), int(w[3]))) for w in frames]
    out = model.fft_engine(words, False)
    assert out[5] == tuple(map(tuple, model.engine_array(frames, False)[5].reshape(2, 2).tolist()))


def test_wrong_twiddle_is_caught(rng):
    samples = rng.integers(-128, 128, size=(256, 4))
    table = np.array(model.twiddle_table())
    table[17] = (table[17][0], table[17][1] + 40)
    assert forward_error(samples, table) > 6.0


# PASSES

def test_forward_pass_blocks_overlap(rng):
    samples = rng.integers(-128, 128, size=(1024, 4))
    spectrum = model.forward_array(samples, 1)
    block = samples[128 + 256:128 + 512]
    expected = np.fft.fft(complex_x(block)) / 2
    assert np.abs(complex_x(spectrum[2]) - expected).max() < 6.0


def test_trial_product_is_even_and_drops_bin_128(rng):
    spectrum = rng.integers(-20000, 20000, size=(256, 4))
    trial = rng.integers(-16384, 16384, size=(128, 2))
    words = [((int(w[0]), int(w[1])), (int(w[2]), int(w[3]))) for w in spectrum]
    product = model.trial_product(words, trial)
    assert product[128] == ((0, 0), (0, 0))
    for k in (3, 200, 255):
        mirror = k if k < 128 else 256 - k
        h = complex(*trial[mirror])
        exact = complex(*spectrum[k][:2]) * h / 16384
        assert abs(complex(*product[k][0]) - exact) <= 1.0


def test_unit_response_returns_the_window(rng):
    samples = rng.integers(-100, 100, size=(1024, 4))
    trial = np.zeros((128, 2), dtype=np.int64)
    trial[:, 0] = 16384
    spectrum = model.forward_array(samples, 2)
    lane = model.lane_samples_array(model.inverse_array(spectrum, trial)[0], 7)
    assert np.abs(lane - without_bin_128(samples, 2)).max() <= 1.5


def test_fill_symbols_order(rng):
    samples = rng.integers(-100, 100, size=(1024, 4))
    trial = np.zeros((128, 2), dtype=np.int64)
    trial[:, 0] = 16384
    spectrum = [model._to_words(block) for block in model.forward_array(samples, 0)]
    symbols = model.fill_symbols(spectrum, trial, 7)
    first = model.unpack_sample(symbols[10] & 0xFFFFFFFF)
    second = model.unpack_sample(symbols[10] >> 32)
    expected = without_bin_128(samples, 0)
    assert np.abs(np.array(first) - expected[20]).max() <= 1.5
    assert np.abs(np.array(second) - expected[21]).max() <= 1.5
