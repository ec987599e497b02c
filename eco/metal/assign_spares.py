#!/usr/bin/env python3
# Spare assignment of the metal patch

import argparse
import fnmatch
import json
import math
import re
import sys
from collections import defaultdict
from random import Random

sys.path.insert(0, __file__.rsplit("/", 1)[0])
from derive_patch import BUFFER, FLOP, SPARE_NAME, SPARE_TYPES, read_directions, read_netlist, expression_bits  # noqa: E402

COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
MAX_FANOUT = 8
# Wiring on the masks that the metal revision keeps; a net that has any may gain no load
HELD_WIRING = re.compile(r"\b(Metal5|TopMetal1|TopMetal2)\b|\bVia4|\bTopVia")
REPEAT_UM = 600.0
REPEATER_REACH_UM = 250.0
KEEP_SHARE = 1.0 / 3.0
ANNEAL_STEPS = 300000
TIMED_STEPS = 0
WIRE_PF_PER_UM = 0.00022
PIN_PF = 0.004
NEXT_STATE_ARRIVAL_NS = 4.6
CORE_BUDGET_NS = 5.3
AXI_BUDGET_NS = 11.5
TIMING_WEIGHT = 2.0e6
INVERTER = re.compile(r"^sg13g2_inv_\d+$")


def fail(message):
    print(f"assign_spares: FAIL, {message}")
    sys.exit(1)


