import argparse
import shlex
import sys
from pathlib import Path

import numpy as np

import cde_model
import synthetic

CASES = Path(__file__).resolve().parent.parent / "tests" / "cases"

FILES = """\
capture.hex   256 capture beats, 32 digits, beat 0 first
trial.hex     TRIAL[h][k] at line 128h + k, 8 digits
regs.hex      CONFIG then RADIUS, 8 digits
handoff.hex   hand-off beats, tag then payload, 10 digits
results.hex   RESULT[h][r][w] at line 64h + 8r + w, 8 digits
best.hex      BEST with VALID set, then BEST_COST, 8 digits
symbols.hex   lane symbols of hypothesis h at line 256h + j, 16 digits
lane.hex      per hypothesis 4 x TAPS tap words (filter, then tap), then 7 pass costs, 8 digits
"""
PEAK_FILE = """\
peak.hex      PEAK_MAIN then PEAK_OUTER, 8 digits, for the final revision only
"""


def write_hex(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{int(value) & ((1 << (4 * digits)) - 1):0{digits}x}\n")


def parse_args(argv):
    parser = argparse.ArgumentParser(description="Write one test case of the testbench from the reference model.")
    parser.add_argument("name")
    parser.add_argument("--passes", type=int, default=7)
    parser.add_argument("--km", type=float, default=60.0)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--offset", type=int, default=0)
    parser.add_argument("--shift", type=int, default=7)
    parser.add_argument("--step", type=int, default=0)
    parser.add_argument("--radius", type=lambda text: int(text, 0), default=0x3000)
    parser.add_argument("--taps", type=int, default=5)
    parser.add_argument("--full-scale", action="store_true",
                        help="drive the ADC into clipping and use the largest trial gain")
    parser.add_argument("--magnitude", type=int, default=None,
                        help="trial response magnitude on the 14-bit scale, in place of the default")
    parser.add_argument("--narrow", type=float, default=None,
                        help="narrow the channel to this bandwidth in GHz before the receiver")
    parser.add_argument("--peak", nargs=2, type=lambda text: int(text, 0), default=None,
                        metavar=("MAIN", "OUTER"),
                        help="PEAK_MAIN and PEAK_OUTER of the final revision, written to peak.hex")
    parser.add_argument("--out", type=Path, default=CASES)
    return parser.parse_args(argv)


def make_case(args, argv):
    narrow = None if args.narrow is None else args.narrow * 1e9
    if args.full_scale:
        samples = synthetic.snapshot(args.km, args.seed, gain=synthetic.FULL_SCALE_GAIN,
                                     tone=synthetic.FULL_SCALE_TONE, narrow=narrow)
        magnitude = 32767
    else:
        samples = synthetic.snapshot(args.km, args.seed, narrow=narrow)
        magnitude = 16384
    if args.magnitude is not None:
        magnitude = args.magnitude
    trial = synthetic.trial_set(magnitude=magnitude, edge=synthetic.BAND_EDGE)
    peaking = cde_model.PEAK_RESET if args.peak is None else tuple(tap & 0xFF for tap in args.peak)

    beats = cde_model.beats_from_samples(samples)
    config = cde_model.config_word(args.offset, args.passes, args.shift, args.step)
    result = cde_model.scan(beats, dict(offset=args.offset, passes=args.passes, shift=args.shift,
                                        step=args.step, radius=args.radius, trial=trial,
                                        taps=args.taps, peaking=peaking))

    folder = args.out / args.name
    folder.mkdir(parents=True, exist_ok=True)

    write_hex(folder / "capture.hex", beats, 32)
    write_hex(folder / "trial.hex", [cde_model.tap_word(bin_) for bin_ in trial.reshape(-1, 2)], 8)
    write_hex(folder / "regs.hex", [config, args.radius & 0xFFFF], 8)
    write_hex(folder / "handoff.hex", [(tag << 32) | payload for tag, payload in result["handoff"]], 10)
    write_hex(folder / "results.hex", np.array(result["results"]).reshape(-1), 8)
    write_hex(folder / "best.hex", [(1 << 31) | result["best"], result["cost"]], 8)
    write_hex(folder / "symbols.hex", [s for symbols in result["symbols"] for s in symbols], 16)

    lane = []
    for h in range(cde_model.HYPOTHESES):
        for f in range(4):
            lane += result["results"][h][f][:args.taps]
        lane += result["results"][h][4][:cde_model.MAX_PASSES]
    write_hex(folder / "lane.hex", lane, 8)
    if args.peak is not None:
        write_hex(folder / "peak.hex", peaking, 8)

    command = "python3 model/make_cases.py " + " ".join(shlex.quote(a) for a in argv)
    truth = args.km / synthetic.KM_STEP
    channel = ""
    if narrow is not None:
        channel += f"The channel is narrowed to {args.narrow:g} GHz.\n"
    if args.peak is not None:
        main, outer = (cde_model.signed(tap, 8) for tap in peaking)
        channel += (f"PEAK_MAIN is {peaking[0]:#04x} ({main / 32:g}) and PEAK_OUTER {peaking[1]:#04x} "
                    f"({outer / 32:g}), so the case\nis for the final revision.\n")
    files = FILES + (PEAK_FILE if args.peak is not None else "")
    (folder / "README.txt").write_text(
        f"Generated by model/make_cases.py, do not edit. Made with\n\n    {command}\n\n"
        f"The fibre is {args.km:g} km long, which is hypothesis {truth:.2f} on the\n"
        f"{synthetic.KM_STEP:g} km grid. The model picks hypothesis {result['best']} "
        f"with cost {result['cost']}.\n{channel}\n{files}")
    return result


def main(argv=None):
    argv = sys.argv[1:] if argv is None else argv
    args = parse_args(argv)
    result = make_case(args, argv)
    print(f"{args.name}: best {result['best']} cost {result['cost']}")


if __name__ == "__main__":
    main()
