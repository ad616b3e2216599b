import argparse
import re
import sys
from pathlib import Path

SCAN_FLOP = re.compile(r"^\s*SDF\w+_ASAP7_75t_\w+\s", re.MULTILINE)
CHAIN = re.compile(r"^CHAIN (\d+) (LENGTH (\d+)|BROKEN)$")


def scan_flops(netlist):
    path = Path(netlist)
    if not path.is_file():
        sys.exit(f"FAIL: netlist {netlist} is missing")
    return len(SCAN_FLOP.findall(path.read_text()))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", type=int, required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lanes", type=int, default=0)
    parser.add_argument("--lane-chains", type=int, default=0)
    parser.add_argument("--limit", type=int, required=True)
    arguments = parser.parse_args()

    # SIMULATION LOG
    log = Path(arguments.log)
    if not log.is_file():
        sys.exit(f"FAIL: simulation log {log} is missing")
    lengths = {}
    problems = []
    verdict = None
    for line in log.read_text().splitlines():
        match = CHAIN.match(line)
        if match:
            index = int(match.group(1))
            lengths[index] = int(match.group(3)) if match.group(3) else None
        elif line in ("SCAN SHIFT PASS", "SCAN SHIFT FAIL"):
            verdict = line
    if verdict is None:
        problems.append("the simulation ended without a verdict")

    total = arguments.chains + arguments.lanes * arguments.lane_chains
    if sorted(lengths) != list(range(total)):
        problems.append(f"{len(lengths)} chains reported, {total} expected")

    # LENGTHS
    print(f"{'chain':>6} {'flops':>6}")
    for index in sorted(lengths):
        length = lengths[index]
        print(f"{index:>6} {'broken' if length is None else length:>6}")
        if length is None:
            problems.append(f"chain {index} does not give back what went in")
        elif length > arguments.limit:
            problems.append(f"chain {index} has {length} flops, over {arguments.limit}")

    # EVERY SCAN FLOP ON A CHAIN
    own = [lengths.get(index) or 0 for index in range(arguments.chains)]
    flops = scan_flops(arguments.netlist)
    if sum(own) != flops:
        problems.append(f"the level's chains hold {sum(own)} flops, its netlist has {flops} scan flops")

    if arguments.lanes:
        lane_flops = scan_flops(arguments.lane_netlist)
        for lane in range(arguments.lanes):
            first = arguments.chains + lane * arguments.lane_chains
            held = sum(lengths.get(first + chain) or 0 for chain in range(arguments.lane_chains))
            if held != lane_flops:
                problems.append(f"lane {lane}'s chains hold {held} flops, its netlist has {lane_flops} scan flops")

    longest = max((length for length in lengths.values() if length), default=0)
    print(f"{len(lengths)} chains, {sum(own)} own scan flops, longest {longest}, limit {arguments.limit}")
    for problem in problems:
        print(f"FAIL: {problem}")
    if problems or verdict != "SCAN SHIFT PASS":
        sys.exit(1)
    print("PASS")


if __name__ == "__main__":
    main()
