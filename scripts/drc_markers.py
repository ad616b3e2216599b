import argparse
import json
import re
import sys

import klayout.db as db

parser = argparse.ArgumentParser()
parser.add_argument("--report", required=True, help="sign-off report.json of the top")
parser.add_argument("--markers", required=True, help="the deck's marker list")
parser.add_argument("--gds", required=True, help="the top's GDS, with the lanes inside")
parser.add_argument("--lef", action="append", required=True, help="LEF of a lane memory")
args = parser.parse_args()


def fail(text):
    print(f"FAIL drc markers: {text}")
    sys.exit(1)


# JUDGED RULES
# Only rules that sign-off judges and fails are read. Markers of the rules
# that stock blocks break too stand in the same list and are left out.
report = json.load(open(args.report))
drc = report.get("checks", {}).get("drc")
if drc is None:
    fail(f"{args.report} has no drc check")
judged = {}
for item in drc.get("items", []):
    if item["name"].startswith("rule/") and item["status"] != "pass":
        count = re.match(r"(\d+) of ", item["text"])
        if count is None:
            fail(f"unread item {item['name']}: {item['text'][:80]}")
        judged[item["name"][5:]] = int(count.group(1))

markers = []
for number, line in enumerate(open(args.markers), 1):
    fields = line.split()
    if len(fields) != 5:
        fail(f"{args.markers}:{number}: unread line")
    if fields[0] in judged:
        markers.append((fields[0], *map(float, fields[1:])))
for rule, count in judged.items():
    found = sum(1 for marker in markers if marker[0] == rule)
    if found != count:
        fail(f"{rule}: the report counts {count} markers and the list holds {found}")

# MEMORY SUPPLY PINS
# M4 rectangles of each memory's supply pins, in the memory's own frame.
pins = {}
for path in args.lef:
    macro = None
    pin = None
    layer = None
    definitions = False
    for line in open(path):
        words = line.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or definitions:
            definitions = words != ["END", "PROPERTYDEFINITIONS"]
            continue
        if words[0] == "MACRO":
            macro = words[1]
            pins[macro] = []
        elif words[0] == "PIN":
            pin = words[1]
        elif words[0] == "END" and len(words) > 1 and words[1] == pin:
            pin = None
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and pin in ("VDD", "VSS") and layer == "M4":
            pins[macro].append(db.DBox(*map(float, words[1:5])))
for macro, boxes in pins.items():
    if not boxes:
        fail(f"{macro} has no M4 supply pin in its LEF")

# Every placement of each memory in the top, through the lanes.
layout = db.Layout()
layout.read(args.gds)
top = layout.top_cell()
placed = []


def collect(cell, transform):
    for instance in cell.each_inst():
        child = instance.cell
        if instance.is_regular_array():
            fail(f"array instance of {child.name} in {cell.name}")
        total = transform * instance.dcplx_trans
        if child.name in pins:
            placed.extend(total * box for box in pins[child.name])
        elif not child.is_leaf():
            collect(child, total)


collect(top, db.DCplxTrans())
if not placed:
    fail(f"no placement of {', '.join(pins)} in {args.gds}")

# MARKERS ON PINS
# A marker lies on a pin when its box lies wholly inside one of the pin
# rectangles, within a nanometre.
grid = 10.0
buckets = {}
for box in placed:
    for column in range(int(box.left // grid), int(box.right // grid) + 1):
        for row in range(int(box.bottom // grid), int(box.top // grid) + 1):
            buckets.setdefault((column, row), []).append(box)
off = []
for rule, x1, y1, x2, y2 in markers:
    marker = db.DBox(x1, y1, x2, y2)
    candidates = buckets.get((int(marker.center().x // grid), int(marker.center().y // grid)), [])
    if not any(box.enlarged(0.001, 0.001).contains(marker.p1) and box.enlarged(0.001, 0.001).contains(marker.p2)
               for box in candidates):
        off.append((rule, x1, y1, x2, y2))
for rule, x1, y1, x2, y2 in off[:10]:
    print(f"off: {rule} at ({x1}, {y1}) to ({x2}, {y2})")
rules = ", ".join(f"{rule} {count}" for rule, count in sorted(judged.items())) or "none"
if off:
    fail(f"{len(off)} of {len(markers)} judged markers lie off the lane memories' supply pins ({rules})")
print(f"PASS drc markers: {len(markers)} of {len(markers)} judged markers on the lane memories' "
      f"supply pins ({rules}; {len(placed)} pin rectangles)")
