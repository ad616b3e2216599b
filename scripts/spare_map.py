import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True, help="placed or routed DEF of one level")
parser.add_argument("--macros", required=True, help="LEF files giving the macros' sizes")
parser.add_argument("--out", required=True, help="SVG to write")
parser.add_argument("--width", type=int, default=800, help="picture width in pixels")
args = parser.parse_args()


def fail(text):
    sys.exit(f"FAIL spare map: {text}")


# MACRO SIZES
sizes = {}
for path in args.macros.split():
    try:
        text = open(path).read()
    except OSError as error:
        fail(str(error))
    for name, width, height in re.findall(r"^MACRO (\S+).*?^\s*SIZE ([\d.]+) BY ([\d.]+)", text, re.M | re.S):
        sizes[name] = (float(width), float(height))

# LAYOUT
try:
    text = open(args.def_file).read()
except OSError as error:
    fail(str(error))
units = re.search(r"^UNITS DISTANCE MICRONS (\d+) ;", text, re.M)
die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
components = re.search(r"^COMPONENTS \d+ ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
if units is None or die is None or components is None:
    fail(f"{args.def_file} has no UNITS, DIEAREA or COMPONENTS")
scale = float(units.group(1))
die_width = int(die.group(3)) / scale
die_height = int(die.group(4)) / scale

blocks = []
spares = []
for name, master, x, y, orient in re.findall(
        r"^\s*- (\S+) (\S+) .*?\+ (?:FIXED|PLACED) \( (-?\d+) (-?\d+) \) (\S+)", components.group(1), re.M | re.S):
    x, y = int(x) / scale, int(y) / scale
    if master in sizes:
        width, height = sizes[master]
        if orient in ("E", "W", "FE", "FW"):
            width, height = height, width
        blocks.append((name, x, y, width, height))
    elif name.startswith("spare_"):
        spares.append((name, master, x, y))
if not spares:
    fail(f"{args.def_file} has no spare cells")

# PICTURE
# Macros in grey, spares as red marks drawn larger than the cells, one label
# for each island at its first cell.
pixel = args.width / die_width
height = die_height * pixel


def box(x, y, width, height, style):
    return (f'<rect x="{x * pixel:.1f}" y="{(die_height - y - height) * pixel:.1f}" '
            f'width="{width * pixel:.1f}" height="{height * pixel:.1f}" {style}/>')


lines = [f'<svg xmlns="http://www.w3.org/2000/svg" width="{args.width}" height="{height:.0f}">',
         box(0, 0, die_width, die_height, 'fill="white" stroke="black"')]
for name, x, y, width, height_um in blocks:
    lines.append(box(x, y, width, height_um, 'fill="#d0d0d0" stroke="#808080"'))
islands = {}
for name, master, x, y in spares:
    islands.setdefault(name.split("_")[1], (x, y))
    lines.append(box(x, y, 0.9, 0.6, 'fill="#d01010"'))
for island, (x, y) in sorted(islands.items(), key=lambda item: int(item[0])):
    lines.append(f'<text x="{x * pixel + 6:.1f}" y="{(die_height - y) * pixel + 4:.1f}" '
                 f'font-family="DejaVu Sans" font-size="12" fill="#a00000">{island}</text>')
lines.append("</svg>")
open(args.out, "w").write("\n".join(lines) + "\n")
print(f"{len(spares)} spare and tie cells in {len(islands)} islands, {len(blocks)} macros, written to {args.out}")
