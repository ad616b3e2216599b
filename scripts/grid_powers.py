import argparse
import json
import sys
import tomllib
from pathlib import Path

# The current of the top's lanes and memories, for scripts/grid_estimate.tcl: each memory's power from a
# top sign-off run's power/instances.tsv plus its fixed share from the limits, and each lane at the
# power of the lane's own whole run, as sign-off counts them.
parser = argparse.ArgumentParser()
parser.add_argument("--instances", required=True, type=Path, help="a top run's power/instances.tsv")
parser.add_argument("--limits", required=True, type=Path, help="the top's limits, for the memories' fixed share")
parser.add_argument("--lane-report", required=True, type=Path, help="the lane's whole run, report.json")
parser.add_argument("--lane-cell", default="cde_lane")
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL grid powers: {text}")


for path in (args.instances, args.limits, args.lane_report):
    if not path.is_file():
        fail(f"{path} is missing")
fixed = tomllib.loads(args.limits.read_text()).get("power", {}).get("macro_mw", {})
if not fixed:
    fail(f"{args.limits} has no [power.macro_mw] table")
lane_mw = json.loads(args.lane_report.read_text()).get("figures", {}).get("power_mw")
if not isinstance(lane_mw, (int, float)):
    fail(f"{args.lane_report} gives no power_mw")

lines = args.instances.read_text().splitlines()
if not lines or lines[0].split("\t")[:2] != ["instance", "cell"]:
    fail(f"{args.instances} has no header")
memories = lanes = 0
for number, line in enumerate(lines[1:], 2):
    fields = line.split("\t")
    if len(fields) != 6:
        fail(f"{args.instances}:{number}: line not understood")
    name, cell, total = fields[0], fields[1], fields[5]
    if cell == args.lane_cell:
        print(f"{name} {lane_mw * 1e-3:.6e}")
        lanes += 1
    elif cell in fixed:
        print(f"{name} {float(total) + fixed[cell] * 1e-3:.6e}")
        memories += 1
if lanes == 0 or memories == 0:
    fail(f"{lanes} lanes and {memories} memories found")
print(f"grid powers: {lanes} lanes at {lane_mw:.3f} mW, {memories} memories", file=sys.stderr)
