import argparse
import csv
import json
import re
import sys
import tomllib
from collections import defaultdict

import numpy

parser = argparse.ArgumentParser()
parser.add_argument("--grid", required=True, help="the top's supply grid and instances, from scripts/supply_grid.tcl")
parser.add_argument("--run", required=True, help="the top's whole sign-off folder")
parser.add_argument("--lane-run", required=True, help="the lane's whole sign-off folder")
parser.add_argument("--config", required=True, help="the top's sign-off configuration")
parser.add_argument("--rc", required=True, help="the platform's layer and via resistances (set_layer_rc)")
parser.add_argument("--supply", type=float, required=True, help="supply voltage of the drop's corner")
parser.add_argument("--limit", type=float, required=True, help="largest drop at a landing, in percent")
parser.add_argument("--bottom", default="M5", help="lowest layer of the network, the lanes' pin layer")
parser.add_argument("--lane-scale", type=float, default=1.0, help="factor on each lane's power")
parser.add_argument("--signoff-point", action="store_true",
                    help="feed each lane where sign-off does and compare with its run, judging nothing")
args = parser.parse_args()

TIE_OHMS = 1e-3


def fail(text):
    print(f"FAIL landing drop: {text}")
    sys.exit(1)


def key(layer, x, y):
    return (layer, round(x * 1000), round(y * 1000))


# GRID
layers = {}
wires = defaultdict(list)
vias = defaultdict(list)
pins = defaultdict(list)
lane_pins = defaultdict(list)
landings = defaultdict(list)
lanes = {}
instances = {}
try:
    with open(args.grid) as grid:
        for line in grid:
            kind, *fields = line.rstrip("\n").split("\t")
            if kind == "layer":
                layers[fields[0]] = (fields[1], int(fields[2]), float(fields[3]))
            elif kind == "wire":
                wires[fields[0]].append((fields[1], *map(float, fields[2:6])))
            elif kind == "via":
                vias[fields[0]].append((fields[1], fields[2], fields[3], float(fields[4]), float(fields[5]),
                                        int(fields[6])))
            elif kind == "pin":
                pins[fields[0]].append((fields[1], *map(float, fields[2:6])))
            elif kind == "lanepin":
                lane_pins[fields[1], fields[0]].append((fields[2], *map(float, fields[3:7])))
            elif kind == "landing":
                landings[fields[0], fields[1]].append((float(fields[6]), float(fields[7]), int(fields[4]),
                                                       float(fields[2]), float(fields[3])))
            elif kind == "lane":
                lanes[fields[0]] = tuple(map(float, fields[2:6]))
            elif kind == "instance":
                instances[fields[0].replace("\\", "")] = (fields[1], fields[2], *map(float, fields[3:7]))
except (OSError, ValueError, IndexError) as error:
    fail(f"{args.grid}: {error}")
nets = sorted(pins)
if not nets or not lanes or not instances:
    fail(f"{args.grid} lacks supply pins, lanes or instances")
if args.bottom not in layers:
    fail(f"{args.grid} has no layer {args.bottom}")
level = {name: number for name, (_, number, _) in layers.items()}

# RESISTANCES
# The technology LEF carries no resistance, so each layer's sheet resistance
# is the platform's resistance per um at the layer's minimum width from that
# LEF. A layer above the last one given takes that layer's sheet resistance.
sheet = {}
cut = {}
try:
    rc_text = open(args.rc).read()
except OSError as error:
    fail(str(error))
for name, value in re.findall(r"set_layer_rc\s+-layer\s+(\S+)\s+-resistance\s+(\S+)", rc_text):
    if name in layers:
        sheet[name] = float(value) * 1000.0 * layers[name][2]
for name, value in re.findall(r"set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)", rc_text):
    cut[name] = float(value) * 1000.0
last = None
for _, name in sorted((number, name) for name, (kind, number, _) in layers.items() if kind == "ROUTING"):
    if name in sheet:
        last = sheet[name]
    elif last is not None:
        sheet[name] = last


