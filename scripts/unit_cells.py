import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("base", help="cell usage by module of the base revision's report synthesis")
parser.add_argument("final", help="the same of the final revision")
args = parser.parse_args()

SECTION = re.compile(r"^=== (.+) ===$")
CELL = re.compile(r"^\s*(\d+)\s+([\d.]+)\s+(\S+)$")
DRIVE_ONLY = re.compile(r"^(BUF|TIEHI|TIELO)")
REGISTER = re.compile(r"^(DFF|SDF)")


# Logic cells, registers and standard-cell area of each module, buffers and
# ties left out of the count as in the size check. The top's own section holds
# only the cells outside the units, and the totals that follow it are not read.
def read(path):
    units = {}
    unit = None
    for line in open(path):
        match = SECTION.match(line.strip())
        if match:
            unit = match.group(1).lstrip("\\")
            if unit == "design hierarchy":
                break
            units[unit] = [0, 0, 0.0]
            continue
        match = CELL.match(line)
        if unit is None or match is None or not match.group(3).endswith(("_L", "_R", "_SL")):
            continue
        count, area, cell = int(match.group(1)), float(match.group(2)), match.group(3)
        units[unit][2] += area
        if not DRIVE_ONLY.match(cell):
            units[unit][0] += count
        if REGISTER.match(cell):
            units[unit][1] += count
    if not units:
        sys.exit(f"{path}: no module found")
    return units


base = read(args.base)
final = read(args.final)
print(f"{'unit':24} {'base cells':>10} {'final cells':>11} {'added':>7} {'base um2':>9} {'final um2':>9} {'added':>8}")
total = [0, 0, 0.0, 0.0]
for unit in sorted(set(base) | set(final)):
    b = base.get(unit, [0, 0, 0.0])
    f = final.get(unit, [0, 0, 0.0])
    total = [total[0] + b[0], total[1] + f[0], total[2] + b[2], total[3] + f[2]]
    print(f"{unit:24} {b[0]:10,} {f[0]:11,} {f[0] - b[0]:+7,} {b[2]:9.1f} {f[2]:9.1f} {f[2] - b[2]:+8.1f}")
print(f"{'all':24} {total[0]:10,} {total[1]:11,} {total[1] - total[0]:+7,} {total[2]:9.1f} {total[3]:9.1f} "
      f"{total[3] - total[2]:+8.1f}")
