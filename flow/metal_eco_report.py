import argparse
import re
import shlex
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--start", required=True, help="DEF of the release layout")
parser.add_argument("--final", required=True, help="DEF after the metal ECO")
parser.add_argument("--eco", required=True, help="ECO file")
parser.add_argument("--tech-lef", required=True)
parser.add_argument("--output", required=True)
args = parser.parse_args()


def section(text, name):
    start = re.search(rf"^{name} \d+ ;$", text, re.M)
    end = re.search(rf"^END {name}$", text, re.M)
    if not start or not end:
        sys.exit(f"no {name} section")
    return text[start.end():end.start()]


def entries(body):
    return {match[1]: match[2] for match in re.finditer(r"^\s*- (\S+)(.*?);\s*$", body, re.M | re.S)}


def read_def(path):
    text = open(path).read()
    components = {}
    for name, rest in entries(section(text, "COMPONENTS")).items():
        components[name] = " ".join(rest.split())
    nets = {}
    for name, rest in entries(section(text, "NETS")).items():
        pins = sorted(re.findall(r"\( (\S+ \S+) \)", rest.split("+")[0]))
        routing = rest.split("+ ROUTED", 1)[1] if "+ ROUTED" in rest else ""
        nets[name] = (pins, routing)
    vias = {}
    if re.search(r"^VIAS \d+ ;$", text, re.M):
        for name, rest in entries(section(text, "VIAS")).items():
            vias[name] = set(re.findall(r"\b(M\d+|V\d+|Pad)\b", rest))
    return components, nets, section(text, "SPECIALNETS"), vias


# The layers of each via: the design's own from its DEF, the kit's from the
# technology LEF.
tech_vias = {}
for match in re.finditer(r"^VIA (\S+).*?^END \1", open(args.tech_lef).read(), re.M | re.S):
    tech_vias[match[1]] = set(re.findall(r"^\s*LAYER (\S+)", match[0], re.M))

start_cells, start_nets, start_special, start_vias = read_def(args.start)
final_cells, final_nets, final_special, final_vias = read_def(args.final)
via_layers = {**tech_vias, **start_vias, **final_vias}


# Each shape of a net's routing, with the layers it draws on: a wire segment
# or a patch on its layer, a via on its cut and both metals. Wiring goes on
# on the via's other metal after a via.
def shapes(routing):
    found = set()
    for part in routing.split(" NEW "):
        words = re.findall(r"\(.*?\)|\S+", part)
        if not words:
            continue
        layer = words[0]
        point = None
        index = 1
        while index < len(words):
            word = words[index]
            if word.startswith("("):
                values = word.strip("()").split()
                x = point[0] if values[0] == "*" else values[0]
                y = point[1] if values[1] == "*" else values[1]
                if point is not None:
                    found.add((layer, ("wire", point, (x, y))))
                point = (x, y)
            elif word == "RECT":
                found.add((layer, ("rect", point, words[index + 1])))
                index += 1
            elif word in via_layers:
                for via_layer in via_layers[word]:
                    found.add((via_layer, ("via", word, point)))
                metals = sorted(name for name in via_layers[word] if name.startswith("M") and name != layer)
                layer = metals[0] if metals else layer
            index += 1
    return found


edited = set()
for line in open(args.eco):
    if line.strip():
        words = shlex.split(line)
        if words[0] == "create":
            edited.add(words[1])
        elif words[0] in ("connect", "disconnect"):
            edited.add(words[2])

cells = []
for name, cell in start_cells.items():
    if name not in final_cells:
        cells.append(f"removed {name} {cell}")
    elif final_cells[name] != cell:
        cells.append(f"changed {name} {cell} -> {final_cells[name]}")
cells += [f"added {name} {final_cells[name]}" for name in final_cells if name not in start_cells]

rerouted = []
layers = set()
for name, (pins, routing) in final_nets.items():
    old_pins, old_routing = start_nets.get(name, (None, ""))
    if old_pins == pins and old_routing == routing:
        continue
    rerouted.append(name)
    layers.update(layer for layer, _ in shapes(old_routing) ^ shapes(routing))
removed_nets = sorted(set(start_nets) - set(final_nets))

lines = [
    f"cells: {len(start_cells)} at the start, {len(final_cells)} after, {len(cells)} added, removed, moved or resized",
    *cells,
    f"nets routed again: {len(rerouted)} (the ECO file edits {len(edited)})",
    *[f"  {name}: {len(final_nets[name][0])} pins, {'new' if name not in start_nets else 'pins changed' if start_nets[name][0] != final_nets[name][0] else 'wires changed'}"
      for name in sorted(rerouted)],
    f"nets removed: {len(removed_nets)}",
    f"supply wiring: {'unchanged' if start_special == final_special else 'CHANGED'}",
    f"layers whose shapes changed: {' '.join(sorted(layers, key=lambda layer: (layer[0], int(layer[1:]) if layer[1:].isdigit() else 0)))}",
]
open(args.output, "w").write("\n".join(lines) + "\n")
print("\n".join(lines))

faults = []
if cells:
    faults.append(f"{len(cells)} cells changed")
if set(rerouted) != edited:
    faults.append(f"nets routed again differ from the ECO file's: {sorted(set(rerouted) ^ edited)}")
if removed_nets:
    faults.append(f"nets removed: {removed_nets}")
if start_special != final_special:
    faults.append("the supply wiring changed")
if faults:
    sys.exit("metal eco report: " + "; ".join(faults))
