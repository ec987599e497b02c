#!/usr/bin/env python3
# Cell area by class and module

import argparse
import re
import sys
from collections import defaultdict

BUFFER = r"sg13g2_buf_\d+"
REPEATER = r"sg13g2_(buf|inv)_\d+"
DELAY = r"sg13g2_(buf_\d+|dlygate4sd\d_\d+)"
LOGIC = (r"sg13g2_(a21o|a21oi|a221oi|a22oi|o21ai|and[234]|nand[234]b?|nor[234]b?|or[234]|xor2|xnor2"
         r"|mux[24]|inv|buf)_\d+")
REGISTER = r"\S+\$_\w+"

# Classes by instance name and master; every cell must match exactly one
CLASSES = [
    ("scan flops", REGISTER, r"sg13g2_sdfrbpq?_\d+"),
    ("other flops and latches", REGISTER, r"sg13g2_(dfrbpq?|dlh\w*|dll\w*)_\d+"),
    ("clock gates", r"\S+\.u_cell", r"sg13g2_s?lgcp_\d+"),
    ("datapath and control logic", r"_\d+_", LOGIC),
    ("ECO logic", r"eco_\w+", LOGIC),
    ("repair buffers and inverters", r"(rebuffer|fanout|load_slew|max_cap)\d+", REPEATER),
    ("clock tree buffers and inverters", r"clkbuf_\w+", REPEATER),
    ("hold buffers", r"hold\d+", DELAY),
    ("port buffers", r"(input|output)\d+|scan_(in|out)_buffer_\d+", BUFFER),
    ("scan enable buffers", r"scan_en_(root|trunk|leaf)_\d+", BUFFER),
    ("tap cells", r"TAP_\w+", r"sg13g2_\w*tap\w*"),
    ("tie cells", r"(?!spare)\S+", r"sg13g2_tie(hi|lo)"),
    ("antenna diodes", r"ANTENNA_\d+", r"sg13g2_antennanp"),
    ("spare cells", r"spare\S*", r"sg13g2_\w+"),
    ("macros", r"\S+\.u_macro", r"RM_IHPSG13_1P_256x64_c2_bm_bist"),
    ("fill", r"FILLER_\d+_\d+", r"sg13g2_(fill|decap)_\d+"),
]
CLASS_RULES = [(name, re.compile(instance), re.compile(master)) for name, instance, master in CLASSES]
FLOW_CLASSES = {"ECO logic", "repair buffers and inverters", "clock tree buffers and inverters", "hold buffers",
                "port buffers", "scan enable buffers", "tap cells", "tie cells", "antenna diodes",
                "spare cells", "fill"}

# Modules by instance path
MODULES = [
    (r"gen_lane\[(\d+)\]\.u_correlator\.", "correlator {0}"),
    (r"gen_lane\[(\d+)\]\.u_lane\.u_control\.", "lane_control {0}"),
    (r"gen_lane\[(\d+)\]\.u_lane\.g_slice\[(\d+)\]\.u_slice\.", "lane_slice {0}.{1}"),
    (r"gen_lane\[(\d+)\]\.u_lane\.", "lane {0}"),
    (r"u_ingest\.", "ingest"),
    (r"u_register_file\.", "register_file"),
    (r"u_sequencer\.", "sequencer"),
    (r"u_coefficient_in\.", "coefficient_in"),
    (r"u_coefficient_out\.", "coefficient_out"),
    (r"u_(core|axi)_reset\.|u_axi_clock_gate\.|[^.]+\$_", "top"),
]
MODULE_RULES = [(re.compile(pattern), label) for pattern, label in MODULES]
SLICE = r"gen_lane\[\d+\]\.u_lane\.g_slice\[\d+\]\.u_slice\."
CONTROL = r"gen_lane\[\d+\]\.u_lane\.u_control\."