# POWER
# Each instance draws its own power and the fixed power that the
# configuration adds to its master. A lane counts with its own run, as
# sign-off does.
def added_power(path):
    try:
        with open(path, "rb") as source:
            config = tomllib.load(source)
    except (OSError, tomllib.TOMLDecodeError) as error:
        fail(f"{path}: {error}")
    added = dict(config.get("power", {}).get("macro_mw", {}))
    includes = config.get("include", [])
    for include in [includes] if isinstance(includes, str) else includes:
        added.update(added_power(include))
    return added


macro_mw = added_power(args.config)
lane_masters = {instances[name][0] for name in lanes if name in instances}
if len(lane_masters) != 1:
    fail("the lanes are not instances of one master")
lane_master = lane_masters.pop()
if lane_master not in macro_mw:
    try:
        with open(f"{args.lane_run}/report.json") as report:
            macro_mw[lane_master] = json.load(report)["figures"]["power_mw"]
    except (OSError, ValueError, KeyError) as error:
        fail(f"no power of {lane_master} in {args.lane_run}: {error}")

power = {}
missing = []
try:
    with open(f"{args.run}/power/instances.tsv") as table:
        for row in csv.DictReader(table, delimiter="\t"):
            if row["instance"] not in instances:
                missing.append(row["instance"])
                continue
            power[row["instance"]] = float(row["total_w"]) + macro_mw.get(row["cell"], 0.0) / 1000.0
except (OSError, KeyError, ValueError) as error:
    fail(f"{args.run}/power/instances.tsv: {error}")
if missing:
    fail(f"{len(missing)} instances of the power table are not in the grid's DEF, such as {missing[0]}")
for name in lanes:
    if power.get(name, 0.0) <= 0.0:
        fail(f"{name} has no power")
    power[name] *= args.lane_scale
own = [name for name, watts in power.items() if name not in lanes and watts > 0.0]
memories = [name for name in own if instances[name][1] == "block"]
cells = [name for name in own if instances[name][1] != "block"]
print(f"power: {sum(power.values()) * 1000:.2f} mW, of which the lanes {sum(power[name] for name in lanes) * 1000:.2f} mW "
      f"and the top's {len(memories)} memories {sum(power[name] for name in memories) * 1000:.2f} mW")

# SIGN-OFF'S FEED POINTS
# Sign-off feeds each lane on its M5 pins along the row that its voltage file
# gives for the lane. The currents through the lanes' landings and the
# voltages of the lanes and memories are read for the comparison.
signoff_volts = defaultdict(dict)
signoff_amperes = defaultdict(dict)
if args.signoff_point:
    for net in nets:
        spots = {key(args.bottom, x, y) for lane in lanes for x, y, *_ in landings[net, lane]}
        try:
            with open(f"{args.run}/ir/{net}.voltage.csv") as table:
                for row in csv.DictReader(table):
                    name = row["Instance"].replace("\\", "")
                    if name in lanes or name in memories:
                        signoff_volts[net][name] = (float(row["X location"]), float(row["Y location"]),
                                                    float(row["Voltage"]))
            with open(f"{args.run}/ir/{net}.current.csv") as table:
                for row in csv.reader(table):
                    if row[0] == args.bottom and row[3] in level and level[row[3]] > level[args.bottom]:
                        spot = key(row[0], float(row[1]), float(row[2]))
                        if spot in spots:
                            signoff_amperes[net][spot] = float(row[6])
        except (OSError, KeyError, ValueError, IndexError) as error:
            fail(f"sign-off's {net} files in {args.run}/ir: {error}")


