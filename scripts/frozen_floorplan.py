import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base revision's final DEF")
parser.add_argument("--final", required=True, help="the final revision's final DEF")
parser.add_argument("--block", action="append", required=True, help="master of a macro or hardened block")
parser.add_argument("--spares", default="spare_", help="name prefix of the spare cells and their tie cells")
args = parser.parse_args()


def fail(text):
    print(f"FAIL frozen floorplan: {text}")
    sys.exit(1)


def section(text, name, path):
    match = re.search(rf"^{name} \d+ ;\n(.*?)^END {name}", text, re.M | re.S)
    if match is None:
        fail(f"{path} has no {name} section")
    return match.group(1)


# DEF CONTENTS
# The outline, every pin with its layer, shape, place and orientation, and
# the master, place and orientation of every instance of the named masters
# and of every spare cell.
def read(path):
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    die = re.search(r"^DIEAREA (.*?) ;", text, re.M)
    units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
    if die is None or units is None:
        fail(f"{path} has no DIEAREA or UNITS")
    pins = {}
    for entry in section(text, "PINS", path).split(";\n"):
        name = re.match(r"\s*- (\S+)", entry)
        if name is None:
            continue
        shapes = re.findall(r"\+ LAYER (\S+) (\( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \))", entry)
        places = re.findall(r"\+ (?:FIXED|PLACED) (\( -?\d+ -?\d+ \)) (\S+)", entry)
        if not shapes or not places:
            fail(f"{path}: pin {name.group(1)} has no shape or place")
        pins[name.group(1)] = (tuple(shapes), tuple(places))
    blocks = {}
    spares = {}
    for entry in section(text, "COMPONENTS", path).split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match is None:
            continue
        place = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
        if match.group(2) in args.block:
            blocks[match.group(1)] = place
        elif match.group(1).startswith(args.spares):
            spares[match.group(1)] = place
    return die.group(1), int(units.group(1)), pins, blocks, spares


base_die, base_units, base_pins, base_blocks, base_spares = read(args.base)
final_die, final_units, final_pins, final_blocks, final_spares = read(args.final)

# COMPARISON
faults = []
if base_units != final_units:
    faults.append(f"units {final_units} against {base_units}")
if base_die != final_die:
    faults.append(f"outline {final_die} against {base_die}")
for name in sorted(set(base_pins) | set(final_pins)):
    if name not in final_pins:
        faults.append(f"pin {name} is missing")
    elif name not in base_pins:
        faults.append(f"pin {name} is new")
    elif base_pins[name] != final_pins[name]:
        faults.append(f"pin {name} differs: {final_pins[name]} against {base_pins[name]}")
if not base_blocks:
    fail(f"{args.base} places no instance of {', '.join(args.block)}")
if not base_spares:
    fail(f"{args.base} has no cell named {args.spares}*")


def compare(base, final):
    for name in sorted(set(base) | set(final)):
        if name not in final:
            faults.append(f"{name} is missing")
        elif name not in base:
            faults.append(f"{name} is new")
        elif base[name] != final[name]:
            master, x, y, orient = final[name]
            base_master, base_x, base_y, base_orient = base[name]
            faults.append(f"{name} ({master}) at ({x / final_units}, {y / final_units}) {orient}, "
                          f"against {base_master} at ({base_x / base_units}, {base_y / base_units}) {base_orient}")


compare(base_blocks, final_blocks)
compare(base_spares, final_spares)
for fault in faults[:20]:
    print(f"differs: {fault}")
if faults:
    fail(f"{len(faults)} differences in outline, pins, placed blocks and spare cells")
masters = sorted({block[0] for block in base_blocks.values()})
print(f"PASS frozen floorplan: outline, {len(base_pins)} pins, {len(base_blocks)} placed blocks "
      f"({', '.join(masters)}) and {len(base_spares)} spare and tie cells as in the base")
