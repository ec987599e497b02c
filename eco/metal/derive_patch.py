#!/usr/bin/env python3
# Metal patch derivation

import argparse
import json
import re
import sys
from collections import defaultdict

FLOP = re.compile(r"^sg13g2_s?dfrbpq?_\d+$")
BUFFER = re.compile(r"^sg13g2_buf_\d+$")
TIE = {"sg13g2_tiehi": 1, "sg13g2_tielo": 0}
SPARE_TYPES = {
    "sg13g2_nand2_1": "nand", "sg13g2_nor2_1": "nor", "sg13g2_a21oi_1": "aoi21", "sg13g2_a22oi_1": "aoi22",
    "sg13g2_inv_2": "inv", "sg13g2_buf_2": "buf", "sg13g2_mux2_1": "mux", "sg13g2_dfrbpq_1": "flop",
}
AXI_REGISTER_PREFIX = "u_register_file."
SPARE_NAME = re.compile(r"^spare_(\w+?)_(\d+)_(nand|nor|aoi21|aoi22|inv|buf|mux|flop)(\d*)$")


def fail(message):
    print(f"derive_patch: FAIL, {message}")
    sys.exit(1)


def read_directions(lef_files):
    directions = defaultdict(dict)
    for path in lef_files:
        macro = None
        pin = None
        for line in open(path):
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                macro = words[1]
            elif words[0] == "PIN" and macro:
                pin = words[1]
            elif words[0] == "DIRECTION" and macro and pin:
                directions[macro][pin] = words[1]
            elif words[0] == "END" and len(words) > 1 and words[1] == pin:
                pin = None
    return directions


