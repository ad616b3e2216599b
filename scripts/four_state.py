import argparse
import fnmatch
import re
import sys
from pathlib import Path

CHECKED = re.compile(r"^CHECKED (\d+) cycles, (\d+) unknown$")
SCAN = re.compile(r"^SCAN (\d+) hand-off beats after (\d+) cycles$")
DATA = re.compile(r"^DATA (\d+) transfer cycles, (\d+) unknown$")
CENSUS = re.compile(r"^CENSUS (\w+) (\d+) of (\d+) flops unknown$")
UNRESET = re.compile(r"^UNRESET (\w+) (\S+)$")


def spec_rows(path):
    """Register patterns and their state after reset, from the specification's table."""
    text = Path(path).read_text()
    section = re.search(r"^Registers without reset\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n|\Z)", text,
                        re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"FAIL: no section 'Registers without reset' in {path}")
    rows = []
    for line in section.group(1).splitlines():
        if match := re.match(r"^   \* - (.*)$", line):
            rows.append([match.group(1)])
        elif (match := re.match(r"^     - (.*)$", line)) and rows:
            rows[-1].append(match.group(1))
        elif line.startswith("       ") and rows:
            rows[-1][-1] += " " + line.strip()
    table = []
    for row in rows[1:]:
        if len(row) < 3:
            sys.exit(f"FAIL: a row of the table in {path} has {len(row)} cells")
        patterns = re.findall(r"``([^`]+)``", row[0])
        state = row[2].strip().lower()
        if not patterns or state not in ("known", "unknown"):
            sys.exit(f"FAIL: cannot read the table row '{row[0]}' in {path}")
        table.append((patterns, state))
    if not table:
        sys.exit(f"FAIL: the table in {path} has no rows")
    return table


def register(flop):
    """The register that a flop of the netlist belongs to, without bit indexes."""
    name = re.sub(r"\$\w*$", "", flop)
    return re.sub(r"\[\d+\]", "", name)


def judge_census(flops, table):
    unknown_patterns = [p for patterns, state in table if state == "unknown" for p in patterns]
    known_patterns = [p for patterns, state in table if state == "known" for p in patterns]
    unlisted = {}
    used = set()
    for flop in flops:
        name = register(flop)
        matches = [p for p in unknown_patterns if fnmatch.fnmatchcase(name, p)]
        if not matches or any(fnmatch.fnmatchcase(name, p) for p in known_patterns):
            unlisted[name] = unlisted.get(name, 0) + 1
        used.update(matches)
    problems = []
    for name, count in sorted(unlisted.items()):
        problems.append(f"{name} ({count} bits) is unknown after reset but not listed as unknown in the table")
    for pattern in unknown_patterns:
        if pattern not in used:
            problems.append(f"{pattern} is listed as unknown after reset, but no flop of it is")
    return problems


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--beats", type=int, default=21)
    parser.add_argument("--min-cycles", type=int, default=30000)
    parser.add_argument("--spec", help="judge the netlist's flop census against this specification")
    arguments = parser.parse_args()

    log = Path(arguments.log)
    if not log.is_file():
        sys.exit(f"FAIL: simulation log {log} is missing")

    checked = None
    data = None
    scans = []
    unknown = []
    census = {}
    unreset = {}
    power_up = None
    verdict = None
    for line in log.read_text().splitlines():
        if line.startswith("UNKNOWN ") or line.startswith("TIMEOUT "):
            unknown.append(line)
        elif match := CHECKED.match(line):
            checked = (int(match.group(1)), int(match.group(2)))
        elif match := DATA.match(line):
            data = (int(match.group(1)), int(match.group(2)))
        elif match := SCAN.match(line):
            scans.append((int(match.group(1)), int(match.group(2))))
        elif match := CENSUS.match(line):
            census[match.group(1)] = (int(match.group(2)), int(match.group(3)))
        elif match := UNRESET.match(line):
            unreset.setdefault(match.group(1), []).append(match.group(2))
        elif line.startswith("POWER-UP "):
            power_up = line[len("POWER-UP "):]
        elif line in ("FOUR STATE PASS", "FOUR STATE FAIL"):
            verdict = line

    problems = []
    if verdict is None or checked is None:
        problems.append("the simulation ended without a verdict")
    elif checked[0] < arguments.min_cycles:
        problems.append(f"only {checked[0]} cycles were checked, fewer than {arguments.min_cycles}")
    if not any(beats == arguments.beats for beats, _ in scans):
        problems.append(f"no scan sent its {arguments.beats} hand-off beats")

    # NETLIST RUN
    if arguments.spec:
        if data is None or data[0] == 0:
            problems.append("no transfer was checked for known data")
        if "reset" not in census or "end" not in census:
            problems.append("the flop census is missing")
        elif census["reset"][0] != len(unreset.get("reset", [])):
            problems.append("the census count and its list of flops differ")
        elif census["reset"][0] == 0:
            problems.append("no flop is unknown after reset, so the run did not start from unknown")
        else:
            problems += judge_census(unreset["reset"], spec_rows(arguments.spec))

    for beats, cycles in scans:
        print(f"scan: {beats} hand-off beats after {cycles} cycles")
    if checked:
        print(f"checked: {checked[0]} cycles after reset, {checked[1]} unknown outputs")
    if power_up:
        print(f"power-up: {power_up}")
    if data:
        print(f"data: {data[0]} transfer cycles, {data[1]} with unknown data")
    for label, (count, total) in census.items():
        print(f"census at {label}: {count} of {total} flops unknown")
    for line in unknown:
        print(line)
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or verdict != "FOUR STATE PASS":
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
