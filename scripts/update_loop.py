import argparse
import re
import sys
from pathlib import Path

RUN = re.compile(r"^TAPS (\d+)$")
LOOP = re.compile(r"^UPDATE LOOP X (-?\d+) Y (-?\d+)$")


def spec_table(path):
    """Rows of the list table in the specification's update loop section."""
    text = Path(path).read_text()
    section = re.search(r"^Update loop\n~+\n(.*?)(?=^\S[^\n]*\n[~=-]+\n)", text, re.MULTILINE | re.DOTALL)
    if not section:
        sys.exit(f"FAIL: no update loop section in {path}")
    rows = []
    for line in section.group(1).splitlines():
        if match := re.match(r"^\s+\* - (.*)$", line):
            rows.append([match.group(1).strip()])
        elif (match := re.match(r"^\s+- (.*)$", line)) and rows:
            rows[-1].append(match.group(1).strip())
    return {row[0]: row[1:] for row in rows}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", action="append", required=True)
    parser.add_argument("--spec", required=True)
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    # SPECIFICATION
    table = spec_table(arguments.spec)
    writes = [cells for step, cells in table.items() if step.startswith("Tap write")]
    reads = [cells for step, cells in table.items() if step.startswith("Buffer read")]
    if len(writes) != 1 or len(reads) != 1:
        sys.exit("FAIL: the update loop table has no single buffer read and tap write row")
    try:
        write_x, write_y = (int(cell) for cell in writes[0])
        read_x, read_y = (int(cell.split(",")[0]) for cell in reads[0])
    except ValueError:
        sys.exit(f"FAIL: cannot read the table's cycles {reads[0]} and {writes[0]}")
    expected = (write_x - read_x, write_y - read_y)
    print(f"specification: read in cycle {read_x}, tap writes in cycles {write_x} (X) and {write_y} (Y)")

    # MEASURED
    problems = []
    print(f"{'taps':>5} {'X write':>8} {'Y write':>8} {'loop':>5}")
    for path in arguments.log:
        if not Path(path).is_file():
            problems.append(f"simulation log {path} is missing")
            continue
        taps = None
        measured = None
        for line in Path(path).read_text().splitlines():
            if match := RUN.match(line):
                taps = int(match.group(1))
            elif match := LOOP.match(line):
                measured = (int(match.group(1)), int(match.group(2)))
        if taps is None or measured is None:
            problems.append(f"{path} has no measured loop")
            continue
        loop = max(measured) + 1
        print(f"{taps:>5} {measured[0]:>8} {measured[1]:>8} {loop:>5}")
        if loop > arguments.limit:
            problems.append(f"{taps} taps: the loop takes {loop} cycles, over {arguments.limit}")
        if measured != expected:
            problems.append(f"{taps} taps: tap writes in cycles {measured}, the specification gives {expected}")

    for problem in problems:
        print(f"FAIL: {problem}")
    if problems:
        sys.exit(1)
    print(f"PASS: the loop matches the specification and is at most {arguments.limit} cycles")


if __name__ == "__main__":
    main()
