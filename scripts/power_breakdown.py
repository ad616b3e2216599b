import argparse
import gzip
import json
import re
import sys
import tomllib
from collections import Counter, defaultdict
from pathlib import Path

FLOP = re.compile(r"^(DFF|SDF|ASYNC_DFF)")
CLOCK_GATE = re.compile(r"^ICG")
PASS_THROUGH = re.compile(r"^(BUF|INV|HB|CKINV)")
ANONYMOUS = re.compile(r"^_\d+_(_eco\d+)?$")
HOLD = re.compile(r"^hold\d+$")
REPAIR = re.compile(r"^(rebuffer|load_slew|max_length|wire|input_buffer|output_buffer|split)\d+$")
REMAP = re.compile(r"^remap\d+$")
ECO = re.compile(r"^eco\d+$")
SPARE = re.compile(r"^spare_")
FABRIC = re.compile(r"^(FILLER|TAP_TAPCELL|PHY_EDGE)")
SKIP_FANOUT = 32


def fail(message):
    sys.exit(f"FAIL: {message}")


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    if path.suffix == ".gz":
        return gzip.open(path, "rt").read()
    return path.read_text()


# LIBERTY
LIBERTY_TOKEN = re.compile(r"\b(cell|pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{|\{|\}|\bdirection\s*:\s*\"?(\w+)")


# Direction of every pin and bus, read at the pin's own level so that the
# nested timing and memory groups are passed over.
def liberty_pins(text, directions):
    stack = []
    cell = None
    for token in LIBERTY_TOKEN.finditer(text):
        kind, name, direction = token.groups()
        if kind == "cell":
            cell = directions.setdefault(name, {})
            stack.append(("cell", name))
        elif kind in ("pin", "bus"):
            stack.append(("pin", name))
        elif direction is not None:
            if stack and stack[-1][0] == "pin" and cell is not None:
                cell[stack[-1][1]] = direction
        elif token.group(0) == "{":
            stack.append(("group", None))
        elif stack:
            stack.pop()


def macro_clock_energy(text, path):
    if not re.search(r"capacitive_load_unit\s*\(\s*1\s*,\s*pf\s*\)", text) or '"1V"' not in text:
        fail(f"{path}: units are not 1 pF and 1 V, so internal energy is not in pJ")
    cell = re.search(r"\bcell\s*\(\s*(\w+)\s*\)", text)
    if cell is None:
        fail(f"{path}: no cell")
    energy = {}
    for pin in re.finditer(r"\bpin\s*\(\s*(\w+)\s*\)\s*\{", text):
        block = text[pin.end():text.find("\n    }", pin.end())]
        if not re.search(r"clock\s*:\s*true", block):
            continue
        values = re.findall(r"(rise_power|fall_power)\s*\([^)]*\)\s*\{[^}]*?values\s*\(\s*\"([\d.eE+-]+)", block)
        if len(values) != 2:
            fail(f"{path}: clock pin {pin.group(1)} has no rise and fall energy")
        energy[pin.group(1)] = sum(float(value) for _, value in values) / 2
    if not energy:
        fail(f"{path}: no clock pin with internal power")
    return cell.group(1), energy


# NETLIST
INSTANCE = re.compile(r"^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*?)\);", re.MULTILINE | re.DOTALL)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)")
NET = re.compile(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\d+'[bh][0-9a-fA-F]+")


def read_netlist(path):
    text = read_text(path)
    module = re.search(r"^module\s+(\w+)\s*\((.*?)\);", text, re.MULTILINE | re.DOTALL)
    if module is None:
        fail(f"{path}: no module header")
    inputs = set()
    for declaration in re.finditer(r"^\s*input\s+(\[\d+:\d+\]\s*)?(\w+)\s*;", text, re.MULTILINE):
        if declaration.group(1):
            high, low = map(int, re.findall(r"\d+", declaration.group(1)))
            inputs.update(f"{declaration.group(2)}[{bit}]" for bit in range(min(high, low), max(high, low) + 1))
        else:
            inputs.add(declaration.group(2))
    body = text[module.end():text.rfind("endmodule")]
    cells = {}
    for match in INSTANCE.finditer(body):
        cell, name, pins = match.groups()
        if cell in ("input", "output", "wire", "assign", "inout"):
            continue
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            connections[pin] = [item.strip().lstrip("\\") for item in NET.findall(net)]
        if not connections and pins.strip():
            fail(f"{path}: the pins of {name} could not be read")
        cells[name.lstrip("\\")] = (cell, connections)
    statements = len(re.findall(r"^\s*[A-Za-z_][\w$]*\s+(?:\\\S+|[A-Za-z_][\w$]*)\s*\(", body, re.MULTILINE))
    if statements != len(cells):
        fail(f"{path}: {statements} instances, but only {len(cells)} could be read")
    return cells, inputs


def read_def(path):
    if not path.is_file():
        fail(f"{path} is missing")
    components = {}
    clock_nets = set()
    section = None
    net = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] in ("COMPONENTS", "NETS"):
                section = words[0]
                continue
            if words[0] == "END" and len(words) > 1 and words[1] in ("COMPONENTS", "NETS"):
                section = None
                continue
            if section == "COMPONENTS" and words[0] == "-":
                components[words[1].replace("\\", "")] = words[2]
            elif section == "NETS":
                if words[0] == "-":
                    net = words[1].replace("\\", "")
                if "USE" in words and words[words.index("USE") + 1] == "CLOCK":
                    clock_nets.add(net)
    if not components:
        fail(f"{path}: no COMPONENTS section")
    return components, clock_nets


