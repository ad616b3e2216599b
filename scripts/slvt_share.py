import argparse
import re
import sys
from pathlib import Path

# Physical-only cells carry no logic and are left out of the count.
INSTANCE = re.compile(r"^\s*(\w+)_ASAP7_75t_(R|L|SL)\s+\S+\s*\(", re.MULTILINE)
PHYSICAL = ("TAPCELL", "FILLER", "DECAP")
THRESHOLDS = ("R", "L", "SL")


def count(path):
    counts = dict.fromkeys(THRESHOLDS, 0)
    for match in INSTANCE.finditer(path.read_text()):
        if not match.group(1).startswith(PHYSICAL):
            counts[match.group(2)] += 1
    return counts


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", action="append", required=True, metavar="NAME=PATH")
    parser.add_argument("--whole", metavar="TOP+LANES*COPIES",
                        help="names of a top and its block, and the block's copies, for the whole design")
    parser.add_argument("--limit", type=float, required=True)
    arguments = parser.parse_args()

    # COUNTS
    rows = {}
    problems = []
    for entry in arguments.netlist:
        name, _, path = entry.partition("=")
        if not Path(path).is_file():
            problems.append(f"{name}: netlist {path} is missing")
            continue
        counts = count(Path(path))
        if sum(counts.values()) == 0:
            problems.append(f"{name}: no cells of the kit found in {path}")
            continue
        rows[name] = counts

    if arguments.whole:
        match = re.fullmatch(r"(\S+)\+(\S+)\*(\d+)", arguments.whole)
        if not match:
            sys.exit(f"FAIL: cannot read --whole {arguments.whole}")
        top, block, copies = match.group(1), match.group(2), int(match.group(3))
        if top in rows and block in rows:
            rows["whole design"] = {vt: rows[top][vt] + copies * rows[block][vt] for vt in THRESHOLDS}
        else:
            problems.append(f"the whole design needs {top} and {block}")

    # SHARES
    print(f"{'netlist':<22} {'cells':>8} {'RVT':>8} {'LVT':>8} {'SLVT':>8} {'SLVT %':>7}")
    for name, counts in rows.items():
        total = sum(counts.values())
        share = 100.0 * counts["SL"] / total
        print(f"{name:<22} {total:>8} {counts['R']:>8} {counts['L']:>8} {counts['SL']:>8} {share:>7.1f}")
        if share > arguments.limit:
            problems.append(f"{name}: SLVT share {share:.1f}% is over {arguments.limit}%")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: every SLVT share is at most {arguments.limit}%")


if __name__ == "__main__":
    main()
