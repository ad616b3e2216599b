import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--base", required=True, help="the base revision's final DEF")
parser.add_argument("--final", required=True, help="the final revision's final DEF")
parser.add_argument("--block", action="append", required=True, help="master of a macro or hardened block")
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
# the place and orientation of every instance of the named masters.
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
    for entry in section(text, "COMPONENTS", path).split(";\n"):
        match = re.match(r"\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", entry, re.S)
        if match and match.group(2) in args.block:
            blocks[match.group(1)] = (match.group(2), int(match.group(3)), int(match.group(4)), match.group(5))
    return die.group(1), int(units.group(1)), pins, blocks


base_die, base_units, base_pins, base_blocks = read(args.base)
final_die, final_units, final_pins, final_blocks = read(args.final)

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
for name in sorted(set(base_blocks) | set(final_blocks)):
    if name not in final_blocks:
        faults.append(f"{name} is missing")
    elif name not in base_blocks:
        faults.append(f"{name} is new")
    elif base_blocks[name] != final_blocks[name]:
        master, x, y, orient = final_blocks[name]
        _, base_x, base_y, base_orient = base_blocks[name]
        faults.append(f"{name} ({master}) at ({x / final_units}, {y / final_units}) {orient}, "
                      f"against ({base_x / base_units}, {base_y / base_units}) {base_orient}")
for fault in faults[:20]:
    print(f"differs: {fault}")
if faults:
    fail(f"{len(faults)} differences in outline, pins and placed blocks")
masters = sorted({block[0] for block in base_blocks.values()})
print(f"PASS frozen floorplan: outline, {len(base_pins)} pins and {len(base_blocks)} placed blocks "
      f"({', '.join(masters)}) as in the base")