# SIGN-OFF RUN
def read_instances(path):
    rows = {}
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}: header is not instance, cell, internal, switching, leakage, total")
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        if len(fields) != 6:
            fail(f"{path}:{number}: {len(fields)} fields, 6 expected")
        try:
            rows[fields[0]] = (fields[1], *map(float, fields[2:]))
        except ValueError:
            fail(f"{path}:{number}: a power figure is not a number")
        if abs(sum(rows[fields[0]][1:4]) - rows[fields[0]][4]) > 1e-9 + 1e-6 * abs(rows[fields[0]][4]):
            fail(f"{path}:{number}: parts do not add up to the total")
    if not rows:
        fail(f"{path}: no instance")
    return rows


def read_activity(path):
    activity = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        if not line.startswith('set "::so::activity('):
            continue
        match = re.match(r'set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$', line)
        if match is None:
            fail(f"{path}:{number}: activity line not understood")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if not activity:
        fail(f"{path}: no activity")
    return activity


def read_run_log(path):
    text = read_text(path)
    figures = defaultdict(list)
    for name, value in re.findall(r"^FIGURE (\w+) (\S+)$", text, re.MULTILINE):
        figures[name].append(float(value))
    if not figures["scan_cycles"]:
        fail(f"{path}: the workload run printed no scan")
    if len(figures["scan_start_ns"]) != len(figures["scan_cycles"]) or len(figures["scan_end_ns"]) != len(figures["scan_cycles"]):
        fail(f"{path}: scan start and end are not given for every scan")
    return figures


# CLOCK TRACE
def trace_clocks(cells, inputs, drivers):
    def source(net, path):
        for _ in range(64):
            if net in inputs:
                return f"port {net}", path
            driver = drivers.get(net)
            if driver is None:
                return "undriven", path
            name, _ = driver
            cell = cells[name][0]
            path.append(net)
            if CLOCK_GATE.match(cell):
                return f"gate {name}", path
            if PASS_THROUGH.match(cell):
                net = cells[name][1]["A"][0]
                continue
            if cell.startswith("TIE"):
                return "tied", path
            return f"cell {cell}", path
        fail(f"clock of {net} not found in 64 steps")

    flops = Counter()
    flop_sources = {}
    clock_nets = set()
    for name, (cell, pins) in cells.items():
        if not FLOP.match(cell):
            continue
        origin, path = source(pins["CLK"][0], [])
        flop_sources[name] = origin
        if not SPARE.match(name):
            clock_nets.update(path)
    gate_sources = {}
    for name, (cell, pins) in cells.items():
        if CLOCK_GATE.match(cell):
            origin, path = source(pins["CLK"][0], [])
            gate_sources[name] = origin
            clock_nets.update(path)
    return flop_sources, gate_sources, clock_nets, source


# UNITS
def unit_of(name):
    if "." not in name:
        return None
    parts = name.split(".")
    if parts[0] == "u_fft" and re.match(r"u_(stage|twiddle)\d+$", parts[1]):
        return f"{parts[0]}.{parts[1]}"
    if parts[0] == "u_fft":
        return "u_fft (other)"
    return re.sub(r"\[\d+\]$", "", parts[0])


