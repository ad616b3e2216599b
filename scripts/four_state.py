import argparse
import re
import sys
from pathlib import Path

CHECKED = re.compile(r"^CHECKED (\d+) cycles, (\d+) unknown$")
SCAN = re.compile(r"^SCAN (\d+) hand-off beats after (\d+) cycles$")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--beats", type=int, default=21)
    parser.add_argument("--min-cycles", type=int, default=30000)
    arguments = parser.parse_args()

    log = Path(arguments.log)
    if not log.is_file():
        sys.exit(f"FAIL: simulation log {log} is missing")

    checked = None
    scans = []
    unknown = []
    verdict = None
    for line in log.read_text().splitlines():
        if line.startswith("UNKNOWN ") or line.startswith("TIMEOUT "):
            unknown.append(line)
        elif match := CHECKED.match(line):
            checked = (int(match.group(1)), int(match.group(2)))
        elif match := SCAN.match(line):
            scans.append((int(match.group(1)), int(match.group(2))))
        elif line in ("FOUR STATE PASS", "FOUR STATE FAIL"):
            verdict = line

    problems = []
    if verdict is None or checked is None:
        problems.append("the simulation ended without a verdict")
    elif checked[0] < arguments.min_cycles:
        problems.append(f"only {checked[0]} cycles were checked, fewer than {arguments.min_cycles}")
    if not any(beats == arguments.beats for beats, _ in scans):
        problems.append(f"no scan sent its {arguments.beats} hand-off beats")

    for beats, cycles in scans:
        print(f"scan: {beats} hand-off beats after {cycles} cycles")
    if checked:
        print(f"checked: {checked[0]} cycles after reset, {checked[1]} unknown outputs")
    for line in unknown:
        print(line)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or verdict != "FOUR STATE PASS":
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