# Large datapath items by the registers that they end in, with their clock gates
ITEMS = [
    ("slice multiplier", 8, SLICE + r"u_multiplier\."),
    ("slice operand registers", 8, SLICE + r"operand_[ab](_re|_im|_sum|_difference)?\["),
    ("slice capture registers", 8, SLICE + r"(g_macro\[\d+\]\.capture_data|g_macro\[\d+\]\.u_capture_gate)"),
    ("slice accumulators", 8, SLICE + r"(accumulator_\w+\[|u_first_gate|u_second_gate)"),
    ("slice x registers", 8, SLICE + r"(x_first|x_second|u_x_gate)"),
    ("slice write data", 8, SLICE + r"(write_data\[|u_write_gate)"),
    ("slice result", 8, SLICE + r"(result\[|u_result_gate)"),
    ("lane_control scale multiplier", 2, CONTROL + r"u_scale_multiplier\."),
    ("lane_control reciprocal", 2, CONTROL + r"u_reciprocal\."),
    ("lane_control vector", 2, CONTROL + r"(vector\[|u_vector_gate)"),
    ("lane_control y store", 2, CONTROL + r"(y_store\[|u_y_store_gate)"),
    ("lane_control fetch word", 2, CONTROL + r"(fetch_word\[|u_fetch_gate)"),
    ("lane_control partial sums", 2, CONTROL + r"partial_(re|im)\["),
    ("lane_control result relay", 2, CONTROL + r"g_relay\.result_relay\["),
    ("lane_control a and y operands", 2, CONTROL + r"(a_value|y_operand(_re|_sum|_difference)?)\["),
    ("lane_control scalar", 2, CONTROL + r"scalar\["),
    ("coefficient_out FIFO", 1, r"u_coefficient_out\.g_entry\["),
    ("coefficient_out column stages", 1, r"u_coefficient_out\.g_column\["),
    ("coefficient_out port register", 1, r"u_coefficient_out\.coef_out_data\["),
    ("coefficient_in stages 1 to 3", 1, r"u_coefficient_in\.g_stage\["),
    ("coefficient_in port register", 1, r"u_coefficient_in\.port_(data|address)\["),
]
ITEM_RULES = [(label, count, re.compile(pattern)) for label, count, pattern in ITEMS]
FLOW_ROW = "added by the flow"
UNREACHED_ROW = "logic reaching no named cell"


def fail(message):
    print(f"area_report: FAIL, {message}")
    sys.exit(1)


# Read cell sizes, pin directions and the site height of the LEF files
def read_lef(paths):
    sizes = {}
    outputs = defaultdict(set)
    site_height = None
    for path in paths:
        macro = pin = None
        site = False
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "SITE":
                site = True
            elif words[0] == "MACRO":
                macro, site = words[1], False
            elif words[0] == "SIZE" and site:
                site_height = float(words[3])
            elif words[0] == "SIZE" and macro:
                sizes[macro] = float(words[1]) * float(words[3])
            elif words[0] == "PIN" and macro:
                pin = re.sub(r"\[\d+\]$", "", words[1])
            elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                outputs[macro].add(pin)
    print(f"area_report: {len(sizes)} masters from {len(paths)} LEF files")
    return sizes, outputs, site_height


def unescape(name):
    return name.replace("\\", "")


# Read the components, nets and rows of a DEF file
def read_def(path, site_height):
    cells = {}
    nets = []
    rows = []
    units = 1000.0
    section = None
    entry = ""
    with open(path) as text:
        for line in text:
            stripped = line.strip()
            if section is None:
                if stripped.startswith("UNITS DISTANCE MICRONS"):
                    units = float(stripped.split()[3])
                elif stripped.startswith("ROW "):
                    words = stripped.split()
                    x, y, count, step = int(words[3]), int(words[4]), int(words[7]), int(words[11])
                    rows.append((x, y, x + count * step))
                elif stripped.startswith("COMPONENTS "):
                    section = "components"
                elif stripped.startswith("NETS "):
                    section = "nets"
                continue
            if stripped.startswith("END COMPONENTS") or stripped.startswith("END NETS"):
                section = None
                continue
            if section == "components":
                entry += " " + stripped
                if entry.rstrip().endswith(";"):
                    words = entry.split()
                    if len(words) >= 3 and words[0] == "-":
                        cells[unescape(words[1])] = words[2]
                    entry = ""
            elif section == "nets":
                if stripped.startswith("- "):
                    entry = stripped
                elif entry and not stripped.startswith(("+", "NEW")):
                    entry += " " + stripped
                else:
                    if entry:
                        nets.append(entry)
                    entry = ""
                    continue
                if entry.startswith("- ") and (" + " in entry or entry.endswith(";")):
                    nets.append(entry)
                    entry = ""
    connections = []
    for entry in nets:
        head = re.split(r" \+ |;", entry)[0]
        pins = [(unescape(instance), pin) for instance, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head)
                if instance != "PIN"]
        connections.append(pins)
    core = None
    if rows:
        x0 = min(row[0] for row in rows)
        x1 = max(row[2] for row in rows)
        y0 = min(row[1] for row in rows)
        y1 = max(row[1] for row in rows) + site_height * units
        core = (x1 - x0) * (y1 - y0) / units / units
    print(f"area_report: {len(cells)} components and {len(connections)} nets from {path}")
    return cells, connections, core


# Read the cells and their pin nets of a flat Verilog netlist
def read_netlist(path):
    cells = {}
    by_net = defaultdict(list)
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|[\w$]+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
    text = open(path).read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module", "reg"):
            continue
        name = unescape(match.group(2)).strip()
        cells[name] = match.group(1)
        for pin_name, net in pin.findall(match.group(3)):
            net = net.strip()
            parts = net[1:-1].split(",") if net.startswith("{") else [net]
            for part in parts:
                part = part.strip()
                if part and not part.startswith(("1'b", "1'h")):
                    by_net[part].append((name, pin_name))
    print(f"area_report: {len(cells)} cells and {len(by_net)} nets from {path}")
    return cells, list(by_net.values()), None