def attribute(cells, drivers, loads, labels, clock_nets):
    neighbours = defaultdict(set)
    for net, driver in drivers.items():
        if net in clock_nets or len(loads.get(net, ())) > SKIP_FANOUT:
            continue
        for load in loads.get(net, ()):
            neighbours[driver[0]].add(load)
            neighbours[load].add(driver[0])
    open_cells = {name for name in cells if name not in labels}
    while True:
        found = {}
        for name in open_cells:
            votes = Counter(labels[other] for other in neighbours[name] if other in labels)
            if votes:
                found[name] = sorted(votes.items(), key=lambda item: (-item[1], item[0]))[0][0]
        if not found:
            return labels
        labels.update(found)
        open_cells -= set(found)


# TABLES
def table(title, header, rows):
    widths = [max(len(str(row[index])) for row in [header] + rows) for index in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    print(title)
    print("~" * len(title))
    print()
    print(rule)
    print("  ".join(str(cell).ljust(width) for cell, width in zip(header, widths)).rstrip())
    print(rule)
    for row in rows:
        print("  ".join(str(cell).ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()


def milliwatt(value):
    return f"{value * 1e3:.3f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("run", type=Path, help="the level's sign-off folder")
    parser.add_argument("--netlist", required=True, type=Path)
    parser.add_argument("--def", dest="layout", required=True, type=Path)
    parser.add_argument("--limits", required=True, type=Path, help="the level's limits, for the memories' fixed share")
    parser.add_argument("--lane-run", type=Path, help="the lane's sign-off folder, when the level holds lanes")
    arguments = parser.parse_args()

    report_path = arguments.run / "report.json"
    if not report_path.is_file():
        fail(f"{report_path} is missing")
    report = json.loads(report_path.read_text())
    figures = report.get("figures", {})
    keys = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
            "sequential_power_mw", "combinational_power_mw", "macro_power_mw", "workload_ns"]
    for key in keys:
        if not isinstance(figures.get(key), (int, float)):
            fail(f"{report_path}: figure {key} is missing")
    # A run of the power checks alone has no period figure: the power check's own item gives it.
    if not isinstance(figures.get("period_clk_ns"), (int, float)):
        items = report.get("checks", {}).get("power", {}).get("items", [])
        periods = [re.search(r"runs clk at ([0-9.]+) ns", item.get("text", "")) for item in items]
        periods = [float(match.group(1)) for match in periods if match]
        if len(periods) != 1:
            fail(f"{report_path}: neither figure period_clk_ns nor the power check's period item")
        figures["period_clk_ns"] = periods[0]
    # The window that the power check counted, from its note; the whole run where there is none.
    notes = report.get("checks", {}).get("power", {}).get("notes", [])
    windows = [re.search(r"activity is counted from (\d+) to (\d+) ns of the run's (\d+)", note) for note in notes]
    windows = [tuple(int(value) for value in match.groups()) for match in windows if match]
    if len(windows) > 1:
        fail(f"{report_path}: the power check gives more than one window")
    window = windows[0] if windows else None
    if window is not None and abs(window[1] - window[0] - figures["workload_ns"]) > 1:
        fail(f"{report_path}: the window {window[0]} to {window[1]} ns is not workload_ns {figures['workload_ns']}")
    limits = tomllib.loads(read_text(arguments.limits))
    fixed = limits.get("power", {}).get("macro_mw")
    if not fixed:
        fail(f"{arguments.limits}: no [power.macro_mw] table")

    instances = read_instances(arguments.run / "power" / "instances.tsv")
    activity = read_activity(arguments.run / "activity" / "activity.tcl")
    bench = read_run_log(arguments.run / "activity" / "run.log")
    cells, inputs = read_netlist(arguments.netlist)
    components, def_clock_nets = read_def(arguments.layout)

    # LIBRARIES
    tcl = read_text(arguments.run / "power" / "power.tcl")
    libraries = re.search(r"set ::so::libs \[list (.*?)\]\n", tcl)
    if libraries is None:
        fail("power.tcl names no libraries")
    directions = {}
    clock_energy = {}
    for library in re.findall(r'"([^"]+)"', libraries.group(1)):
        text = read_text(Path(library))
        liberty_pins(text, directions)
        if "/power/macro" in library and re.search(r"\bmemory\s*\(\s*\)", text):
            cell, energy = macro_clock_energy(text, library)
            clock_energy[cell] = energy
    if not clock_energy:
        fail("power.tcl names no memory library")

    # CROSS CHECKS
    if set(instances) != set(components):
        missing = len(set(components) - set(instances))
        extra = len(set(instances) - set(components))
        fail(f"instances.tsv and the DEF differ: {missing} components without power, {extra} rows not placed")
    logic = {name for name, row in instances.items() if not FABRIC.match(name)}
    if logic - set(cells):
        fail(f"{len(logic - set(cells))} instances of instances.tsv are not in the netlist")
    sums = [sum(row[index] for row in instances.values()) for index in (1, 2, 3)]
    for value, key in zip(sums, ["internal_power_mw", "switching_power_mw", "leakage_power_mw"]):
        if abs(value * 1e3 - figures[key]) > 0.005 * figures[key] + 1e-3:
            fail(f"instances.tsv gives {value * 1e3:.3f} mW of {key}, the report {figures[key]:.3f}")

    drivers = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        if cell not in directions:
            fail(f"no library gives the pins of {cell} ({name})")
        for pin, nets in pins.items():
            direction = directions[cell].get(pin)
            if direction is None:
                fail(f"{cell} has no pin {pin} ({name})")
            for net in nets:
                if "'" in net:
                    continue
                if direction == "output":
                    drivers[net] = (name, pin)
                else:
                    loads[net].append(name)

    # WORKLOAD
    seconds = figures["workload_ns"] * 1e-9
    cycles = seconds / (figures["period_clk_ns"] * 1e-9)
    scans = len(bench["scan_cycles"])
    if window is None:
        busy_ns = sum(end - start for start, end in zip(bench["scan_start_ns"], bench["scan_end_ns"]))
        title = f"Power of {report.get('name')} on the workload at TT"
    else:
        busy_ns = sum(max(0, min(end, window[1]) - max(start, window[0]))
                      for start, end in zip(bench["scan_start_ns"], bench["scan_end_ns"]))
        title = f"Power of {report.get('name')} on the workload at TT, from {window[0]:,} to {window[1]:,} ns"
    print(title)
    print("-" * len(title))
    print()
    table("Workload", ["Figure", "Value"], [
        ["Window (ns)", "the whole run" if window is None else f"{window[0]:,} to {window[1]:,} of {window[2]:,}"],
        ["Duration (us)", f"{figures['workload_ns'] / 1e3:,.1f}"],
        ["Main clock cycles", f"{cycles:,.0f}"],
        ["Scans", scans],
        ["Scan cycles each", ", ".join(f"{value:,.0f}" for value in bench["scan_cycles"])],
        ["Time scanning (us)", f"{busy_ns / 1e3:,.1f} ({100 * busy_ns / figures['workload_ns']:.1f}%)"],
        ["Time not scanning (us)", f"{(figures['workload_ns'] - busy_ns) / 1e3:,.1f} "
                                   f"({100 - 100 * busy_ns / figures['workload_ns']:.1f}%)"],
    ])

    # SIGN-OFF FIGURES
    memories = {name: row for name, row in instances.items() if row[0] in clock_energy}
    lanes = {name: row for name, row in instances.items() if row[0] in ("cde_lane",)}
    lane_mw = 0.0
    if lanes:
        if arguments.lane_run is None:
            fail("the level holds lanes, so --lane-run is needed")
        lane_report = arguments.lane_run / "report.json"
        if not lane_report.is_file():
            fail(f"{lane_report} is missing")
        lane_mw = json.loads(lane_report.read_text()).get("figures", {}).get("power_mw")
        if not isinstance(lane_mw, (int, float)):
            fail(f"{lane_report}: no power_mw")
    for row in memories.values():
        if row[0] not in fixed:
            fail(f"{arguments.limits}: no fixed share for {row[0]}")
    fixed_mw = sum(fixed[row[0]] for row in memories.values())
    liberty_memory_mw = sum(row[4] for row in memories.values()) * 1e3
    expected = liberty_memory_mw + fixed_mw + lane_mw * len(lanes)
    if abs(expected - figures["macro_power_mw"]) > 0.01:
        fail(f"macro power {figures['macro_power_mw']:.3f} mW is not Liberty {liberty_memory_mw:.3f} + fixed "
             f"{fixed_mw:.3f} + lanes {lane_mw * len(lanes):.3f} mW")
    total = figures["power_mw"]
    rows = [[key.replace("_mw", "").replace("_", " "), f"{figures[key]:.3f}", f"{100 * figures[key] / total:.1f}"]
            for key in keys[:8]]
    rows += [
        ["macro: memories, Liberty", f"{liberty_memory_mw:.3f}", f"{100 * liberty_memory_mw / total:.1f}"],
        [f"macro: memories, fixed ({len(memories)} x)", f"{fixed_mw:.3f}", f"{100 * fixed_mw / total:.1f}"],
    ]
    if lanes:
        rows.append([f"macro: lanes ({len(lanes)} x {lane_mw:.3f})", f"{lane_mw * len(lanes):.3f}",
                     f"{100 * lane_mw * len(lanes) / total:.1f}"])
    table("Sign-off figures", ["Figure", "mW", "% of total"], rows)

    # CLOCK NETWORK
    flop_sources, gate_sources, clock_nets, source = trace_clocks(cells, inputs, drivers)
    memory_clocks = {}
    for name in memories:
        for pin in clock_energy[instances[name][0]]:
            origin, path = source(cells[name][1][pin][0], [])
            memory_clocks[(name, pin)] = origin
            clock_nets.update(path)
    for name in lanes:
        origin, path = source(cells[name][1]["clk"][0], [])
        clock_nets.update(path)
    clock_cells = {drivers[net][0] for net in clock_nets
                   if net in drivers and not CLOCK_GATE.match(cells[drivers[net][0]][0])}

    # ATTRIBUTION
    category = {}
    for name, (cell, _) in cells.items():
        if name in memories:
            category[name] = f"memory {name}"
        elif name in lanes:
            category[name] = "lanes"
        elif name in clock_cells:
            category[name] = "clock tree buffers and inverters"
        elif CLOCK_GATE.match(cell):
            category[name] = "clock gates"
        elif HOLD.match(name):
            category[name] = "hold delay cells (hold*)"
        elif REPAIR.match(name):
            category[name] = "repair buffers"
        elif REMAP.match(name):
            category[name] = "cells remapped by repair (remap*)"
        elif ECO.match(name):
            category[name] = "final revision's inverters (eco*)"
        elif SPARE.match(name):
            category[name] = "spare cells"

    # Unit cells seed the labels; anonymous cells, and the buffers that carry
    # no unit name, take the label of most of their neighbours.
    labels = {}
    for name in cells:
        if name in category and not category[name].startswith("memory"):
            continue
        unit = unit_of(name)
        if unit is not None:
            labels[name] = unit
        elif not ANONYMOUS.match(name):
            labels[name] = "own logic (outside units)"
    labels = attribute(cells, drivers, loads, labels, clock_nets)
    groups = defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    for name, row in instances.items():
        if FABRIC.match(name) and row[4] == 0.0 and name not in cells:
            continue
        group = category.get(name) or labels.get(name) or "not attributed"
        entry = groups[group]
        entry[0] += 1
        entry[1] += row[1]
        entry[2] += row[2]
        entry[3] += row[3]
        entry[4] += row[4]
        if ANONYMOUS.match(name):
            entry[5] += row[4]
    level_total = sum(entry[4] for entry in groups.values()) + (fixed_mw + lane_mw * len(lanes)) * 1e-3
    for group, entry in groups.items():
        if group.startswith("memory"):
            entry[4] += fixed[instances[group.split()[1]][0]] * 1e-3
        if group == "lanes":
            entry[4] += lane_mw * len(lanes) * 1e-3
    rows = []
    for group, entry in sorted(groups.items(), key=lambda item: (-item[1][4], item[0])):
        rows.append([group, f"{entry[0]:,}", milliwatt(entry[1]), milliwatt(entry[2]), milliwatt(entry[3]),
                     milliwatt(entry[5]), milliwatt(entry[4]), f"{100 * entry[4] / level_total:.1f}"])
    rows.append(["all", f"{sum(entry[0] for entry in groups.values()):,}", milliwatt(sums[0]), milliwatt(sums[1]),
                 milliwatt(sums[2]), milliwatt(sum(entry[5] for entry in groups.values())), milliwatt(level_total),
                 "100.0"])
    table("Power by unit and cell kind (mW; total adds the fixed memory and lane shares)",
          ["Group", "Cells", "Internal", "Switching", "Leakage", "By connectivity", "Total", "%"], rows)

    # MEMORIES
    rows = []
    for name, row in sorted(memories.items()):
        cell = row[0]
        clock_w = 0.0
        clock_cycles = 0.0
        for pin, energy in clock_energy[cell].items():
            key = f"{name}.{pin}"
            if key not in activity:
                fail(f"no activity for {key}")
            clock_w += activity[key][0] * energy * 1e-12
            clock_cycles = max(clock_cycles, activity[key][0] / 2 * seconds)
        if clock_w > row[1] * 1.0001:
            fail(f"{name}: clock pin power {clock_w:.6f} W exceeds the internal power {row[1]:.6f} W")
        enables = [pin for pin in ("ce_in", "wen_in", "ren_in") if f"{name}.{pin}" in activity]
        if not enables:
            fail(f"no enable activity for {name}")
        accesses = 0.0
        for pin in enables:
            probability = activity[f"{name}.{pin}"][1]
            accesses = max(accesses, min(probability * cycles, clock_cycles))
        origins = sorted({memory_clocks[(name, pin)] for pin in clock_energy[cell]})
        rows.append([name, cell, ", ".join(origins), milliwatt(clock_w), milliwatt(row[1] - clock_w + row[2]),
                     milliwatt(row[3]), f"{fixed[cell]:.3f}", f"{fixed[cell] + row[4] * 1e3:.3f}",
                     f"{accesses / scans:,.0f}", f"{clock_cycles / scans:,.0f}",
                     f"{100 * accesses / clock_cycles:.1f}" if clock_cycles else "n/a"])
    table("Memories (mW; accesses and clock cycles per scan)",
          ["Instance", "Cell", "Clock from", "Clock pin", "Other pins", "Leakage", "Fixed", "Total",
           "Accesses", "Clock cycles", "% used"], rows)

    # REGISTERS
    counts = Counter()
    power = Counter()
    ungated = defaultdict(lambda: [0, 0.0])
    for name, origin in flop_sources.items():
        if SPARE.match(name):
            key = "spare flops (clock tied)"
        elif origin.startswith("gate"):
            key = f"through {origin.split()[1]}"
        else:
            key = f"straight from {origin}"
            ungated[labels.get(name, "not attributed")][0] += 1
            ungated[labels.get(name, "not attributed")][1] += instances[name][4]
        counts[key] += 1
        power[key] += instances[name][4]
    design_flops = sum(count for key, count in counts.items() if not key.startswith("spare"))
    gated = sum(count for key, count in counts.items() if key.startswith("through"))
    rows = [[key, f"{count:,}", f"{100 * count / design_flops:.1f}" if not key.startswith("spare") else "",
             milliwatt(power[key])] for key, count in sorted(counts.items(), key=lambda item: -item[1])]
    rows.append(["all design flops", f"{design_flops:,}", "100.0",
                 milliwatt(sum(value for key, value in power.items() if not key.startswith("spare")))])
    rows.append(["of which behind a clock gate", f"{gated:,}", f"{100 * gated / max(design_flops, 1):.1f}",
                 milliwatt(sum(value for key, value in power.items() if key.startswith("through")))])
    table("Flops by clock source (power of the flops alone, mW)", ["Clock", "Flops", "% of design flops", "mW"], rows)
    rows = [[unit, f"{entry[0]:,}", milliwatt(entry[1])]
            for unit, entry in sorted(ungated.items(), key=lambda item: -item[1][1])]
    table("Flops without a clock gate, by unit", ["Unit", "Flops", "mW"], rows)
    rows = [[gate, origin, f"{counts.get(f'through {gate}', 0):,}", milliwatt(instances[gate][4])]
            for gate, origin in sorted(gate_sources.items())]
    table("Clock gates", ["Instance", "Clock from", "Flops behind it", "mW"], rows)
    table("Clock network", ["Figure", "Value"], [
        ["Clock nets traced from flops, gates, memories and lanes", f"{len(clock_nets):,}"],
        ["Nets marked USE CLOCK in the DEF", f"{len(def_clock_nets):,}"],
        ["Traced nets not marked in the DEF", f"{len(clock_nets - def_clock_nets):,}"],
        ["Buffers and inverters on them", f"{len(clock_cells):,}"],
        ["Sign-off's clock figure (mW)", f"{figures['clock_power_mw']:.3f}"],
        ["Clock tree and gates, from instances.tsv (mW)",
         f"{(groups['clock tree buffers and inverters'][4] + groups['clock gates'][4]) * 1e3:.3f}"],
    ])


if __name__ == "__main__":
    main()