# NETWORK
# Nodes stand at the vias, at the ends of each wire and at the feed points.
# Each wire joins the nodes that lie on it in order along its length. A
# memory's own grid ties its supply bars together, so each memory is one
# node, joined through the vias onto its bars.
def solve(net):
    top = max(level[layer] for layer, *_ in pins[net])
    bottom = level[args.bottom]
    index = {}
    edges = []
    vias_at = defaultdict(list)
    bars = []

    def node(layer, x, y):
        return index.setdefault(key(layer, x, y), len(index))

    for cut_layer, lower, upper, x, y, count in vias[net]:
        if level[lower] >= bottom and level[upper] <= top:
            if cut_layer not in cut:
                fail(f"no resistance for {cut_layer}")
            lower_node = node(lower, x, y)
            vias_at[lower_node].append(len(edges))
            edges.append((lower_node, node(upper, x, y), cut[cut_layer] / count))
        elif level[upper] == bottom:
            bars.append((node(upper, x, y), x, y, cut_layer, count))
    landing_nodes = {}
    for lane in lanes:
        landing_nodes[lane] = [index.get(key(args.bottom, x, y)) for x, y, *_ in landings[net, lane]]
        if not landing_nodes[lane] or None in landing_nodes[lane]:
            fail(f"{lane} has no {net} landing in the network")

    net_wires = [(*wire, True) for wire in wires[net] if bottom <= level[wire[0]] <= top]
    for layer in {wire[0] for wire in net_wires} - set(sheet):
        fail(f"no resistance for {layer}")
    feeds = {}
    if args.signoff_point:
        for lane in lanes:
            if lane not in signoff_volts[net]:
                fail(f"sign-off's {net} voltages have no row for {lane}")
            row = signoff_volts[net][lane][1]
            feeds[lane] = node(f"lane {lane}", *signoff_volts[net][lane][:2])
            for layer, lx, ly, ux, uy in lane_pins[net, lane]:
                net_wires.append((layer, lx, ly, ux, uy, False))
                if ly <= row <= uy:
                    edges.append((feeds[lane], node(layer, (lx + ux) / 2, row), TIE_OHMS))
    for layer, lx, ly, ux, uy, _ in net_wires:
        if ux - lx >= uy - ly:
            node(layer, lx, (ly + uy) / 2)
            node(layer, ux, (ly + uy) / 2)
        else:
            node(layer, (lx + ux) / 2, ly)
            node(layer, (lx + ux) / 2, uy)

    position = numpy.array([[x, y] for _, x, y in index], dtype=float) / 1000.0
    on_layer = defaultdict(list)
    for number, (layer, _, _) in enumerate(index):
        on_layer[layer].append(number)
    on_layer = {layer: numpy.array(numbers) for layer, numbers in on_layer.items()}
    own_bottom = set()
    for layer, lx, ly, ux, uy, top_wire in net_wires:
        numbers = on_layer[layer]
        x, y = position[numbers, 0], position[numbers, 1]
        inside = numbers[(x >= lx - 0.0005) & (x <= ux + 0.0005) & (y >= ly - 0.0005) & (y <= uy + 0.0005)]
        along, across = (0, uy - ly) if ux - lx >= uy - ly else (1, ux - lx)
        inside = inside[numpy.argsort(position[inside, along], kind="stable")]
        for first, second, span in zip(inside[:-1], inside[1:], numpy.diff(position[inside, along])):
            if span > 0:
                edges.append((first, second, sheet[layer] * span / across))
        if layer == args.bottom and top_wire:
            own_bottom.update(inside.tolist())
    own_bottom = numpy.array(sorted(own_bottom), dtype=int)
    if own_bottom.size == 0:
        fail(f"no {net} node on the top's own {args.bottom} wires")
    spots = position[own_bottom]

    def nearest(x, y):
        return own_bottom[((spots - [x, y]) ** 2).sum(axis=1).argmin()]

    memory_nodes = {}
    bar_spots = numpy.array([[x, y] for _, x, y, *_ in bars]).reshape(-1, 2)
    for name in memories:
        _, _, lx, ly, ux, uy = instances[name]
        memory_nodes[name] = node(f"memory {name}", (lx + ux) / 2, (ly + uy) / 2)
        over = numpy.flatnonzero((bar_spots[:, 0] >= lx) & (bar_spots[:, 0] <= ux) &
                                 (bar_spots[:, 1] >= ly) & (bar_spots[:, 1] <= uy))
        for number in over:
            bar_node, _, _, cut_layer, count = bars[number]
            if cut_layer not in cut:
                fail(f"no resistance for {cut_layer}")
            edges.append((memory_nodes[name], bar_node, cut[cut_layer] / count))
        if over.size == 0:
            edges.append((memory_nodes[name], nearest((lx + ux) / 2, (ly + uy) / 2), TIE_OHMS))
    position = numpy.array([[x, y] for _, x, y in index], dtype=float) / 1000.0

    count = len(index)
    edges = numpy.array(edges, dtype=float)
    first = edges[:, 0].astype(int)
    second = edges[:, 1].astype(int)
    conductance = 1.0 / edges[:, 2]

    # Sources on the top layer, within the net's pins.
    fixed = numpy.zeros(count, dtype=bool)
    for layer, lx, ly, ux, uy in pins[net]:
        if level[layer] == top and layer in on_layer:
            numbers = on_layer[layer]
            x, y = position[numbers, 0], position[numbers, 1]
            fixed[numbers[(x >= lx) & (x <= ux) & (y >= ly) & (y <= uy)]] = True
    if not fixed.any():
        fail(f"no {net} node lies on the net's pins")

    # Currents drawn at each node, in amperes.
    current = numpy.zeros(count)
    for lane in lanes:
        sinks = [feeds[lane]] if args.signoff_point else landing_nodes[lane]
        numpy.add.at(current, sinks, power[lane] / args.supply / len(sinks))
    for name in memories:
        current[memory_nodes[name]] += power[name] / args.supply
    centres = numpy.array([[(instances[name][2] + instances[name][4]) / 2, (instances[name][3] + instances[name][5]) / 2]
                           for name in cells]).reshape(-1, 2)
    amperes = numpy.array([power[name] for name in cells]) / args.supply
    for start in range(0, len(cells), 2000):
        part = slice(start, start + 2000)
        distance = ((centres[part, None, :] - spots[None, :, :]) ** 2).sum(axis=2)
        numpy.add.at(current, own_bottom[distance.argmin(axis=1)], amperes[part])

    # Parts of the network with no way to a pin.
    label = numpy.arange(count)
    while True:
        lowest = numpy.minimum(label[first], label[second])
        joined = label.copy()
        numpy.minimum.at(joined, first, lowest)
        numpy.minimum.at(joined, second, lowest)
        joined = joined[joined]
        if numpy.array_equal(joined, label):
            break
        label = joined
    fed = numpy.isin(label, numpy.unique(label[fixed]))
    if current[~fed].sum() > 0.0:
        x, y = position[numpy.argmax(numpy.where(fed, 0.0, current))]
        fail(f"{current[~fed].sum() * 1000:.3f} mA of {net} is drawn where no path leads to a pin, "
             f"the most at ({x:.3f}, {y:.3f})")

    # Conjugate gradients on the free nodes, with Jacobi scaling.
    free = fed & ~fixed
    diagonal = numpy.bincount(first, conductance, count) + numpy.bincount(second, conductance, count)
    inner = free[first] & free[second]
    inner_first, inner_second, inner_conductance = first[inner], second[inner], conductance[inner]

    def apply(vector):
        result = diagonal * vector
        result -= numpy.bincount(inner_first, inner_conductance * vector[inner_second], count)
        result -= numpy.bincount(inner_second, inner_conductance * vector[inner_first], count)
        return numpy.where(free, result, 0.0)

    drop = numpy.zeros(count)
    residual = numpy.where(free, current, 0.0)
    scale = numpy.where(free & (diagonal > 0), 1.0 / numpy.where(diagonal > 0, diagonal, 1.0), 0.0)
    step = scale * residual
    product = residual @ step
    target = 1e-12 * numpy.linalg.norm(residual)
    for iteration in range(1, 100001):
        image = apply(step)
        alpha = product / (step @ image)
        drop += alpha * step
        residual -= alpha * image
        if numpy.linalg.norm(residual) <= target:
            break
        scaled = scale * residual
        next_product = residual @ scaled
        step = scaled + next_product / product * step
        product = next_product
    else:
        fail(f"{net} did not converge in {iteration} iterations")

    top_name = next(name for name, number in level.items() if number == top)
    print(f"{net}: {count} nodes from {args.bottom} to {top_name}, {int(fixed.sum())} on the pins, "
          f"solved in {iteration} iterations")
    return dict(drop=drop, position=position, conductance=conductance, first=first, second=second,
                landing_nodes=landing_nodes, vias_at=vias_at, feeds=feeds,
                memory_nodes=memory_nodes, own_bottom=own_bottom)