def clean(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return name.strip()


# Split a connection expression into single-bit net names
def expression_bits(text, vectors):
    text = text.strip()
    if not text:
        return []
    if text.startswith("{"):
        inner = text[1:text.rindex("}")]
        bits = []
        for item in split_top(inner):
            bits.extend(expression_bits(item, vectors))
        return bits
    constant = re.match(r"^(\d+)'b([01xz]+)$", text)
    if constant:
        return [f"1'b{value}" for value in constant.group(2)]
    name = clean(text)
    part = re.match(r"^([A-Za-z_]\w*)\[(\d+):(\d+)\]$", name)
    if part and not text.startswith("\\"):
        high, low = int(part.group(2)), int(part.group(3))
        step = -1 if high >= low else 1
        return [f"{part.group(1)}[{index}]" for index in range(high, low + step, step)]
    if name in vectors:
        high, low = vectors[name]
        step = -1 if high >= low else 1
        return [f"{name}[{index}]" for index in range(high, low + step, step)]
    return [name]


def split_top(text):
    items, depth, start = [], 0, 0
    escaped = False
    for index, char in enumerate(text):
        if char == "\\":
            escaped = True
        elif char.isspace():
            escaped = False
        if escaped:
            continue
        if char in "{(":
            depth += 1
        elif char in "})":
            depth -= 1
        elif char == "," and depth == 0:
            items.append(text[start:index])
            start = index + 1
    items.append(text[start:])
    return [item for item in items if item.strip()]


def read_netlist(path):
    text = re.sub(r"//[^\n]*", "", open(path).read())
    modules = {}
    for match in re.finditer(r"\bmodule\s+(\S+?)\s*\((.*?)\);(.*?)\bendmodule", text, re.S):
        name, body = match.group(1), match.group(3)
        vectors, ports, cells, aliases = {}, {}, [], []
        for statement in body.split(";"):
            statement = statement.strip()
            if not statement:
                continue
            declaration = re.match(r"^(input|output|inout|wire)\s*(?:\[(\d+):(\d+)\])?\s*(.+)$", statement, re.S)
            if declaration:
                kind = declaration.group(1)
                for item in split_top(declaration.group(4)):
                    net = clean(item)
                    if declaration.group(2) is not None:
                        vectors[net] = (int(declaration.group(2)), int(declaration.group(3)))
                    if kind != "wire":
                        ports[net] = kind
                continue
            assign = re.match(r"^assign\s+(.+?)\s*=\s*(.+)$", statement, re.S)
            if assign:
                aliases.append((assign.group(1), assign.group(2)))
                continue
            instance = re.match(r"^(\S+)\s+(\\\S+|\S+)\s*\((.*)\)$", statement, re.S)
            if instance:
                connections = {}
                for pin, expression in re.findall(r"\.(\w+)\s*\(((?:[^()]|\([^()]*\))*)\)", instance.group(3)):
                    connections[pin] = expression
                cells.append((instance.group(1), clean(instance.group(2)), connections))
        modules[name] = {"vectors": vectors, "ports": ports, "cells": cells, "aliases": aliases}
    return modules


FUNCTIONS = {
    "sg13g2_nand2_1": ("Y", "~({A} & {B})"),
    "sg13g2_nor2_1": ("Y", "~({A} | {B})"),
    "sg13g2_a21oi_1": ("Y", "~(({A1} & {A2}) | {B1})"),
    "sg13g2_a22oi_1": ("Y", "~(({A1} & {A2}) | ({B1} & {B2}))"),
    "sg13g2_inv_2": ("Y", "~{A}"),
    "sg13g2_buf_2": ("X", "{A}"),
    "sg13g2_mux2_1": ("X", "{S} ? {A1} : {A0}"),
}


# Write the patch as plain logic, its sources and sinks as ports, so that it can be mapped again alone
def write_cone(patch, path, period, multicycle=None, late=None):
    names = {}
    # The released next state of a register that takes the override through its scan inputs reads 0 here,
    # and 1 in the copy whose outputs must come out constant
    cleared = {net for net, source in patch["sources"].items() if source["kind"] == "next"
               and source["register"] in patch.get("scan_set", [])}

    def signal(net):
        if net.startswith("1'b"):
            return net
        if net not in names:
            names[net] = f"n{len(names)}"
        return names[net]

    for cell in patch["cells"]:
        if cell["spare"] == "flop":
            register = re.sub(r"\W+", "_", cell["name"].split("/")[-1].split("$")[0]).strip("_")
            names[cell["pins"]["Q"]] = register
    sources = sorted(net for net in patch["sources"] if net not in cleared)
    lines = ["// Generated by eco/metal/derive_patch.py from the patched netlist; do not edit", "",
             "module metal_patch ("]
    ports = ["  input  logic clk", "  input  logic reset_n"]
    for index, net in enumerate(sources):
        ports.append(f"  input  logic source_{index}")
    for index, sink in enumerate(patch["sinks"]):
        ports.append(f"  output logic sink_{index}")
    scan_set = patch.get("scan_set", [])
    for index in range(len(scan_set)):
        ports.append(f"  output logic check_{index}")
    lines.append(",\n".join(ports))
    lines.append(");")
    body = []
    for index, net in enumerate(sources):
        body.append(f"  assign {signal(net)} = source_{index};")
    for net in sorted(cleared):
        body.append(f"  assign {signal(net)} = 1'b0;")
    source_index = {net: index for index, net in enumerate(sources)}
    for index, sink in enumerate(patch["sinks"]):
        if sink["pin"] == "SCE":
            # Enable the scan input in shift and wherever the override sets the bit
            body.append(f"  assign sink_{index} = source_{source_index[sink['scan_enable']]} | {signal(sink['net'])};")
        elif sink["pin"] == "SCD":
            # Shift the chain in shift, and set the bit otherwise
            body.append(f"  assign sink_{index} = source_{source_index[sink['scan_enable']]} ? "
                        f"source_{source_index[sink['scan_data']]} : 1'b1;")
        else:
            body.append(f"  assign sink_{index} = {signal(sink['net'])};")
    for cell in patch["cells"]:
        pins = cell["pins"]
        if cell["spare"] == "flop":
            body.append("  always_ff @(posedge clk or negedge reset_n) begin")
            body.append(f"    if (!reset_n) {signal(pins['Q'])} <= 1'b0;")
            body.append(f"    else {signal(pins['Q'])} <= {signal(pins['D'])};")
            body.append("  end")
            continue
        output, expression = FUNCTIONS[cell["type"]]
        values = {pin: signal(net) for pin, net in pins.items() if pin != output}
        body.append(f"  assign {signal(pins[output])} = {expression.format(**values)};")

    # Repeat the gates with each such next state at 1, so that synthesis shows the override to be an or
    # with it: every check output must come out as the constant 1
    if scan_set:
        copies = {net: f"{signal(net)}_set" for net in cleared}
        gates = [cell for cell in patch["cells"] if cell["spare"] != "flop"]
        for cell in gates:
            output, expression = FUNCTIONS[cell["type"]]
            copies[cell["pins"][output]] = f"{signal(cell['pins'][output])}_set"
        for net in sorted(cleared):
            body.append(f"  assign {copies[net]} = 1'b1;")
        for cell in gates:
            output, expression = FUNCTIONS[cell["type"]]
            values = {pin: copies.get(net, signal(net)) for pin, net in cell["pins"].items() if pin != output}
            body.append(f"  assign {copies[cell['pins'][output]]} = {expression.format(**values)};")
        for index, register in enumerate(scan_set):
            net = next(sink["net"] for sink in patch["sinks"] if sink["register"] == register and sink["pin"] == "SCE")
            body.append(f"  assign check_{index} = {copies.get(net, signal(net))};")
    else:
        copies = {}
    lines.append("  logic " + ", ".join(sorted(set(names.values()) | set(copies.values()))) + ";")
    lines.extend(body)
    lines.append("endmodule")
    with open(path, "w") as stream:
        stream.write("\n".join(lines) + "\n")
    # Time the module at a share of the core period, with the register file's inputs a period earlier, since
    # they and the read data registers share the AXI clock of twice the period
    axi = [index for index, net in enumerate(sources)
           if patch["sources"][net]["kind"] == "next"
           or (patch["sources"][net]["kind"] == "register"
               and patch["sources"][net]["register"].startswith(AXI_REGISTER_PREFIX))]
    core = [index for index in range(len(sources)) if index not in axi]
    with open(path + ".sdc", "w") as stream:
        stream.write("# Generated by eco/metal/derive_patch.py; do not edit\n")
        stream.write(f"create_clock -name clk -period {period} [get_ports clk]\n")
        if core:
            stream.write(f"set_input_delay {0.2 * period:.3f} -clock clk [get_ports {{{' '.join(f'source_{index}' for index in core)}}}]\n")
        if axi:
            stream.write(f"set_input_delay {-period:.3f} -clock clk [get_ports {{{' '.join(f'source_{index}' for index in axi)}}}]\n")
        stream.write(f"set_output_delay {0.1 * period:.3f} -clock clk [all_outputs]\n")
        stream.write("set_load 0.03 [all_outputs]\n")
        if multicycle:
            starts, _, ends = multicycle.partition(":")
            stream.write(f"set_multicycle_path -setup 2 -from [get_cells -regexp {{{starts}}}] -to [get_cells -regexp {{{ends}}}]\n")
            stream.write(f"set_multicycle_path -hold 1 -from [get_cells -regexp {{{starts}}}] -to [get_cells -regexp {{{ends}}}]\n")
        if late:
            register, _, limit = late.partition("=")
            stream.write(f"set_max_delay {limit} -from [get_cells -regexp {{{register}}}]\n")
    with open(path + ".ports.json", "w") as stream:
        json.dump({"sources": sources, "sinks": [sink["register"] for sink in patch["sinks"]],
                   "sink_pins": [sink["pin"] for sink in patch["sinks"]], "checks": len(patch.get("scan_set", []))},
                  stream, indent=1)


def main():
    parser = argparse.ArgumentParser(description="Derive the metal patch from the patched netlist mapped onto spare types")
    parser.add_argument("netlist")
    parser.add_argument("--top", default="join_engine")
    parser.add_argument("--patch-modules", nargs="+", required=True)
    parser.add_argument("--reset-like", required=True, help="register whose reset the new registers share")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--output", required=True)
    parser.add_argument("--cone", help="write the patch's logic as a module of its own, for mapping again")
    parser.add_argument("--cone-period", type=float, default=1.6, help="period in ns at which the module is mapped again")
    parser.add_argument("--cone-late", help="REGISTER=NS: a register whose paths must end within NS, so that it acts at the last gates")
    parser.add_argument("--cone-multicycle", help="STARTS:ENDS, regular expressions of the registers between which paths have two cycles")
    parser.add_argument("--scan-set", help="regular expression of the changed registers that take the override through "
                        "their scan inputs, where it sets bits over the released next state")
    options = parser.parse_args()

    print(f"derive_patch: reading {options.netlist}")
    directions = read_directions(options.lef)
    modules = read_netlist(options.netlist)
    if options.top not in modules:
        fail(f"no module {options.top}")
    top = modules[options.top]

    # Flatten the patch modules into the top, naming their cells and inner nets after the instance
    cells = {}
    drivers = {}
    loads = defaultdict(list)
    alias = {}

    def resolve(net):
        while net in alias:
            net = alias[net]
        return net

    def add_cell(kind, name, pins, patch):
        if kind not in directions:
            fail(f"cell {name} has type {kind}, which no LEF describes")
        cells[name] = {"type": kind, "pins": pins, "patch": patch}

    for left, right in top["aliases"]:
        for target, source in zip(expression_bits(left, top["vectors"]), expression_bits(right, top["vectors"])):
            alias[target] = source
    patch_instances = []
    for kind, name, connections in top["cells"]:
        if kind in options.patch_modules:
            patch_instances.append((kind, name, connections))
            continue
        pins = {}
        for pin, expression in connections.items():
            bits = expression_bits(expression, top["vectors"])
            if len(bits) == 1:
                pins[pin] = bits[0]
            else:
                for index, bit in enumerate(reversed(bits)):
                    pins[f"{pin}[{index}]"] = bit
        add_cell(kind, name, pins, False)
    if len(patch_instances) != len(options.patch_modules):
        fail(f"found {len(patch_instances)} patch instances for modules {options.patch_modules}")
    boundary = {}
    for kind, name, connections in patch_instances:
        module = modules[kind]
        port_map = {}
        for port, expression in connections.items():
            inner = expression_bits(port, module["vectors"])
            outer = expression_bits(expression, top["vectors"])
            if len(inner) != len(outer):
                fail(f"port {name}.{port} has {len(inner)} bits inside and {len(outer)} outside")
            for inner_bit, outer_bit in zip(inner, outer):
                port_map[inner_bit] = outer_bit
                boundary[outer_bit] = (name, inner_bit, module["ports"][port])

        def local(net, prefix=name, port_map=port_map):
            if net.startswith("1'b"):
                return net
            return port_map.get(net, f"{prefix}/{net}")

        for left, right in module["aliases"]:
            for target, source in zip(expression_bits(left, module["vectors"]), expression_bits(right, module["vectors"])):
                alias[local(target)] = local(source)
        for cell_kind, cell_name, cell_connections in module["cells"]:
            pins = {}
            for pin, expression in cell_connections.items():
                bits = expression_bits(expression, module["vectors"])
                if len(bits) != 1:
                    fail(f"pin {name}/{cell_name}/{pin} joins {len(bits)} bits")
                pins[pin] = local(bits[0])
            add_cell(cell_kind, f"{name}/{cell_name}", pins, True)

    for name, cell in cells.items():
        for pin, net in cell["pins"].items():
            net = resolve(net)
            cell["pins"][pin] = net
            if directions[cell["type"]].get(pin) == "OUTPUT":
                if net in drivers:
                    fail(f"net {net} has two drivers")
                drivers[net] = (name, pin)
            else:
                loads[net].append((name, pin))
    print(f"derive_patch: {len(cells)} cells, {sum(1 for cell in cells.values() if cell['patch'])} in the patch modules")

    def register_name(cell_name):
        return cell_name.split("$")[0]

    # Take the new registers and the registers that the patch drives
    new_registers = [name for name, cell in cells.items() if cell["patch"] and FLOP.match(cell["type"])]
    changed = []
    for name, cell in cells.items():
        if cell["patch"] or not FLOP.match(cell["type"]):
            continue
        driver = drivers.get(cell["pins"].get("D"))
        while driver and BUFFER.match(cells[driver[0]]["type"]) and not cells[driver[0]]["patch"]:
            driver = drivers.get(cells[driver[0]]["pins"]["A"])
        if driver and cells[driver[0]]["patch"]:
            changed.append(name)
    print(f"derive_patch: {len(new_registers)} new registers, {len(changed)} changed: "
          + " ".join(register_name(name) for name in changed))

    # Pair each output of the read override with the input that carries the released next state
    next_of = {}
    for outer, (instance, inner, direction) in boundary.items():
        if direction != "output":
            continue
        base, _, bit = inner.partition("[")
        partner = f"{base}_next" + (f"[{bit}" if bit else "")
        for other, (other_instance, other_inner, other_direction) in boundary.items():
            if other_instance == instance and other_inner == partner:
                next_of[resolve(other)] = outer
    # Map the D net of a changed register back to the override output that it comes from
    register_of_output = {}
    for name in changed:
        net = cells[name]["pins"]["D"]
        driver = drivers.get(net)
        while driver and BUFFER.match(cells[driver[0]]["type"]) and not cells[driver[0]]["patch"]:
            net = cells[driver[0]]["pins"]["A"]
            driver = drivers.get(net)
        register_of_output[net] = register_name(name)

    reset_like = [name for name in cells if register_name(name) == options.reset_like and FLOP.match(cells[name]["type"])]
    if len(reset_like) != 1:
        fail(f"register {options.reset_like} found {len(reset_like)} times")
    reset_like = reset_like[0]

    def root(net):
        driver = drivers.get(net)
        while driver and BUFFER.match(cells[driver[0]]["type"]):
            net = cells[driver[0]]["pins"]["A"]
            driver = drivers.get(net)
        return net

    # Walk the fan-in of every new and changed register down to registers, ports and released next states
    patch_cells = set()
    sources = {}
    stack = []
    for name in new_registers:
        cell = cells[name]
        if root(cell["pins"]["RESET_B"]) != root(cells[reset_like]["pins"]["RESET_B"]):
            fail(f"{name} is not reset like {options.reset_like}")
        if root(cell["pins"]["CLK"]) != root(cells[reset_like]["pins"]["CLK"]):
            fail(f"{name} is not clocked like {options.reset_like}")
        stack.append(cell["pins"]["D"])
    for name in changed:
        stack.append(cells[name]["pins"]["D"])
    seen = set()
    while stack:
        net = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            sources[net] = {"kind": "constant", "value": int(net[3])}
            continue
        if net in next_of:
            output = resolve(next_of[net])
            register = register_of_output.get(output)
            if register is None:
                fail(f"override output {output} drives no changed register")
            sources[net] = {"kind": "next", "register": register}
            continue
        driver = drivers.get(net)
        if driver is None:
            if net in top["ports"]:
                sources[net] = {"kind": "port", "port": net}
                continue
            fail(f"net {net} has no driver")
        name, pin = driver
        cell = cells[name]
        if FLOP.match(cell["type"]):
            if cell["patch"]:
                continue
            sources[net] = {"kind": "register", "register": register_name(name), "pin": pin}
            continue
        if cell["type"] in TIE:
            sources[net] = {"kind": "constant", "value": TIE[cell["type"]]}
            continue
        if cell["type"] not in SPARE_TYPES:
            fail(f"{name} has type {cell['type']}, which no spare holds")
        patch_cells.add(name)
        for input_pin, input_net in cell["pins"].items():
            if directions[cell["type"]].get(input_pin) == "INPUT":
                stack.append(input_net)

    # Describe the patch
    patch = {"cells": [], "sources": sources, "sinks": [], "reset_like": options.reset_like}
    for name in sorted(patch_cells) + sorted(new_registers):
        cell = cells[name]
        pins = dict(cell["pins"])
        if FLOP.match(cell["type"]):
            pins = {"D": pins["D"], "Q": pins["Q"], "RESET_B": "@reset"}
        patch["cells"].append({"name": name, "type": cell["type"], "spare": SPARE_TYPES[cell["type"]], "pins": pins})
    # A register that the override only sets keeps its released next state on D, and takes the override
    # through its scan multiplexer: the enable is scan_en or the set term, the scan data the chain in shift
    # and 1 otherwise
    scan_set = []
    for name in changed:
        net = cells[name]["pins"]["D"]
        register = register_name(name)
        if options.scan_set and re.fullmatch(options.scan_set, register):
            scan_set.append(register)
            enable, data = f"@scan_enable {register}", f"@scan_data {register}"
            sources[enable] = {"kind": "scan_enable", "register": register}
            sources[data] = {"kind": "scan_data", "register": register}
            patch["sinks"].append({"register": register, "pin": "SCE", "net": net, "scan_enable": enable})
            patch["sinks"].append({"register": register, "pin": "SCD", "net": net, "scan_enable": enable,
                                   "scan_data": data})
            continue
        patch["sinks"].append({"register": register, "pin": "D", "net": net})
    if options.scan_set:
        if not scan_set:
            fail(f"no changed register matches {options.scan_set}")
        nexts = {source["register"] for source in sources.values() if source["kind"] == "next"}
        missing = [register for register in scan_set if register not in nexts]
        if missing:
            fail(f"registers {' '.join(missing)} take no released next state, so the override cannot set them")
        print(f"derive_patch: {len(scan_set)} registers take the override through their scan inputs")
    patch["scan_set"] = scan_set
    counts = defaultdict(int)
    for cell in patch["cells"]:
        counts[cell["spare"]] += 1
    print("derive_patch: " + ", ".join(f"{counts[kind]} {kind}" for kind in sorted(counts)))
    print(f"derive_patch: {len(sources)} sources: " + ", ".join(
        f"{sum(1 for source in sources.values() if source['kind'] == kind)} {kind}"
        for kind in ("register", "port", "next", "constant", "scan_enable", "scan_data")))
    json.dump(patch, open(options.output, "w"), indent=1, sort_keys=True)
    print(f"derive_patch: wrote {options.output}")
    if options.cone:
        write_cone(patch, options.cone, options.cone_period, options.cone_multicycle, options.cone_late)
        print(f"derive_patch: wrote {options.cone}")


if __name__ == "__main__":
    main()
