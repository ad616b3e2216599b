"""Writes the datapath bench's inputs and expected words from the reference model."""

import argparse
import pathlib
import sys

import numpy as np

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import cde_model as model  # noqa: E402
import synthetic  # noqa: E402


def word(parts, bits=16):
    value = 0
    for part in parts:
        value = (value << bits) | (int(part) & ((1 << bits) - 1))
    return value


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def fibre_case():
    samples = synthetic.snapshot(km=48.0, seed=7)
    return samples, synthetic.trial_set()


def saturate_case():
    rng = np.random.default_rng(11)
    samples = rng.integers(-128, 128, size=(1024, 4))
    samples[100:140] = 127
    samples[300:320] = -128
    trial = rng.integers(-32768, 32768, size=(32, 128, 2))
    return samples, trial


CASES = {"fibre": fibre_case, "saturate": saturate_case}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("case", choices=sorted(CASES))
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--shift", type=int, default=7)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    args = parser.parse_args()

    samples, trial = CASES[args.case]()
    args.out.mkdir(parents=True, exist_ok=True)

    # INPUTS
    beats = model.beats_from_samples(samples)
    write_hex(args.out / "capture.hex", beats, 32)
    trial_words = [model.tap_word(trial[h][k]) for h in range(32) for k in range(128)]
    write_hex(args.out / "trial.hex", trial_words, 8)

    # ENGINE INPUT
    window = model.window_array(samples, args.offset)
    forward_in = [word(window[128 * b + model.bitrev8(n)]) for b in range(4) for n in range(256)]
    write_hex(args.out / "forward_in.hex", forward_in, 16)

    spectrum = model.forward_array(samples, args.offset)
    products = model.trial_array(spectrum, trial)
    inverse_in = [word(products[h, b, model.bitrev8(n)])
                  for h in range(32) for b in range(4) for n in range(256)]
    write_hex(args.out / "inverse_in.hex", inverse_in, 16)

    # LANE SYMBOLS
    outputs = model.engine_array(products[..., model.BITREV, :], inverse=True)
    lane = model.lane_samples_array(outputs, args.shift)
    symbols = [s for h in range(32) for s in model.pack_symbols(lane[h])]
    write_hex(args.out / "symbols.hex", symbols, 16)


if __name__ == "__main__":
    main()