# RESULTS
worst = {}
for net in nets:
    result = solve(net)
    drop = result["drop"]
    position = result["position"]
    nominal = args.supply if net == "VDD" else 0.0
    if args.signoff_point:
        for lane in sorted(lanes):
            theirs = abs(nominal - signoff_volts[net][lane][2]) * 1000
            ours = drop[result["feeds"][lane]] * 1000
            shares = []
            for number, (x, y, *_) in zip(result["landing_nodes"][lane], landings[net, lane]):
                spot = key(args.bottom, x, y)
                if spot not in signoff_amperes[net]:
                    fail(f"sign-off's {net} currents have no via at ({x}, {y})")
                edges = result["vias_at"][number]
                mine = numpy.abs(result["conductance"][edges] *
                                 (drop[result["first"][edges]] - drop[result["second"][edges]])).sum()
                shares.append((signoff_amperes[net][spot] * 1000, mine * 1000))
            shares = numpy.array(shares)
            gap = numpy.abs(shares[:, 0] - shares[:, 1])
            print(f"{net} {lane}: sign-off {theirs:.2f} mV, solver {ours:.2f} mV; over its {len(gap)} landings "
                  f"sign-off carries {shares[:, 0].sum():.2f} mA, the solver {shares[:, 1].sum():.2f} mA, "
                  f"the largest {shares[:, 0].max():.3f} and {shares[:, 1].max():.3f} mA, "
                  f"{gap.max() * 1000:.0f} uA apart at most")
        for name in sorted(memories):
            if name not in signoff_volts[net]:
                fail(f"sign-off's {net} voltages have no row for {name}")
            theirs = abs(nominal - signoff_volts[net][name][2]) * 1000
            ours = drop[result["memory_nodes"][name]] * 1000
            print(f"{net} {name}: sign-off {theirs:.2f} mV, solver {ours:.2f} mV")
        continue
    for lane in sorted(lanes):
        numbers = result["landing_nodes"][lane]
        at = int(numpy.argmax(drop[numbers]))
        x, y, _, lane_x, lane_y = landings[net, lane][at]
        value = 100.0 * drop[numbers[at]] / args.supply
        worst[net, lane] = value
        print(f"{net} {lane}: {len(numbers)} landings, worst {value:.3f}% ({drop[numbers[at]] * 1000:.2f} mV) "
              f"at ({x:.3f}, {y:.3f}), ({lane_x:.3f}, {lane_y:.3f}) in the lane")
    own_bottom = result["own_bottom"]
    at = own_bottom[int(numpy.argmax(drop[own_bottom]))]
    print(f"{net} top {args.bottom}: worst {100.0 * drop[at] / args.supply:.3f}% ({drop[at] * 1000:.2f} mV) "
          f"at ({position[at][0]:.3f}, {position[at][1]:.3f}), not judged here")

if args.signoff_point:
    print("sign-off's feed points: compared only, nothing judged")
    sys.exit(0)
summary = ", ".join(f"{net} {max(value for (name, _), value in worst.items() if name == net):.3f}%" for net in nets)
over = [f"{net} {lane} {value:.3f}%" for (net, lane), value in sorted(worst.items()) if value > args.limit]
if over:
    fail(f"{', '.join(over)} over {args.limit:g}% at the landings")
print(f"PASS landing drop: {summary} at the lane landings (at most {args.limit:g}%)")