# Sort every cell into exactly one class
def classify(cells, sizes):
    classes = {}
    faults = []
    for name, master in cells.items():
        matched = [label for label, instance, pattern in CLASS_RULES
                   if instance.fullmatch(name) and pattern.fullmatch(master)]
        if len(matched) != 1 or master not in sizes:
            reason = "no LEF size" if master not in sizes else \
                "no class" if not matched else "classes " + " and ".join(matched)
            faults.append(f"{name} ({master}): {reason}")
            continue
        classes[name] = matched[0]
    if faults:
        for fault in faults[:10]:
            print(f"area_report: unsorted cell {fault}")
        fail(f"{len(faults)} of {len(cells)} cells match no class or more than one")
    print(f"area_report: every one of {len(cells)} cells is in exactly one class")
    return classes


def module_of(name):
    for pattern, label in MODULE_RULES:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


# Give every cell without a module in its name the nearest named cell that it drives, else the
# nearest named cell that drives it
def attribute(cells, connections, outputs, named):
    driver = {}
    loads = defaultdict(list)
    for net, pins in enumerate(connections):
        for instance, pin in pins:
            if instance not in cells:
                continue
            if re.sub(r"\[\d+\]$", "", pin) in outputs[cells[instance]]:
                driver[net] = instance
            else:
                loads[net].append(instance)
    inputs = defaultdict(list)
    drives = defaultdict(list)
    for net, sinks in loads.items():
        source = driver.get(net)
        for sink in sinks:
            inputs[sink].append(net)
            if source:
                drives[source].append(sink)
    owner = {name: name for name in named}
    frontier = list(named)
    while frontier:
        following = []
        for name in frontier:
            for net in inputs[name]:
                source = driver.get(net)
                if source and source not in owner:
                    owner[source] = owner[name]
                    following.append(source)
        frontier = following
    frontier = list(owner)
    while frontier:
        following = []
        for name in frontier:
            for sink in drives[name]:
                if sink not in owner:
                    owner[sink] = owner[name]
                    following.append(sink)
        frontier = following
    return owner


def print_table(title, header, rows):
    print()
    print(title)
    widths = [max(len(str(row[column])) for row in [header] + rows) for column in range(len(header))]
    for row in [header] + rows:
        cells = [str(row[0]).ljust(widths[0])] + [str(value).rjust(widths[column + 1])
                                                  for column, value in enumerate(row[1:])]
        print("  ".join(cells))


def figure(area):
    return f"{area:,.0f}"


def read_layout(path, site_height):
    if path.endswith(".v"):
        return read_netlist(path)
    return read_def(path, site_height)


# Sum cells and area by class, fill apart
def class_sums(cells, classes, sizes):
    sums = {label: [0, 0.0] for label, _, _ in CLASSES}
    for name, label in classes.items():
        sums[label][0] += 1
        sums[label][1] += sizes[cells[name]]
    return sums


