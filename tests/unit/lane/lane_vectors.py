"""Stimulus and expected tap-store contents for the lane unit bench."""

import argparse
import pathlib
import random
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[3] / "model"))

from cde_model import lane_hypothesis, pack_sample, sat


def make_symbols(generator, kind):
    samples = []
    if kind == "qam":
        levels = (-45, -15, 15, 45)
        for _ in range(512):
            x = (generator.choice(levels), generator.choice(levels))
            y = (generator.choice(levels), generator.choice(levels))
            samples.append([x, y])
        # Mild polarization mixing and intersymbol interference.
        mixed = []
        for i, (x, y) in enumerate(samples):
            px, py = samples[i - 1] if i else ((0, 0), (0, 0))
            mx = tuple(sat(x[k] + (y[k] >> 2) + (px[k] >> 3), 8) for k in range(2))
            my = tuple(sat(y[k] - (x[k] >> 3) + (py[k] >> 2), 8) for k in range(2))
            mixed.append((mx, my))
        samples = mixed
    elif kind in ("rotated", "negated"):
        # Y is j times X or minus X, which drives the cross taps to saturation with a large target.
        levels = (-45, -15, 15, 45)
        for _ in range(512):
            x = (generator.choice(levels), generator.choice(levels))
            y = (-x[1], x[0]) if kind == "rotated" else (-x[0], -x[1])
            samples.append((x, y))
    elif kind == "full":
        for _ in range(512):
            samples.append(tuple(tuple(generator.randint(-128, 127) for _ in range(2)) for _ in range(2)))
    elif kind == "edge":
        corners = (-128, 127, -127, 0)
        for _ in range(512):
            samples.append(tuple(tuple(generator.choice(corners) for _ in range(2)) for _ in range(2)))
    else:
        for _ in range(512):
            samples.append(tuple(tuple(generator.randint(-40, 40) for _ in range(2)) for _ in range(2)))
    parts = [(x[0], x[1], y[0], y[1]) for x, y in samples]
    return [pack_sample(parts[2 * j]) | (pack_sample(parts[2 * j + 1]) << 32) for j in range(256)]


# Slot, passes, step, radius, stimulus. Halves alternate so that fills overlap runs.
CASES = (
    (0, 7, 4, 0x0C00, "qam"),
    (3, 1, 0, 0xFFFF, "full"),
    (6, 2, 15, 0x0C00, "edge"),
    (7, 0, 2, 0x0C00, "small"),
    (2, 3, 6, 0x4000, "qam"),
    (1, 7, 1, 0x0800, "full"),
    (4, 2, 1, 0xFFFF, "rotated"),
    (5, 2, 1, 0xFFFF, "negated"),
)


def expected_rows(result, taps):
    rows = []
    for f in range(4):
        words = [0] * 8
        for t in range(taps):
            real, imag = result["taps"][f][t]
            words[t] = ((real & 0xFFFF) << 16) | (imag & 0xFFFF)
        rows.append(words)
    words = [0] * 8
    for p, cost in enumerate(result["pass_costs"]):
        words[p] = cost
    rows.append(words)
    return rows


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--out", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--corrupt", action="store_true", help="flip one expected bit")
    arguments = parser.parse_args()

    generator = random.Random(arguments.seed)
    arguments.out.mkdir(parents=True, exist_ok=True)
    parameters = []
    symbols = []
    expected = []
    for slot, passes, step, radius, kind in CASES:
        words = make_symbols(generator, kind)
        result = lane_hypothesis(words, passes, step, radius, arguments.taps)
        parameters.append((slot << 24) | (passes << 20) | (step << 16) | radius)
        symbols.extend(words)
        for row in expected_rows(result, arguments.taps):
            expected.extend(row)
        expected.append(result["cost"])
    if arguments.corrupt:
        expected[3] ^= 1

    (arguments.out / "parameters.hex").write_text("".join(f"{word:08x}\n" for word in parameters))
    (arguments.out / "symbols.hex").write_text("".join(f"{word:016x}\n" for word in symbols))
    (arguments.out / "expected.hex").write_text("".join(f"{word:08x}\n" for word in expected))
    print(f"{len(CASES)} cases, {arguments.taps} taps, written to {arguments.out}")


if __name__ == "__main__":
    main()
