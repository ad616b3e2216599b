import math

import numpy as np

SYMBOL_RATE = 60e9
SAMPLE_RATE = 120e9
WAVELENGTH = 1550e-9
DISPERSION = 17e-6
LIGHT = 299792458.0
ROLLOFF = 0.1
KM_STEP = 4.2
SNAPSHOT = 1024
ADC_GAIN = 40.0
FULL_SCALE_GAIN = 60.0
FULL_SCALE_TONE = 160.0
TONE_BIN = 3

# The signal with its roll-off ends at 30 GHz x 1.1 = 33 GHz, which is bin 70.4
# at 120 / 256 GHz a bin, so trial bins from 71 up are zero.
BAND_EDGE = 71

# group-velocity dispersion in s^2/m
BETA2 = -DISPERSION * WAVELENGTH ** 2 / (2.0 * math.pi * LIGHT)


def spread_samples(km):
    """Delay spread across the 60 GHz symbol bandwidth, in T/2 samples."""
    return abs(BETA2) * km * 1e3 * 2.0 * math.pi * SYMBOL_RATE * SAMPLE_RATE


def hypothesis_km(h):
    return KM_STEP * h


def dispersion_phase(freq, km):
    return 2.0 * math.pi ** 2 * abs(BETA2) * km * 1e3 * freq ** 2


def qam16(rng, count):
    levels = np.array([-3.0, -1.0, 1.0, 3.0])
    return levels[rng.integers(0, 4, count)] + 1j * levels[rng.integers(0, 4, count)]


def root_raised_cosine(freq):
    f = np.abs(freq) / SYMBOL_RATE
    low = 0.5 * (1.0 - ROLLOFF)
    high = 0.5 * (1.0 + ROLLOFF)
    response = np.zeros_like(f)
    response[f <= low] = 1.0
    edge = (f > low) & (f < high)
    response[edge] = np.cos(0.5 * math.pi * (f[edge] - low) / ROLLOFF)
    return response


def jones_matrix(rng):
    theta = rng.uniform(0.0, math.pi)
    phi = rng.uniform(0.0, 2.0 * math.pi, 2)
    return np.array([[math.cos(theta) * np.exp(1j * phi[0]), -math.sin(theta) * np.exp(-1j * phi[1])],
                     [math.sin(theta) * np.exp(1j * phi[1]), math.cos(theta) * np.exp(-1j * phi[0])]])


def quantize(signal, gain, tone=0.0):
    """Scale to gain LSB RMS per quadrature, add a tone, round and clip to 8 bits."""
    scale = gain / np.sqrt(np.mean(np.abs(signal) ** 2) / 2.0)
    signal = signal * scale + tone * np.exp(2j * math.pi * TONE_BIN * np.arange(signal.shape[1]) / 256.0)
    parts = [signal[0].real, signal[0].imag, signal[1].real, signal[1].imag]
    return np.clip(np.round(np.stack(parts, axis=1)), -128, 127).astype(np.int64)


def transmit(rng, symbols_count):
    """Root-raised-cosine shaped dual-polarization 16QAM at two samples per
    symbol, with its symbols and the frequency of each FFT bin."""
    tributaries = np.stack([qam16(rng, symbols_count), qam16(rng, symbols_count)])
    upsampled = np.zeros((2, 2 * symbols_count), dtype=complex)
    upsampled[:, 0::2] = tributaries
    freq = np.fft.fftfreq(2 * symbols_count, 1.0 / SAMPLE_RATE)
    shaped = np.fft.ifft(np.fft.fft(upsampled, axis=1) * root_raised_cosine(freq), axis=1)
    return shaped, tributaries, freq


def receive(signal, freq):
    """Front-end filter matched to the transmit shaping."""
    return np.fft.ifft(np.fft.fft(signal, axis=1) * root_raised_cosine(freq), axis=1)


def narrowing(freq, bandwidth, order=2):
    """Super-Gaussian amplitude response of a ROADM cascade, 3 dB down at
    bandwidth / 2. A cascade of such filters keeps the shape with a smaller
    bandwidth."""
    return np.exp(-0.5 * math.log(2.0) * np.abs(2.0 * freq / bandwidth) ** (2 * order))


