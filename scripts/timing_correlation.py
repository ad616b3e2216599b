import argparse
import re
import sys

# The stage's report is report_checks -format end in ps. Sign-off's is its
# sta.tsv for one mode and corner, in ns. A positive difference is time that
# the stage counts and sign-off does not.
ROW = re.compile(r"^(\S+) \((\S+)\)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+) \((MET|VIOLATED)\)$")
SKIPPED = (
    re.compile(r"^$"),
    re.compile(r"^max_delay/setup group .+$"),
    re.compile(r"^Required\s+Actual$"),
    re.compile(r"^Endpoint\s+Delay\s+Delay\s+Slack$"),
    re.compile(r"^-+$"),
)


class InputError(Exception):
    pass


def read_text(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        raise InputError(f"{path}: {error.strerror}")


def read_stage(path):
    slacks = {}
    for number, line in enumerate(read_text(path), 1):
        line = line.strip()
        match = ROW.match(line)
        if match:
            endpoint, slack = match.group(1), float(match.group(5))
            slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
        elif not any(pattern.match(line) for pattern in SKIPPED):
            raise InputError(f"{path}:{number}: not a line of report_checks -format end: {line!r}")
    if not slacks:
        raise InputError(f"{path}: no endpoint")
    return slacks


def read_signoff(path):
    slacks = {}
    worst = None
    ended = False
    for number, line in enumerate(read_text(path), 1):
        fields = line.split("\t")
        if fields[0] == "end":
            ended = True
        if fields[0] == "worst" and len(fields) == 3 and fields[1] == "max":
            worst = fields[2]
        if fields[0] != "slack" or len(fields) < 2 or fields[1] != "max":
            continue
        if len(fields) != 7:
            raise InputError(f"{path}:{number}: a slack line needs 7 fields, has {len(fields)}")
        try:
            slack = float(fields[4]) * 1000.0
        except ValueError:
            raise InputError(f"{path}:{number}: slack {fields[4]!r} is no number")
        endpoint = fields[5]
        slacks[endpoint] = min(slack, slacks.get(endpoint, slack))
    if not slacks or worst is None or not ended:
        raise InputError(f"{path}: no setup slacks, worst line or end line; not a finished sign-off timing record")
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("stage", help="stage report from flow/report_endpoints.tcl")
    parser.add_argument("signoff", help="sign-off's sta.tsv of the same mode and corner")
    parser.add_argument("--count", type=int, default=100, help="sign-off's worst endpoints compared")
    parser.add_argument("--shown", type=int, default=0, help="table lines printed, 0 for all")
    arguments = parser.parse_args()

    # REPORTS
    try:
        stage = read_stage(arguments.stage)
        signoff = read_signoff(arguments.signoff)
    except InputError as error:
        print(f"timing_correlation: {error}", file=sys.stderr)
        return 2

    # SIGN-OFF'S WORST ENDPOINTS
    worst = sorted(signoff, key=lambda endpoint: signoff[endpoint])[: arguments.count]
    missing = [endpoint for endpoint in worst if endpoint not in stage]
    if missing:
        print(f"timing_correlation: {len(missing)} of sign-off's endpoints are not in the stage's report, "
              f"first {missing[0]}", file=sys.stderr)
        return 2

    # TABLE
    rows = sorted(((stage[endpoint] - signoff[endpoint], endpoint) for endpoint in worst),
                  key=lambda row: -abs(row[0]))
    shown = rows[: arguments.shown] if arguments.shown > 0 else rows
    width = max(len(endpoint) for _, endpoint in shown)
    print(f"{'Endpoint':<{width}}  {'Stage':>8}  {'Sign-off':>8}  {'Diff':>7}")
    for difference, endpoint in shown:
        print(f"{endpoint:<{width}}  {stage[endpoint]:8.1f}  {signoff[endpoint]:8.1f}  {difference:+7.1f}")
    differences = [difference for difference, _ in rows]
    largest = max(differences, key=abs)
    mean = sum(differences) / len(differences)
    mean_size = sum(abs(difference) for difference in differences) / len(differences)
    print(f"endpoints {len(rows)}, sign-off's worst {signoff[worst[0]]:.1f} ps, stage's worst of them "
          f"{min(stage[endpoint] for endpoint in worst):.1f} ps")
    print(f"difference (stage - sign-off, ps): largest {largest:+.1f}, most optimistic {max(differences):+.1f}, "
          f"mean {mean:+.1f}, mean size {mean_size:.1f}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
