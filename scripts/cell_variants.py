import argparse
import re
import sys
from pathlib import Path

# The kit's behavioural models cover the regular-threshold cells only. A low
# or super-low threshold cell is simulated as a wrapper around its regular
# twin, so that the models are read where they lie and never copied.

CELL = re.compile(r"^\s*(\w+)_ASAP7_75t_(L|SL)\s+[\\\w]", re.MULTILINE)
MODULE = re.compile(r"^\s*module\s+(\w+)\s*(\([^)]*\))?\s*;(.*?)^\s*endmodule", re.MULTILINE | re.DOTALL)
DECLARATION = re.compile(r"^\s*(input|output)\s+(?:logic\s+|wire\s+|reg\s+)?([^;]+);", re.MULTILINE)


def read_ports(text):
    ports = {}
    for module in MODULE.finditer(text):
        directions = []
        for declaration in DECLARATION.finditer(module.group(3)):
            for name in declaration.group(2).split(","):
                directions.append((declaration.group(1), name.strip()))
        header = module.group(2) or ""
        if "input" in header or "output" in header:
            for declaration in re.finditer(r"(input|output)\s+(?:logic\s+|wire\s+)?(\w+)", header):
                directions.append((declaration.group(1), declaration.group(2)))
        ports[module.group(1)] = directions
    return ports


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--netlists", nargs="+", required=True)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    ports = {}
    for path in arguments.models:
        ports.update(read_ports(Path(path).read_text()))

    wanted = set()
    for path in arguments.netlists:
        if not Path(path).is_file():
            sys.exit(f"FAIL: netlist {path} is missing")
        for match in CELL.finditer(Path(path).read_text()):
            wanted.add((match.group(1), match.group(2)))

    lines = []
    missing = []
    for base, threshold in sorted(wanted):
        regular = f"{base}_ASAP7_75t_R"
        if regular not in ports:
            missing.append(f"{base}_ASAP7_75t_{threshold}")
            continue
        names = [name for _, name in ports[regular]]
        lines.append(f"module {base}_ASAP7_75t_{threshold} ({', '.join(names)});")
        for direction, name in ports[regular]:
            lines.append(f"  {direction} {name};")
        connections = ", ".join(f".{name}({name})" for name in names)
        lines.append(f"  {regular} twin ({connections});")
        lines.append("endmodule")
        lines.append("")

    if missing:
        sys.exit("FAIL: no regular-threshold model for " + ", ".join(missing))
    Path(arguments.out).parent.mkdir(parents=True, exist_ok=True)
    Path(arguments.out).write_text("\n".join(lines))
    print(f"{len(wanted)} threshold variants written to {arguments.out}")


if __name__ == "__main__":
    main()