def snapshot(km, seed, snr_db=20.0, gain=ADC_GAIN, tone=0.0, details=False, narrow=None):
    """1,024 captured samples (xi, xq, yi, yq) after km of fibre, narrowed to
    narrow Hz of bandwidth when it is given."""
    rng = np.random.default_rng(seed)
    symbols_count = 4096
    shaped, tributaries, freq = transmit(rng, symbols_count)
    jones = jones_matrix(rng)
    rotated = jones @ shaped
    fibre = np.exp(-1j * dispersion_phase(freq, km))
    received = np.fft.ifft(np.fft.fft(rotated, axis=1) * fibre, axis=1)
    power = np.mean(np.abs(received) ** 2)
    noise = rng.normal(size=received.shape) + 1j * rng.normal(size=received.shape)
    noisy = received + noise * math.sqrt(power / 2.0 * 10.0 ** (-snr_db / 10.0))

    # The optical noise passes the narrowing filter, which stands last in the
    # line ahead of the receiver.
    if narrow is not None:
        noisy = np.fft.ifft(np.fft.fft(noisy, axis=1) * narrowing(freq, narrow), axis=1)
    received = receive(noisy, freq)

    # circular dispersion wraps at the ends, so capture from the middle
    start = symbols_count - SNAPSHOT // 2
    samples = quantize(received[:, start:start + SNAPSHOT], gain, tone)
    if details:
        return samples, jones
    return samples


def trial_response(km, magnitude=16384):
    """128 stored bins (re, im) of the compensating response, 14 fraction bits."""
    freq = np.arange(128) * SAMPLE_RATE / 256.0
    phase = dispersion_phase(freq, km)
    re = np.clip(np.floor(magnitude * np.cos(phase) + 0.5), -32768, 32767)
    im = np.clip(np.floor(magnitude * np.sin(phase) + 0.5), -32768, 32767)
    return np.stack([re, im], axis=1).astype(np.int64)


def trial_set(magnitude=16384, edge=BAND_EDGE):
    """Trial responses of the 32 hypotheses, with bins from edge up set to zero."""
    trial = np.stack([trial_response(hypothesis_km(h), magnitude) for h in range(32)])
    trial[:, edge:] = 0
    return trial


def mixed_blocks(count, seed, gain=ADC_GAIN):
    """Lane blocks of a fibre that mixes the tributaries at 45 degrees.

    Returns samples (count, 512, 4) with X = (a + b) / sqrt2, Y = (a - b) / sqrt2,
    and the symbols (count, 2, 256) of a and b, symbol j at sample 2j.
    """
    rng = np.random.default_rng(seed)
    samples = []
    symbols = []
    for _ in range(count):
        shaped, tributaries, freq = transmit(rng, 1024)
        mixed = receive(np.stack([shaped[0] + shaped[1], shaped[0] - shaped[1]]) / math.sqrt(2.0), freq)
        samples.append(quantize(mixed[:, 512:1024], gain))
        symbols.append(tributaries[:, 256:512])
    return np.array(samples), np.array(symbols)


def carried_tributary(taps, samples, symbols):
    """For each output, the tributary it carries (0 for a, 1 for b) and the
    ratio of its correlation with that tributary to the other."""
    h = np.asarray(taps)[..., 0] + 1j * np.asarray(taps)[..., 1]
    count = h.shape[1]
    centre = (count - 1) // 2
    padded = np.zeros((len(samples) + count - 1, 2), dtype=complex)
    padded[centre:centre + len(samples), 0] = samples[:, 0] + 1j * samples[:, 1]
    padded[centre:centre + len(samples), 1] = samples[:, 2] + 1j * samples[:, 3]
    windows = np.stack([padded[2 * n:2 * n + count] for n in range(1, 255)])
    carried = []
    for output in range(2):
        y = (windows[:, :, 0] @ h[2 * output]) + (windows[:, :, 1] @ h[2 * output + 1])
        match = [abs(np.vdot(symbols[k, 1:255], y)) for k in range(2)]
        best = int(np.argmax(match))
        carried.append((best, match[best] / max(match[1 - best], 1e-9)))
    return carried