def report(path, sizes, outputs, site_height):
    cells, connections, core = read_layout(path, site_height)
    if not cells:
        fail(f"no cells read from {path}")
    classes = classify(cells, sizes)

    # Sum by class
    sums = class_sums(cells, classes, sizes)
    counted = [label for label, _, _ in CLASSES if label != "fill"]
    total_cells = sum(sums[label][0] for label in counted)
    total_area = sum(sums[label][1] for label in counted)
    standard_cells = total_cells - sums["macros"][0]
    standard_area = total_area - sums["macros"][1]
    rows = [[label, sums[label][0], figure(sums[label][1]),
             f"{100 * sums[label][1] / standard_area:.1f}%" if label != "macros" else ""]
            for label in counted]
    rows.append(["standard cells without fill", standard_cells, figure(standard_area), "100.0%"])
    rows.append(["cells and macros", total_cells, figure(total_area), ""])
    rows.append(["fill (not counted)", sums["fill"][0], figure(sums["fill"][1]), ""])
    print_table("Cells by class", ["class", "cells", "area um2", "share of cells"], rows)

    # Sum by module, with the logic that has no path given by its wiring
    named = [name for name, label in classes.items() if module_of(name) and label != "fill"]
    owner = attribute(cells, connections, outputs, named)
    modules = defaultdict(lambda: [0, 0.0, 0, 0.0, 0, 0.0])
    for name, label in classes.items():
        if label == "fill":
            continue
        area = sizes[cells[name]]
        module = module_of(name)
        if label == "macros":
            column = 4
        elif module:
            column = 0
        elif label in FLOW_CLASSES:
            module, column = FLOW_ROW, 0
        elif name in owner:
            module, column = module_of(owner[name]), 2
        else:
            module, column = UNREACHED_ROW, 2
        modules[module][column] += 1
        modules[module][column + 1] += area
    rows = []
    for module in sorted(modules, key=module_key):
        named_cells, named_area, wired_cells, wired_area, macro_count, macro_area = modules[module]
        rows.append([module, named_cells, figure(named_area), wired_cells, figure(wired_area),
                     named_cells + wired_cells, figure(named_area + wired_area), macro_count,
                     figure(named_area + wired_area + macro_area)])
    module_cells = sum(sum(row[0::2]) for row in modules.values())
    module_area = sum(sum(row[1::2]) for row in modules.values())
    rows.append(["total", "", "", "", "", module_cells - sums["macros"][0], figure(module_area - sums["macros"][1]),
                 sums["macros"][0], figure(module_area)])
    print_table("Cells by module (logic without a path placed by its wiring, an estimate)",
                ["module", "by name", "area um2", "by wiring", "area um2", "cells", "area um2", "macros",
                 "with macros um2"], rows)
    if module_cells != total_cells or abs(module_area - total_area) > 0.01:
        fail(f"the modules add up to {module_cells} cells and {module_area:.1f} um2, the classes to "
             f"{total_cells} and {total_area:.1f}")

    # Sum the datapath items, each cell with the item of its own name or of the cell that it was placed by
    items = {label: [0, 0.0] for label, _, _ in ITEMS}
    for name, label in classes.items():
        if label in FLOW_CLASSES or label in ("fill", "macros") or name not in owner:
            continue
        key = owner[name] if not module_of(name) else name
        for item, _, pattern in ITEM_RULES:
            if pattern.match(key):
                items[item][0] += 1
                items[item][1] += sizes[cells[name]]
                break
    rows = [[label, count, items[label][0], figure(items[label][1]), figure(items[label][1] / count)]
            for label, count, _ in ITEMS]
    print_table("Datapath items (logic placed by its wiring, an estimate)",
                ["item", "instances", "cells", "area um2", "each um2"], rows)

    # Utilization as the layout check counts it: standard cells without fill, and macros, over the core
    if core:
        layout_area = sum(sizes[master] for master in cells.values()
                          if not re.match(r"sg13g2_(fill|decap)", master))
        print()
        print(f"utilization: {figure(standard_area)} um2 of cells and {figure(sums['macros'][1])} um2 of "
              f"macros over a core of {figure(core)} um2, {100 * total_area / core:.2f}%")
        difference = total_area - layout_area
        print(f"utilization: the classes differ from the layout check's sum by {abs(difference) if abs(difference) < 0.05 else difference:.1f} um2")


# Compare the classes of several stages
def stages(paths, sizes, site_height):
    columns = []
    for path in paths:
        cells, _, _ = read_layout(path, site_height)
        columns.append(class_sums(cells, classify(cells, sizes), sizes))
    names = [re.sub(r"\.(def|v)$", "", path.split("/")[-1]) for path in paths]
    header = ["class"]
    for index, name in enumerate(names):
        header += [f"{name} cells", "area um2"]
        if index:
            header += ["added", "area um2"]
    rows = []
    for label in [label for label, _, _ in CLASSES] + ["standard cells without fill"]:
        row = [label]
        for index, sums in enumerate(columns):
            if label == "standard cells without fill":
                count = sum(value[0] for key, value in sums.items() if key not in ("fill", "macros"))
                area = sum(value[1] for key, value in sums.items() if key not in ("fill", "macros"))
            else:
                count, area = sums[label]
            row += [count, figure(area)]
            if index:
                row += [f"{count - previous[0]:+d}", f"{area - previous[1]:+,.0f}"]
            previous = (count, area)
        rows.append(row)
    print_table("Cells by class and stage", header, rows)


def main():
    parser = argparse.ArgumentParser(description="Placed cell area by class and module")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("layouts", nargs="+", help="DEF files, or a flat Verilog netlist (.v)")
    arguments = parser.parse_args()

    sizes, outputs, site_height = read_lef(arguments.lef)
    if len(arguments.layouts) == 1:
        report(arguments.layouts[0], sizes, outputs, site_height)
    else:
        stages(arguments.layouts, sizes, site_height)
    print("area_report: PASS")


def module_key(module):
    order = ["top", "ingest", "register_file", "sequencer", "correlator", "lane", "lane_control", "lane_slice",
             "coefficient_in", "coefficient_out", "added", "logic"]
    words = module.split()
    return (order.index(words[0]) if words[0] in order else len(order), words[1:] if len(words) > 1 else [])


if __name__ == "__main__":
    main()
