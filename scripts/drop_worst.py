import argparse
import csv
import sys

# The instances with the largest static drop on each rail, from a drop analysis's voltage file.
parser = argparse.ArgumentParser()
parser.add_argument("--rail", action="append", required=True, help="NAME=VOLTAGE_CSV=NOMINAL, once for each rail")
parser.add_argument("--supply", type=float, required=True, help="supply voltage of the corner")
parser.add_argument("--count", type=int, default=6)
args = parser.parse_args()

for rail in args.rail:
    name, path, nominal = rail.split("=")
    worst = {}
    try:
        with open(path) as source:
            for row in csv.DictReader(source):
                drop = abs(float(row["Voltage"]) - float(nominal))
                worst[row["Instance"]] = max(worst.get(row["Instance"], 0.0), drop)
    except (OSError, KeyError, ValueError) as error:
        sys.exit(f"FAIL drop: {path}: {error}")
    if not worst:
        sys.exit(f"FAIL drop: {path} has no terminal")
    ranked = sorted(worst.items(), key=lambda item: -item[1])[:args.count]
    print(f"{name}: " + ", ".join(f"{instance} {1e3 * drop:.2f} mV ({100 * drop / args.supply:.2f}%)"
                                  for instance, drop in ranked))
