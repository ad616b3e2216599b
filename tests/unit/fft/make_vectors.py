#!/usr/bin/env python3
import argparse
import math
import pathlib
import random
import sys

ROOT = pathlib.Path(__file__).resolve().parents[3]
sys.path.insert(0, str(ROOT / "model"))

import cde_model  # noqa: E402

POINTS = 256
FULL = 32767


# SPECIFICATION TRANSCRIPT
# A plain second reading of the engine's definition, kept apart from the reference model so
# that a fault in either one stops the vectors.

def saturate(value):
    return max(-32768, min(32767, value))


def round_half_up(value, shift):
    return (value + (1 << (shift - 1))) >> shift


def conjugate(word):
    return [word[0], saturate(-word[1]), word[2], saturate(-word[3])]


def transcript(words, inverse):
    table = cde_model.twiddle_table()
    a = [[x[0], x[1], y[0], y[1]] for x, y in words]
    if inverse:
        a = [conjugate(word) for word in a]
    for stage in range(8):
        pair = stage // 2
        if stage % 2 == 0 and pair >= 1:
            group = 4 ** pair
            for n in range(POINTS):
                offset = n % group
                quarter = (n // group) % 4
                swapped = ((quarter & 1) << 1) | (quarter >> 1)
                w_real, w_imaginary = table[offset * swapped * POINTS // (4 * group)]
                word = a[n]
                for base in (0, 2):
                    z_real, z_imaginary = word[base], word[base + 1]
                    word[base] = saturate(round_half_up(z_real * w_real - z_imaginary * w_imaginary, 10))
                    word[base + 1] = saturate(round_half_up(z_real * w_imaginary + z_imaginary * w_real, 10))
        span = 1 << stage
        for n in range(POINTS):
            if n & span:
                continue
            u, v = a[n], a[n + span]
            total = [u[k] + v[k] for k in range(4)]
            delta = [u[k] - v[k] for k in range(4)]
            if stage == 7 and not inverse:
                total = [round_half_up(t, 1) for t in total]
                delta = [round_half_up(d, 1) for d in delta]
            a[n] = [saturate(t) for t in total]
            a[n + span] = [saturate(d) for d in delta]
        if stage % 2 == 0:
            both = 3 << stage
            for n in range(POINTS):
                if n & both == both:
                    word = a[n]
                    a[n] = [word[1], saturate(-word[0]), word[3], saturate(-word[2])]
    if inverse:
        a = [conjugate(word) for word in a]
    return [((w[0], w[1]), (w[2], w[3])) for w in a]


def bit_reverse(n):
    return int(f"{n:08b}"[::-1], 2)


# BLOCKS
# Each block is given in natural order and sent in bit-reversed frame order.

def samples_8bit(rng):
    return [tuple(rng.randint(-128, 127) for _ in range(4)) for _ in range(POINTS)]


def full_range(rng):
    return [tuple(rng.randint(-32768, 32767) for _ in range(4)) for _ in range(POINTS)]


def extremes(rng):
    return [tuple(rng.choice((-32768, 32767, -32767, 0)) for _ in range(4)) for _ in range(POINTS)]


def constant(value):
    return [(value, value, value, value) for _ in range(POINTS)]


def clipped_tone(amplitude, clip, bin_index):
    block = []
    for t in range(POINTS):
        angle = 2.0 * math.pi * bin_index * t / POINTS
        real = max(-clip, min(clip, round(amplitude * math.cos(angle))))
        imaginary = max(-clip, min(clip, round(amplitude * math.sin(angle))))
        block.append((real, imaginary, imaginary, saturate(-real)))
    return block


def impulse(position, value):
    block = [(0, 0, 0, 0)] * POINTS
    block[position] = value
    return block


def spectrum_like(rng):
    bound = 23170
    return [tuple(rng.randint(-bound, bound) for _ in range(4)) for _ in range(POINTS)]


def schedule(rng, extra):
    """Frames as (valid, inverse, natural-order block); forward and inverse blocks alternate
    back to back, with one or two flush frames between some of them."""
    frames = [
        (False, False, full_range(rng)),
        (True, False, samples_8bit(rng)),
        (True, False, full_range(rng)),
        (True, True, spectrum_like(rng)),
        (True, False, clipped_tone(400.0, 127, 1)),
        (True, True, full_range(rng)),
        (True, False, impulse(0, (127, -128, -128, 127))),
        (True, True, impulse(37, (FULL, -32768, 23170, -23170))),
        (False, True, full_range(rng)),
        (True, True, constant(-32768)),
        (True, False, constant(-32768)),
        (True, False, constant(FULL)),
        (True, True, extremes(rng)),
        (True, False, extremes(rng)),
        (True, False, clipped_tone(60000.0, FULL, 5)),
        (True, True, clipped_tone(60000.0, FULL, 3)),
        (False, False, samples_8bit(rng)),
        (True, True, samples_8bit(rng)),
        (False, False, full_range(rng)),
        (False, True, full_range(rng)),
        (True, False, full_range(rng)),
    ]
    makers = (samples_8bit, full_range, extremes, spectrum_like)
    for _ in range(extra):
        frames.append((rng.random() < 0.9, rng.random() < 0.5, rng.choice(makers)(rng)))
    frames.append((False, False, constant(0)))
    return frames


# FILES

def pack(valid, inverse, word):
    value = (int(valid) << 65) | (int(inverse) << 64)
    for k, part in enumerate(word):
        value |= (part & 0xFFFF) << (48 - 16 * k)
    return f"{value:017x}"


def main():
    parser = argparse.ArgumentParser(
        description="Write stimulus and expected output of the FFT engine testbench.")
    parser.add_argument("--output", type=pathlib.Path, required=True)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--extra", type=int, default=12, help="random frames after the fixed ones")
    parser.add_argument("--corrupt", action="store_true",
                        help="flip one expected bit, to see the testbench fail")
    arguments = parser.parse_args()

    rng = random.Random(arguments.seed)
    stimulus = []
    expected = []
    for valid, inverse, block in schedule(rng, arguments.extra):
        frame = [block[bit_reverse(n)] for n in range(POINTS)]
        words = [((w[0], w[1]), (w[2], w[3])) for w in frame]
        result = cde_model.fft_engine(words, inverse)
        if result != transcript(words, inverse):
            sys.exit("make_vectors: reference model and specification transcript disagree")
        for word in frame:
            stimulus.append(pack(valid, inverse, word))
        for x, y in result:
            expected.append(pack(valid, inverse, (x[0], x[1], y[0], y[1])))

    if arguments.corrupt:
        index = next(k for k, line in enumerate(expected) if int(line[0], 16) & 2)
        value = int(expected[index], 16) ^ (1 << 20)
        expected[index] = f"{value:017x}"

    arguments.output.mkdir(parents=True, exist_ok=True)
    (arguments.output / "stimulus.hex").write_text("\n".join(stimulus) + "\n")
    (arguments.output / "expected.hex").write_text("\n".join(expected) + "\n")
    (arguments.output / "frames.txt").write_text(f"{len(stimulus) // POINTS}\n")


if __name__ == "__main__":
    main()
