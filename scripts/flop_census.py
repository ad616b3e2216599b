import argparse
import re
import sys
from pathlib import Path

# A flop of the kit is a scan cell with a QN output. The census reads that pin
# of every flop through the bench's instance of the top, so the lane's flops
# are listed once for each lane instance.
FLOP = re.compile(r"^\s*(?:S?DFF\w*|SDF\w+)_ASAP7_75t_\w+\s+(\\\S+|[A-Za-z_][\w$]*)\s", re.MULTILINE)
FLOP_CELL = re.compile(r"^\s*(?:S?DFF\w*|SDF\w+)_ASAP7_75t_\w+\s", re.MULTILINE)


def flops(path):
    if not path.is_file():
        sys.exit(f"FAIL: netlist {path} is missing")
    text = path.read_text()
    names = FLOP.findall(text)
    if not names:
        sys.exit(f"FAIL: no flops found in {path}")
    cells = len(FLOP_CELL.findall(text))
    if cells != len(names):
        sys.exit(f"FAIL: {cells} flops in {path}, but the names of only {len(names)} could be read")
    return names


def reference(prefix, name):
    if name.startswith("\\"):
        return f"dut.{prefix}{name} .QN", prefix + name[1:]
    return f"dut.{prefix}{name}.QN", prefix + name


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--lane-netlist", required=True, type=Path)
    parser.add_argument("--lanes", type=int, default=4)
    parser.add_argument("--out", required=True, type=Path)
    arguments = parser.parse_args()

    # Spare flops have their clock tied low and hold no state of the design,
    # so they stay unknown and are counted apart.
    top = flops(arguments.netlist)
    lane = flops(arguments.lane_netlist)
    spares = [name for name in top + lane if name.startswith("spare_")]
    top = [name for name in top if not name.startswith("spare_")]
    lane = [name for name in lane if not name.startswith("spare_")]
    references = [reference("", name) for name in top]
    for index in range(arguments.lanes):
        references += [reference(f"u_lane{index}.", name) for name in lane]

    lines = ["task automatic flop_census(input string label);", "  int unknown = 0;"]
    for pin, shown in references:
        lines.append(f'  if ($isunknown({pin})) begin unknown++; $display("UNRESET %s {shown}", label); end')
    lines.append(f'  $display("CENSUS %s %0d of {len(references)} flops unknown", label, unknown);')
    lines.append("endtask")
    arguments.out.parent.mkdir(parents=True, exist_ok=True)
    arguments.out.write_text("\n".join(lines) + "\n")
    print(f"{len(references)} flops in the census, written to {arguments.out}; "
          f"{len(spares)} spare flops left out (top and one lane)")


if __name__ == "__main__":
    main()
