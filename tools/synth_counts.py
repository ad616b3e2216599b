#!/usr/bin/env python3

import argparse
import re
import sys

CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)\s*$")
FLAVOR = re.compile(r"_ASAP7_75t_(L|R|SL)$")
DRIVE_ONLY = re.compile(r"^(BUF|HB\d|TIEHI|TIELO)")
REGISTER = re.compile(r"^(DFF|SDF|DHL|DLL)")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report")
    parser.add_argument("--level", required=True)
    parser.add_argument("--ceiling", type=int, required=True)
    parser.add_argument("--estimate", type=int, required=True)
    parser.add_argument("--slvt-percent", type=float, default=35.0)
    args = parser.parse_args()

    cells = {}
    for line in open(args.report):
        match = CELL.match(line)
        if match and match[3] != "cells":
            cells[match[3]] = cells.get(match[3], 0) + int(match[1])
    standard = {name: count for name, count in cells.items() if FLAVOR.search(name)}
    if not standard:
        sys.exit(f"{args.report}: no standard cell found")

    total = sum(standard.values())
    drive_only = sum(count for name, count in standard.items() if DRIVE_ONLY.match(name))
    logic = total - drive_only
    registers = sum(count for name, count in standard.items() if REGISTER.match(name))
    flavors = {vt: sum(count for name, count in standard.items() if FLAVOR.search(name)[1] == vt) for vt in ("L", "R", "SL")}
    slvt = 100.0 * flavors["SL"] / total
    others = {name: count for name, count in cells.items() if name not in standard}

    print(f"| {args.level} | figure |")
    print("|---|---|")
    print(f"| standard cells | {total} |")
    print(f"| buffers and ties | {drive_only} |")
    print(f"| logic cells | {logic} |")
    print(f"| registers | {registers} |")
    print(f"| estimate | {args.estimate} ({100.0 * logic / args.estimate:.0f}%) |")
    print(f"| ceiling | {args.ceiling} ({100.0 * logic / args.ceiling:.0f}%) |")
    for vt in ("L", "R", "SL"):
        print(f"| {vt}VT cells | {flavors[vt]} ({100.0 * flavors[vt] / total:.1f}%) |")
    for name, count in sorted(others.items()):
        print(f"| {name} | {count} |")

    failed = []
    if logic > args.ceiling:
        failed.append(f"{logic} logic cells, over the ceiling of {args.ceiling}")
    if slvt > args.slvt_percent:
        failed.append(f"SLVT is {slvt:.1f}% of cells, over {args.slvt_percent:g}%")
    for reason in failed:
        print(f"FAIL {args.level}: {reason}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