def unescape(name):
    return name.replace("\\", "")


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        for line in open(path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# Find the free vertical corridors and the macro rows from the macros' places, so that a net whose ends lie
# on two sides of a macro row is charged the way round it
class Barriers:
    def __init__(self, components, sizes, halo=10.0):
        boxes = []
        for inst, (master, x, y) in components.items():
            if master in sizes and not master.startswith("sg13g2_"):
                width, height = sizes[master]
                boxes.append((x - halo, y - halo, x + width + halo, y + height + halo))
        self.rows = sorted({(box[1], box[3]) for box in boxes})
        spans = sorted((box[0], box[2]) for box in boxes)
        covered = []
        for low, high in spans:
            if covered and low <= covered[-1][1]:
                covered[-1][1] = max(covered[-1][1], high)
            else:
                covered.append([low, high])
        self.corridors = []
        edge = -1e9
        for low, high in covered:
            self.corridors.append((edge, low))
            edge = high
        self.corridors.append((edge, 1e9))

    def in_corridor(self, x):
        return any(low <= x <= high for low, high in self.corridors)

    def zone(self, y):
        return sum(1 for low, high in self.rows if high <= y)

    def detour(self, points):
        zones = {self.zone(y) for x, y in points if not self.in_corridor(x)}
        if len(zones) < 2:
            return 0.0
        left = min(x for x, y in points)
        right = max(x for x, y in points)
        best = None
        for low, high in self.corridors:
            if high >= left and low <= right:
                return 0.0
            gap = low - right if low > right else left - high
            best = gap if best is None else min(best, gap)
        return 2.0 * best


def read_def(path, hold_upper=False):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    components = {}
    for name, master, x, y, orient in COMPONENT.findall(text, start, text.index("\nEND COMPONENTS", start)):
        components[unescape(name)] = (master, int(x) / units, int(y) / units)
    pins = {}
    start = text.index("\nPINS")
    for block in text[start:text.index("\nEND PINS", start)].split(";"):
        match = re.search(r"- (\S+) \+ NET (\S+).*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", block, re.S)
        if match:
            pins[unescape(match.group(1))] = (unescape(match.group(2)), int(match.group(3)) / units,
                                              int(match.group(4)) / units)
    nets = {}
    held = set()
    start = text.index("\nNETS")
    body = text[start:text.index("\nEND NETS", start)]
    for statement in body.split(";")[0:]:
        head = statement.split("+", 1)[0]
        match = re.search(r"^\s*- (\S+)", head, re.M)
        if not match:
            continue
        connections = [(unescape(inst), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", head)]
        nets[unescape(match.group(1))] = connections
        if hold_upper and HELD_WIRING.search(statement):
            held.add(unescape(match.group(1)))
    return components, pins, nets, held


def main():
    parser = argparse.ArgumentParser(description="Place the metal patch on spare cells of a routed layout")
    parser.add_argument("--cone", required=True, help="the patch's logic mapped onto the spare types")
    parser.add_argument("--patch", required=True, help="the patch description of derive_patch.py")
    parser.add_argument("--ports", required=True, help="the sources and sinks of the patch's own module")
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--part", action="append", default=[],
                        help="NAME=ENDPOINTS@PLACE: the fan-in of registers matching the globs ENDPOINTS (or 'sinks') "
                             "takes spares only in regions matching PLACE, or within PLACE um of its sources")
    parser.add_argument("--edits", required=True)
    parser.add_argument("--hold-upper", action="store_true",
                        help="tap no net and take no spare flop whose wiring reaches Metal5 or above")
    parser.add_argument("--multicycle", help="GLOB=FILE: write two-cycle constraints between the registers matching GLOB")
    parser.add_argument("--report", required=True)
    options = parser.parse_args()

    directions = read_directions(options.lef)
    patch = json.load(open(options.patch))
    module = read_netlist(options.cone)["metal_patch"]
    port_file = json.load(open(options.ports))
    sources = port_file["sources"]
    sinks = port_file["sinks"]
    print(f"assign_spares: reading {options.def_file}")
    components, def_pins, nets, held_wiring = read_def(options.def_file, options.hold_upper)
    pin_net = {}
    loads_of = defaultdict(list)
    for net, connections in nets.items():
        for inst, pin in connections:
            pin_net[(inst, pin)] = net
    print(f"assign_spares: {len(components)} components, {len(nets)} nets")
    barriers = Barriers(components, read_sizes(options.lef))
    print(f"assign_spares: {len(barriers.rows)} macro rows, corridors " + ", ".join(
        f"{max(low, 0):.0f}-{min(high, 9999):.0f}" for low, high in barriers.corridors) + " um")

    def place(inst):
        if inst == "PIN":
            return None
        return components[inst][1], components[inst][2]

    def driver_of(net):
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                continue
            if directions[components[inst][0]].get(pin) == "OUTPUT":
                return inst, pin
        return None

    # Follow a net through buffers and inverters to every net that carries the signal or its complement
    def signal_tree(net):
        found, stack, seen = [], [(net, 0)], set()
        while stack:
            current, inverted = stack.pop()
            if current in seen:
                continue
            seen.add(current)
            found.append((current, inverted))
            for inst, pin in nets.get(current, []):
                if inst == "PIN" or pin != "A":
                    continue
                if BUFFER.match(components[inst][0]):
                    output = pin_net.get((inst, "X"))
                    if output:
                        stack.append((output, inverted))
                elif INVERTER.match(components[inst][0]):
                    output = pin_net.get((inst, "Y"))
                    if output:
                        stack.append((output, 1 - inverted))
        return found

    def buffer_tree(net):
        return [current for current, inverted in signal_tree(net) if not inverted]

    def net_points(net):
        points = []
        for inst, pin in nets.get(net, []):
            if inst == "PIN":
                for name, (pin_net_name, x, y) in def_pins.items():
                    if pin_net_name == net:
                        points.append((x, y))
            else:
                points.append(place(inst))
        return points

    registers = defaultdict(list)
    for inst, (master, x, y) in components.items():
        if FLOP.match(master) and not inst.startswith("spare_"):
            registers[inst.split("$")[0]].append(inst)

    # Find every net that can feed each source
    candidates = {}
    trees = {}
    complements = {}
    anchors = {}
    for index, source in enumerate(sources):
        kind = patch["sources"][source]
        if kind["kind"] == "register":
            instances = registers.get(kind["register"])
            if not instances:
                fail(f"register {kind['register']} is not in the layout")
            nets_found = []
            for inst in instances:
                net = pin_net.get((inst, kind["pin"]))
                if net is None:
                    fail(f"{inst}/{kind['pin']} is open")
                nets_found.extend(buffer_tree(net))
            trees[index] = nets_found
            complements[index] = [pair for inst in instances for pair in signal_tree(pin_net[(inst, kind["pin"])])]
            candidates[index] = [net for net in nets_found if net not in held_wiring]
            anchors[index] = place(instances[0])
        elif kind["kind"] == "port":
            if kind["port"] not in def_pins:
                fail(f"port {kind['port']} is not in the layout")
            net, x, y = def_pins[kind["port"]]
            trees[index] = buffer_tree(net)
            complements[index] = signal_tree(net)
            candidates[index] = [net for net in trees[index] if net not in held_wiring]
            anchors[index] = (x, y)
        elif kind["kind"] == "next":
            instances = registers.get(kind["register"])
            if not instances or len(instances) != 1:
                fail(f"register {kind['register']} is not in the layout once")
            candidates[index] = [pin_net[(instances[0], "D")]]
            if candidates[index][0] in held_wiring:
                fail(f"the next state of {kind['register']} runs on Metal5 or above")
            anchors[index] = place(instances[0])
        else:
            fail(f"source {source} is a constant, which this script does not place")
    sink_registers = []
    for name in sinks:
        instances = registers.get(name)
        if not instances or len(instances) != 1:
            fail(f"register {name} is not in the layout once")
        sink_registers.append(instances[0])
    reset_like = registers.get(patch["reset_like"])
    if not reset_like:
        fail(f"register {patch['reset_like']} is not in the layout")
    reset_net = pin_net[(reset_like[0], "RESET_B")]
    while True:
        driver = driver_of(reset_net)
        if driver and BUFFER.match(components[driver[0]][0]):
            reset_net = pin_net[(driver[0], "A")]
        else:
            break
    reset_candidates = [net for net in buffer_tree(reset_net) if net not in held_wiring]
    print(f"assign_spares: core reset tree from {reset_net}, {len(reset_candidates)} nets")

    # Describe the mapped patch
    cells = {}
    for kind, name, connections in module["cells"]:
        if kind not in SPARE_TYPES:
            fail(f"mapped cell {name} has type {kind}, which no spare holds")
        pins = {}
        for pin, expression in connections.items():
            bits = expression_bits(expression, module["vectors"])
            pins[pin] = bits[0]
        cells[name] = {"type": kind, "spare": SPARE_TYPES[kind], "pins": pins}
    aliases = {}
    for left, right in module["aliases"]:
        for target, source in zip(expression_bits(left, module["vectors"]), expression_bits(right, module["vectors"])):
            aliases[target] = source
    for cell in cells.values():
        for pin, net in cell["pins"].items():
            while net in aliases:
                net = aliases[net]
            cell["pins"][pin] = net

    def port_index(net, prefix):
        match = re.match(rf"^{prefix}_(\d+)$", net)
        return int(match.group(1)) if match else None

    # Keep to the library's fanout limit on the patch's own nets
    net_loads = defaultdict(int)
    for cell in cells.values():
        output = "Q" if cell["spare"] == "flop" else ("X" if "X" in cell["pins"] else "Y")
        for pin, net in cell["pins"].items():
            if pin != output and net not in ("clk", "reset_n"):
                net_loads[net] += 1
    crowded = [net for net, count in net_loads.items() if count > MAX_FANOUT]
    if crowded:
        fail(f"nets with more than {MAX_FANOUT} loads in the mapped patch: {' '.join(crowded)}")

    # Spares by type, with their groups
    spares = defaultdict(list)
    placed = defaultdict(int)
    for inst, (master, x, y) in components.items():
        match = SPARE_NAME.match(inst)
        if match and not (match.group(3) == "flop" and pin_net.get((inst, "Q")) in held_wiring):
            spares[match.group(3)].append((inst, f"spare_{match.group(1)}_{match.group(2)}", x, y))
            placed[(match.group(1), match.group(3))] += 1

    # Leave a share of each type in each region, rounded up, for later changes
    def region_of(inst):
        return SPARE_NAME.match(inst).group(1)

    region_used = defaultdict(int)

    def region_open(inst, kind):
        region = region_of(inst)
        count = placed[(region, kind)]
        return region_used[(region, kind)] < count - math.floor(count * KEEP_SHARE)

    # Settle the place of each new cell at the mean of what it joins
    positions = {name: None for name in cells}
    fixed_points = defaultdict(list)
    neighbours = defaultdict(set)
    users = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net in ("clk", "reset_n"):
                continue
            index = port_index(net, "source")
            if index is not None:
                fixed_points[name].append(anchors[index])
                continue
            index = port_index(net, "sink")
            if index is not None:
                fixed_points[name].append(place(sink_registers[index]))
            users[net].append(name)
    for net, names in users.items():
        for first in names:
            for second in names:
                if first != second:
                    neighbours[first].add(second)
    centre = (sum(point[0] for points in fixed_points.values() for point in points) /
              max(1, sum(len(points) for points in fixed_points.values())),
              sum(point[1] for points in fixed_points.values() for point in points) /
              max(1, sum(len(points) for points in fixed_points.values())))
    positions = {name: centre for name in cells}
    for _ in range(200):
        for name in cells:
            points = list(fixed_points[name]) + [positions[other] for other in neighbours[name]]
            positions[name] = (sum(point[0] for point in points) / len(points),
                               sum(point[1] for point in points) / len(points))

    # Sort the cells into parts by the registers whose fan-in they serve, and bound the spares of each part
    driver_of_net = {}
    for name, cell in cells.items():
        output = "Q" if cell["spare"] == "flop" else ("X" if "X" in cell["pins"] else "Y")
        driver_of_net[cell["pins"][output]] = name
    part_of = {}
    allowed = {}
    for text in options.part:
        part, _, rest = text.partition("=")
        globs, _, where = rest.partition("@")
        starts = []
        levels = None
        if "/" in globs:
            globs, _, levels = globs.partition("/")
            levels = int(levels)
        for glob in globs.split(","):
            if glob == "sinks":
                starts.extend(f"sink_{index}" for index in range(len(sinks)))
            else:
                for name, cell in cells.items():
                    if cell["spare"] == "flop" and fnmatch.fnmatch(name, glob):
                        part_of.setdefault(name, part)
                        starts.append(cell["pins"]["D"])
        members = set()
        stack = [(net, 1) for net in starts]
        while stack:
            net, level = stack.pop()
            name = driver_of_net.get(net)
            if name is None or cells[name]["spare"] == "flop" or name in members:
                continue
            if levels is not None and level > levels:
                continue
            members.add(name)
            output = "X" if "X" in cells[name]["pins"] else "Y"
            stack.extend((other, level + 1) for pin, other in cells[name]["pins"].items() if pin != output)
        for name in members:
            part_of.setdefault(name, part)
        if where.startswith("~"):
            radius = float(where[1:])
            end_points = []
            for glob in globs.split(","):
                if glob == "sinks":
                    end_points.extend(place(inst) for inst in sink_registers)
            if not end_points:
                fail(f"part {part} has no endpoints to stand near")
            allowed[part] = lambda inst_point, points=end_points, radius=radius: min(
                abs(inst_point[0] - point[0]) + abs(inst_point[1] - point[1]) for point in points) <= radius
        elif where.replace(".", "").isdigit():
            radius = float(where)
            anchor_points = [point for name in members | {n for n in part_of if part_of[n] == part}
                             for point in fixed_points[name]]
            if not anchor_points:
                fail(f"part {part} has no sources to stand near")
            allowed[part] = lambda inst_point, points=anchor_points, radius=radius: min(
                abs(inst_point[0] - point[0]) + abs(inst_point[1] - point[1]) for point in points) <= radius
        else:
            pattern = re.compile(where)
            allowed[part] = lambda inst_point, inst=None, pattern=pattern: True
            allowed[part] = ("regions", pattern)
        count = sum(1 for name in part_of if part_of[name] == part)
        print(f"assign_spares: part {part}: {count} cells, spares where {where}")

    def spare_allowed(name, inst, x, y):
        part = part_of.get(name)
        if part is None:
            return True
        rule = allowed[part]
        if isinstance(rule, tuple):
            return bool(rule[1].search(region_of(inst)))
        return rule((x, y))

    # Take the nearest free spare of each type, flops first
    taken = {}
    used = set()
    group_flops = set()
    order = sorted(cells, key=lambda name: (cells[name]["spare"] != "flop", -len(fixed_points[name])))
    for name in order:
        cell = cells[name]
        target = positions[name]
        best = None
        for inst, group, x, y in spares[cell["spare"]]:
            if inst in used or not region_open(inst, cell["spare"]) or not spare_allowed(name, inst, x, y):
                continue
            distance = abs(x - target[0]) + abs(y - target[1])
            if best is None or distance < best[0]:
                best = (distance, inst, group, x, y)
        if best is None:
            part = part_of.get(name)
            demand = sum(1 for other in cells if part_of.get(other) == part and cells[other]["spare"] == cell["spare"])
            fail(f"no free spare {cell['spare']} for {name} of part {part}, which needs {demand}")
        used.add(best[1])
        region_used[(region_of(best[1]), cell["spare"])] += 1
        taken[name] = best
        positions[name] = (best[3], best[4])
        # Pull the cells not yet placed towards the ones that are
        for _ in range(20):
            for other in cells:
                if other in taken:
                    continue
                points = list(fixed_points[other]) + [positions[neighbour] for neighbour in neighbours[other]]
                positions[other] = (sum(point[0] for point in points) / len(points),
                                    sum(point[1] for point in points) / len(points))

    # Shorten the nets by moving cells to free spares of their type or swapping them, where the sum of the
    # squared net spans falls; squaring weighs the long nets, which a spare gate drives slowly
    cell_nets = defaultdict(list)
    net_cells = defaultdict(list)
    net_fixed = defaultdict(list)
    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            if net in ("clk", "reset_n"):
                continue
            index = port_index(net, "source")
            if index is not None:
                key = f"source_{index}_{name}"
                net_fixed[key].append(anchors[index])
                cell_nets[name].append(key)
                net_cells[key].append(name)
                continue
            if net not in net_cells[net]:
                pass
            cell_nets[name].append(net)
            net_cells[net].append(name)
            index = port_index(net, "sink")
            if index is not None and not net_fixed[net]:
                net_fixed[net].append(place(sink_registers[index]))

    # Weigh each net by the depth of the deepest path through it, so that the deep count logic stays
    # together and the shallow paths take the long wires
    driver_cell = {}
    for name, cell in cells.items():
        output = "Q" if cell["spare"] == "flop" else ("X" if "X" in cell["pins"] else "Y")
        driver_cell[cell["pins"][output]] = name
    arrival, required = {}, {}

    def arrival_of(net):
        if net in arrival:
            return arrival[net]
        arrival[net] = 0
        name = driver_cell.get(net)
        if name is not None and cells[name]["spare"] != "flop":
            output = "X" if "X" in cells[name]["pins"] else "Y"
            arrival[net] = 1 + max(arrival_of(other) for pin, other in cells[name]["pins"].items() if pin != output)
        return arrival[net]

    def required_of(net):
        if net in required:
            return required[net]
        required[net] = 0
        for name in net_cells.get(net, []):
            cell = cells[name]
            if cell["spare"] == "flop":
                continue
            output = "X" if "X" in cell["pins"] else "Y"
            if cell["pins"].get(output) != net:
                required[net] = max(required[net], 1 + required_of(cell["pins"][output]))
        return required[net]

    depth = {}
    for net in list(net_cells):
        plain = net if not net.startswith("source_") else None
        if plain is None:
            name = net_cells[net][0]
            depth[net] = 1 + max((required_of(cells[name]["pins"].get("X", cells[name]["pins"].get("Y", "")))
                                  if cells[name]["spare"] != "flop" else 0), 0)
        else:
            depth[net] = arrival_of(net) + required_of(net)
    deepest = max(depth.values())
    weight = {net: (1 + depth[net]) ** 3 / (1 + deepest) ** 3 for net in depth}

    # Weigh the released next states of the read data fully, since their paths into the read data
    # registers were already timed close in release 2.0, and so the nets into those registers
    for net in weight:
        index = None
        match = re.match(r"^source_(\d+)_", net)
        if match:
            index = int(match.group(1))
        if (index is not None and patch["sources"][sources[index]]["kind"] == "next") or net.startswith("sink_"):
            weight[net] = 1.0
    print(f"assign_spares: deepest path {deepest} gates")

    def span(net):
        points = list(net_fixed[net]) + [positions[name] for name in net_cells[net]]
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        length = (max(xs) - min(xs)) + (max(ys) - min(ys)) + barriers.detour(points)
        return weight[net] * length * length

    def cost_of(names):
        nets_touched = {net for name in names for net in cell_nets[name]}
        return sum(span(net) for net in nets_touched)

    # Estimate each endpoint's arrival from the wires' lengths, so that the annealing can trade wire for slack
    # The gate delays are a plain load model fitted to the slow corner's reports of these spare cells.
    delay_model = {"nand": (0.35, 6.0), "nor": (0.40, 8.0), "aoi21": (0.45, 8.0), "aoi22": (0.45, 8.0),
                   "inv": (0.25, 3.5), "buf": (0.30, 3.0), "mux": (0.50, 5.0), "flop": (0.40, 4.0)}
    output_pin = {name: ("Q" if cell["spare"] == "flop" else ("X" if "X" in cell["pins"] else "Y"))
                  for name, cell in cells.items()}
    clock_domain = {}
    source_arrival = {}
    for index, source in enumerate(sources):
        kind = patch["sources"][source]
        if kind["kind"] == "next":
            source_arrival[index] = NEXT_STATE_ARRIVAL_NS
            clock_domain[index] = "axi"
        elif kind["kind"] == "register":
            source_arrival[index] = 0.6
            clock_domain[index] = "axi" if kind["register"].startswith("u_register_file.") else "core"
        else:
            source_arrival[index] = 0.0
            clock_domain[index] = "core"
    topological = []
    visited = set()

    def visit(name):
        if name in visited:
            return
        visited.add(name)
        cell = cells[name]
        if cell["spare"] != "flop":
            for pin, net in cell["pins"].items():
                if pin != output_pin[name] and net in driver_cell:
                    visit(driver_cell[net])
        topological.append(name)

    for name in cells:
        visit(name)
    endpoints = [(name, cell["pins"]["D"]) for name, cell in cells.items() if cell["spare"] == "flop"]
    endpoints += [(None, f"sink_{index}") for index in range(len(sinks))]

    def net_length(net):
        points = list(net_fixed[net]) + [positions[name] for name in net_cells[net]]
        if name_of_driver := driver_cell.get(net):
            points.append(positions[name_of_driver])
        xs = [point[0] for point in points]
        ys = [point[1] for point in points]
        return (max(xs) - min(xs)) + (max(ys) - min(ys)) + barriers.detour(points)

    def worst_lateness(details=None):
        arrival = {}
        core = {}
        for name in topological:
            cell = cells[name]
            output = cell["pins"][output_pin[name]]
            load = WIRE_PF_PER_UM * net_length(output) + PIN_PF * len(net_cells.get(output, []))
            base, slope = delay_model[cell["spare"]]
            if cell["spare"] == "flop":
                arrival[output] = base + slope * load
                core[output] = True
                continue
            latest = 0.0
            reach = False
            for pin, net in cell["pins"].items():
                if pin == output_pin[name]:
                    continue
                index = port_index(net, "source")
                if index is not None:
                    key = f"source_{index}_{name}"
                    wire = WIRE_PF_PER_UM * net_length(key)
                    latest = max(latest, source_arrival[index] + 4.0 * wire)
                    reach = reach or clock_domain[index] == "core"
                else:
                    latest = max(latest, arrival.get(net, 0.0))
                    reach = reach or core.get(net, False)
            arrival[output] = latest + base + slope * load
            core[output] = reach
        total = 0.0
        for name, net in endpoints:
            budget = CORE_BUDGET_NS if (name is not None or core.get(net, False)) else AXI_BUDGET_NS
            late = arrival.get(net, 0.0) - budget
            if details is not None:
                details.append((late, name or net, arrival.get(net, 0.0), budget))
            if late > -0.5:
                total += (late + 0.5) ** 2
        return total

    holder = {taken[name][1]: name for name in taken}
    by_type = defaultdict(list)
    for kind, entries in spares.items():
        for entry in entries:
            by_type[kind].append(entry)
    before = cost_of(list(cells))

    # Anneal the assignment first, so that whole clusters of cells can move past macro rows, from a fixed
    # seed so that every run takes the same spares
    random = Random(1)
    names = list(order)
    samples = []
    for _ in range(200):
        name = random.choice(names)
        here = taken[name]
        inst, group, x, y = random.choice(by_type[cells[name]["spare"]])
        old_cost = cost_of([name])
        positions[name] = (x, y)
        samples.append(abs(cost_of([name]) - old_cost))
        positions[name] = (here[3], here[4])
    temperature = 0.2 * (sorted(samples)[len(samples) // 2] or 1.0)
    best_state = (before, dict(taken), dict(holder), dict(region_used), dict(positions))
    steps = ANNEAL_STEPS
    cooling = (1e-4) ** (1.0 / steps)
    current = before
    for step in range(steps):
        name = random.choice(names)
        kind = cells[name]["spare"]
        here = taken[name]
        inst, group, x, y = random.choice(by_type[kind])
        if inst == here[1] or not spare_allowed(name, inst, x, y):
            continue
        other = holder.get(inst)
        if other is not None and not spare_allowed(other, here[1], here[3], here[4]):
            continue
        if other is None:
            if region_of(inst) != region_of(here[1]) and not region_open(inst, kind):
                continue
            start = cost_of([name])
            positions[name] = (x, y)
            delta = cost_of([name]) - start
        else:
            pair = [name, other]
            start = cost_of(pair)
            positions[name], positions[other] = (x, y), (here[3], here[4])
            delta = cost_of(pair) - start
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            if other is None:
                region_used[(region_of(here[1]), kind)] -= 1
                region_used[(region_of(inst), kind)] += 1
                del holder[here[1]]
            else:
                taken[other] = (taken[other][0], here[1], here[2], here[3], here[4])
                holder[here[1]] = other
            holder[inst] = name
            taken[name] = (here[0], inst, group, x, y)
            current += delta
            if current < best_state[0] - 1e-6:
                best_state = (current, dict(taken), dict(holder), dict(region_used), dict(positions))
        else:
            positions[name] = (here[3], here[4])
            if other is not None:
                positions[other] = (x, y)
        temperature *= cooling
    current, taken, holder, kept_use, positions = best_state
    region_used.clear()
    region_used.update(kept_use)
    print(f"assign_spares: annealed {steps} steps, net spans squared {before / 1e6:.2f} -> {current / 1e6:.2f} mm2")
    before = cost_of(list(cells))
    for sweep in range(30):
        moves = 0
        for name in order:
            kind = cells[name]["spare"]
            here = taken[name]
            best = None
            base = cost_of([name])
            for inst, group, x, y in by_type[kind]:
                if inst == here[1] or not spare_allowed(name, inst, x, y):
                    continue
                other = holder.get(inst)
                if other is not None and not spare_allowed(other, here[1], here[3], here[4]):
                    continue
                if other is None:
                    if region_of(inst) != region_of(here[1]) and not region_open(inst, kind):
                        continue
                    positions[name] = (x, y)
                    gain = base - cost_of([name])
                    positions[name] = (here[3], here[4])
                else:
                    pair = [name, other]
                    start = cost_of(pair)
                    positions[name], positions[other] = (x, y), (here[3], here[4])
                    gain = start - cost_of(pair)
                    positions[name], positions[other] = (here[3], here[4]), (x, y)
                if gain > 1.0 and (best is None or gain > best[0]):
                    best = (gain, inst, group, x, y, other)
            if best is None:
                continue
            gain, inst, group, x, y, other = best
            if other is None:
                region_used[(region_of(here[1]), kind)] -= 1
                region_used[(region_of(inst), kind)] += 1
                del holder[here[1]]
            else:
                taken[other] = (taken[other][0], here[1], here[2], here[3], here[4])
                positions[other] = (here[3], here[4])
                holder[here[1]] = other
            holder[inst] = name
            taken[name] = (here[0], inst, group, x, y)
            positions[name] = (x, y)
            moves += 1
        if moves == 0:
            break
    # Anneal again on the estimated lateness of the endpoints, with the wires as a small second term
    def timed_cost():
        return TIMING_WEIGHT * worst_lateness() + cost_of(list(cells))

    current = timed_cost()
    start_lateness = worst_lateness()
    best_state = (current, dict(taken), dict(holder), dict(region_used), dict(positions))
    temperature = 0.05 * current / max(1, len(cells))
    cooling = (1e-3) ** (1.0 / max(1, TIMED_STEPS))
    for step in range(TIMED_STEPS):
        name = random.choice(names)
        kind = cells[name]["spare"]
        here = taken[name]
        inst, group, x, y = random.choice(by_type[kind])
        if inst == here[1]:
            continue
        other = holder.get(inst)
        if other is None:
            if region_of(inst) != region_of(here[1]) and not region_open(inst, kind):
                continue
            positions[name] = (x, y)
        else:
            positions[name], positions[other] = (x, y), (here[3], here[4])
        candidate = timed_cost()
        delta = candidate - current
        if delta <= 0 or random.random() < math.exp(-delta / temperature):
            if other is None:
                region_used[(region_of(here[1]), kind)] -= 1
                region_used[(region_of(inst), kind)] += 1
                del holder[here[1]]
            else:
                taken[other] = (taken[other][0], here[1], here[2], here[3], here[4])
                holder[here[1]] = other
            holder[inst] = name
            taken[name] = (here[0], inst, group, x, y)
            current = candidate
            if current < best_state[0] - 1e-9:
                best_state = (current, dict(taken), dict(holder), dict(region_used), dict(positions))
        else:
            positions[name] = (here[3], here[4])
            if other is not None:
                positions[other] = (x, y)
        temperature *= cooling
    current, taken, holder, kept_use, positions = best_state
    region_used.clear()
    region_used.update(kept_use)
    print(f"assign_spares: timed annealing of {TIMED_STEPS} steps, estimated lateness {start_lateness:.3f} -> "
          f"{worst_lateness():.3f}")
    details = []
    worst_lateness(details)
    for late, name, arrival, budget in sorted(details, reverse=True)[:6]:
        print(f"assign_spares: estimated arrival {arrival:.2f} ns at {name} against {budget:.2f} ns")
    used = set(holder)
    after = cost_of(list(cells))
    print(f"assign_spares: net spans squared {before / 1e6:.2f} -> {after / 1e6:.2f} mm2 after {sweep + 1} sweeps")
    longest = sorted(((math.sqrt(span(net)), net) for net in net_cells), reverse=True)[:5]
    print("assign_spares: longest spans " + ", ".join(f"{net} {length:.0f} um" for length, net in longest))

    # Write the edits: new nets, then each used spare's pins
    edits = []
    new_nets = {}

    extra_loads = defaultdict(int)

    def load_count(net):
        return sum(1 for inst, pin in nets.get(net, []) if inst == "PIN" or
                   directions[components[inst][0]].get(pin) != "OUTPUT") + extra_loads[net]

    inverted_taps = {}
    upper_taps = []

    # Take a source whose nets are all full from the output of an existing inverter, through a spare
    # inverter of its own
    def inverted_tap(index, at):
        if index in inverted_taps:
            return inverted_taps[index]
        choices = [net for net, inverted in complements.get(index, [])
                   if inverted and net not in held_wiring and load_count(net) < MAX_FANOUT]
        if not choices:
            # Take the least loaded net of the signal below the limit as a last resort, though its wiring reaches
            # Metal5, and name it, because its new routing then changes the upper masks
            loaded = [net for net in trees.get(index, []) if load_count(net) < MAX_FANOUT]
            if not loaded:
                fail(f"every net of source {sources[index]} has {MAX_FANOUT} loads already, and no inverter of it has room")
            chosen = min(loaded, key=lambda net: load_count(net))
            print(f"assign_spares: source {sources[index]} has no net below Metal5 with room; taking {chosen}, "
                  f"which reaches Metal5")
            upper_taps.append(chosen)
            inverted_taps[index] = chosen
            return chosen
        tap = min(choices, key=lambda choice: min(
            (abs(point[0] - at[0]) + abs(point[1] - at[1]) for point in net_points(choice) if point), default=1e9))
        tap_point = min((point for point in net_points(tap) if point),
                        key=lambda point: abs(point[0] - at[0]) + abs(point[1] - at[1]))
        best = None
        for inst, group, x, y in spares["inv"]:
            if inst in used or not region_open(inst, "inv"):
                continue
            distance = abs(x - tap_point[0]) + abs(y - tap_point[1])
            if best is None or distance < best[0]:
                best = (distance, inst, group, x, y)
        if best is None:
            fail(f"no free spare inverter for source {sources[index]}")
        used.add(best[1])
        region_used[(region_of(best[1]), "inv")] += 1
        restored = f"metal_source_{index}"
        new_nets[f"tap_{index}"] = restored
        edits.append(("connect", best[1], "A", tap))
        edits.append(("connect", best[1], "Y", restored))
        extra_loads[tap] += 1
        report.append((f"tap of {sources[index]}", "sg13g2_inv_2", best[1], best[2], best[0]))
        inverted_taps[index] = restored
        return restored

    def net_for(net, at):
        index = port_index(net, "source")
        if index is not None:
            open_nets = [candidate for candidate in candidates[index] if load_count(candidate) < MAX_FANOUT]
            if not open_nets:
                return inverted_tap(index, at)
            best = min(open_nets, key=lambda candidate: min(
                (abs(point[0] - at[0]) + abs(point[1] - at[1]) for point in net_points(candidate) if point),
                default=1e9))
            extra_loads[best] += 1
            return best
        index = port_index(net, "sink")
        if index is not None:
            return new_nets.setdefault(net, f"metal_sink_{sinks[index].replace('[', '_').replace(']', '')}")
        return new_nets.setdefault(net, f"metal_{net}")

    report = []
    flop_q = {}
    for name, cell in cells.items():
        if cell["spare"] == "flop":
            inst = taken[name][1]
            flop_q[cell["pins"]["Q"]] = pin_net[(inst, "Q")]
    for name in order:
        cell = cells[name]
        inst = taken[name][1]
        at = (taken[name][3], taken[name][4])
        for pin, net in sorted(cell["pins"].items()):
            if cell["spare"] == "flop":
                if pin in ("CLK",):
                    continue
                if pin == "RESET_B":
                    open_nets = [candidate for candidate in reset_candidates if load_count(candidate) < MAX_FANOUT]
                    if not open_nets:
                        fail(f"every net of the core reset tree has {MAX_FANOUT} loads already")
                    target = min(open_nets, key=lambda candidate: min(
                        (abs(point[0] - at[0]) + abs(point[1] - at[1]) for point in net_points(candidate) if point),
                        default=1e9))
                    extra_loads[target] += 1
                    edits.append(("connect", inst, pin, target))
                    continue
                if pin == "Q":
                    continue
            if net in flop_q:
                target = flop_q[net]
            else:
                target = net_for(net, at)
            edits.append(("connect", inst, pin, target))
        report.append((name, cell["type"], inst, taken[name][2], taken[name][0]))
    for index, inst in enumerate(sink_registers):
        net = f"sink_{index}"
        target = flop_q.get(net) or net_for(net, place(inst))
        edits.append(("connect", inst, "D", target))

    # Drive far loads through spare buffers: one beside the driver, and one more towards the loads where
    # they lie farther still, because a spare gate drives a long wire slowly
    def free_buffer(point):
        best = None
        for inst, group, x, y in spares["buf"]:
            if inst in used or not region_open(inst, "buf"):
                continue
            distance = abs(x - point[0]) + abs(y - point[1]) + barriers.detour([(x, y), point])
            if distance <= REPEATER_REACH_UM and (best is None or distance < best[0]):
                best = (distance, inst, group, x, y)
        return best

    new_loads = defaultdict(list)
    for position, (action, inst, pin, net) in enumerate(edits):
        if directions[components[inst][0]].get(pin) != "OUTPUT":
            new_loads[net].append(position)
    repeaters = 0
    unbuffered = 0
    for net in sorted(new_loads):
        driven = [edits[position] for position in new_loads[net]]
        drivers_new = [(inst, pin) for action, inst, pin, target in edits
                       if target == net and directions[components[inst][0]].get(pin) == "OUTPUT"]
        load_points = [place(inst) for action, inst, pin, target in driven]
        centre = (sum(point[0] for point in load_points) / len(load_points),
                  sum(point[1] for point in load_points) / len(load_points))
        if drivers_new:
            origin = place(drivers_new[0][0])
        else:
            origin = min((point for point in net_points(net) if point),
                         key=lambda point: abs(point[0] - centre[0]) + abs(point[1] - centre[1]))
        far = [position for position, point in zip(new_loads[net], load_points)
               if abs(point[0] - origin[0]) + abs(point[1] - origin[1]) + barriers.detour([point, origin]) > REPEAT_UM]
        if not far:
            continue
        far_points = [place(edits[position][1]) for position in far]
        far_centre = (sum(point[0] for point in far_points) / len(far_points),
                      sum(point[1] for point in far_points) / len(far_points))
        stages = [origin]
        reach = abs(far_centre[0] - origin[0]) + abs(far_centre[1] - origin[1]) + barriers.detour([far_centre, origin])
        if reach > 2.5 * REPEAT_UM:
            stages.append(((origin[0] + far_centre[0]) / 2, (origin[1] + far_centre[1]) / 2))
        feed = net
        for stage, point in enumerate(stages):
            buffer = free_buffer(point)
            if buffer is None:
                print(f"assign_spares: no free spare buffer left for the long net {net}")
                unbuffered += 1
                break
            used.add(buffer[1])
            region_used[(region_of(buffer[1]), "buf")] += 1
            branch = f"{net}_far{stage}" if net.startswith("metal_") else f"metal_{re.sub(r'[^A-Za-z0-9_]', '_', net)}_far{stage}"
            new_nets[f"repeat_{branch}"] = branch
            edits.append(("connect", buffer[1], "A", feed))
            edits.append(("connect", buffer[1], "X", branch))
            extra_loads[feed] += 1
            report.append((f"repeater of {net}", "sg13g2_buf_2", buffer[1], buffer[2], buffer[0]))
            feed = branch
            repeaters += 1
        for position in far:
            action, inst, pin, target = edits[position]
            edits[position] = (action, inst, pin, feed)
    print(f"assign_spares: {repeaters} spare buffers drive far loads, {unbuffered} long nets left without one")

    # Give the count's paths from its own registers back to them two cycles
    if options.multicycle:
        globs, _, path = options.multicycle.partition("=")
        start_globs, _, end_globs = globs.partition(":")

        def matching(patterns):
            found = sorted(taken[name][1] for name, cell in cells.items() if cell["spare"] == "flop"
                           and any(fnmatch.fnmatch(name, pattern) for pattern in patterns.split(",")))
            if not found:
                fail(f"no register of the patch matches {patterns}")
            return found
        starts = matching(start_globs)
        ends = matching(end_globs)
        with open(path, "w") as stream:
            stream.write("# Generated by eco/metal/assign_spares.py for the spares that hold the saturation count\n\n")
            stream.write("# Two-cycle paths of the saturation count\n")
            stream.write("# The count, its pending updates and its clear take new values only at the end of every\n")
            stream.write("# second core cycle (take), which the RTL's assertion count_on_take checks in every simulation,\n")
            stream.write("# so the paths from them into another bit of the count have two cycles, and hold is checked at\n")
            stream.write("# the launching edge. A bit's path from itself keeps one cycle, because between taking cycles\n")
            stream.write("# the bit holds its own value through it, while take, one cycle too, masks the others.\n")
            for end in ends:
                others = " ".join(start for start in starts if start != end)
                stream.write(f"set_multicycle_path -setup 2 -from [get_cells {{{others}}}] -to [get_cells {end}]\n")
                stream.write(f"set_multicycle_path -hold 1 -from [get_cells {{{others}}}] -to [get_cells {end}]\n")
        print(f"assign_spares: wrote {path} with two-cycle paths from {len(starts)} registers into {len(ends)}")

    with open(options.edits, "w") as stream:
        stream.write("# Generated by eco/metal/assign_spares.py; one edit a line\n")
        for net in sorted(set(new_nets.values())):
            stream.write(f"net {net}\n")
        for action, inst, pin, net in edits:
            stream.write(f"{action} {inst} {pin} {net}\n")

    # Report the spares taken and their distances
    groups = defaultdict(list)
    for name, kind, inst, group, distance in report:
        groups[group].append(inst.rsplit("_", 1)[1])
    with open(options.report, "w") as stream:
        stream.write(f"{len(report)} spares in {len(groups)} groups\n")
        for name, kind, inst, group, distance in report:
            stream.write(f"{inst:42s} {kind:16s} {distance:8.1f} um from its place  {name}\n")
        for group in sorted(groups):
            stream.write(f"group {group}: {' '.join(sorted(groups[group]))}\n")
    print(f"assign_spares: {len(report)} spares in {len(groups)} groups, {len(new_nets)} new nets, {len(edits)} edits")
    distances = sorted(distance for _, _, _, _, distance in report)
    print(f"assign_spares: distance from the settled place: median {distances[len(distances) // 2]:.1f} um, "
          f"most {distances[-1]:.1f} um")


if __name__ == "__main__":
    main()
