import argparse
import csv
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--run", required=True, help="ir folder of the top's whole sign-off")
parser.add_argument("--supply", type=float, required=True, help="supply voltage of the drop's corner")
parser.add_argument("--limit", type=float, required=True, help="largest drop of the top's own grid, in percent")
parser.add_argument("--block", action="append", default=[], help="instance prefix of a hardened block")
args = parser.parse_args()


def fail(text):
    print(f"FAIL top cell drop: {text}")
    sys.exit(1)


# WORST TOP INSTANCE
# Every instance of the top but the hardened blocks, on each rail, from the
# voltages that sign-off's drop analysis wrote. A block's row is read apart
# and printed, since the analysis puts the block's whole current at one row of
# its own supply pins.
worst = {}
for rail, nominal in (("VDD", args.supply), ("VSS", 0.0)):
    path = f"{args.run}/{rail}.voltage.csv"
    try:
        rows = list(csv.DictReader(open(path)))
    except OSError as error:
        fail(str(error))
    if not rows or "Voltage" not in rows[0]:
        fail(f"{path} has no voltages")
    own = []
    for row in rows:
        drop = 100.0 * abs(nominal - float(row["Voltage"])) / args.supply
        if any(row["Instance"].startswith(prefix) for prefix in args.block):
            print(f"block {rail} {row['Instance']}: {drop:.3f}% (not judged here)")
        else:
            own.append((drop, row["Instance"], row["X location"], row["Y location"]))
    if not own:
        fail(f"{path} has no instance of the top's own")
    worst[rail] = max(own)
    drop, name, x, y = worst[rail]
    print(f"{rail}: {len(own)} top instances, worst {drop:.3f}% at {name} ({x}, {y})")

over = [rail for rail, (drop, *_) in worst.items() if drop > args.limit]
if over:
    fail(f"{', '.join(over)} over {args.limit}% at the top's own instances")
print(f"PASS top cell drop: VDD {worst['VDD'][0]:.3f}%, VSS {worst['VSS'][0]:.3f}% (at most {args.limit}%)")
