#!/usr/bin/env python3
# Power by module, group and register bank

import argparse
import json
import re
import statistics
import sys
from collections import defaultdict

MODULES = ["u_coefficient_out", "u_coefficient_in", "gen_lane[0].u_lane", "gen_lane[1].u_lane",
           "gen_lane[0].u_correlator", "gen_lane[1].u_correlator", "u_ingest", "u_sequencer",
           "u_register_file", "resets", "top"]
GROUPS = ["register clock pins", "register data", "clock tree", "SRAM macros", "logic", "leakage"]
OUTPUTS = {"Q", "Q_N", "Y", "X", "GCLK", "L_HI", "L_LO", "A_DOUT"}
REGISTER = re.compile(r"sg13g2_s?dfr")
REPEATER = re.compile(r"sg13g2_(buf|inv)_\d+$")
ACTIVITY = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
TOLERANCE = 0.005
MIN_QUIET = 3


def fail(message):
    print(f"power_groups: FAIL, {message}")
    sys.exit(1)


def open_input(path):
    try:
        return open(path)
    except OSError as error:
        fail(f"cannot read {path} ({error.strerror})")


# Read the instance table of the power check, refusing any line that does not parse
def read_instances(path):
    instances = {}
    with open_input(path) as table:
        header = table.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            fail(f"{path} has an unknown header")
        for number, line in enumerate(table, start=2):
            fields = line.rstrip("\n").split("\t")
            try:
                if len(fields) != 6:
                    raise ValueError
                internal, switching, leakage, total = (float(value) for value in fields[2:])
            except ValueError:
                fail(f"{path} line {number} does not parse: {line.strip()[:80]}")
            if abs(internal + switching + leakage - total) > 1e-9 + 1e-6 * abs(total):
                fail(f"{path} line {number}: the parts do not add up to total_w")
            instances[fields[0]] = (fields[1], internal, switching, leakage)
    print(f"power_groups: {len(instances)} instances from {path}")
    return instances


def read_total(path):
    with open_input(path) as report:
        figures = json.load(report).get("figures", {})
    if "power_mw" not in figures:
        fail(f"{path} has no power_mw")
    return figures


# Read the pin activity that the power check used, as toggles per second
def read_activity(path):
    rates = {}
    with open_input(path) as activity:
        for line in activity:
            match = ACTIVITY.match(line)
            if match:
                rates[match.group(1).replace("\\", "")] = float(match.group(2))
    if "clk" not in rates:
        fail(f"{path} has no activity for clk")
    print(f"power_groups: {len(rates)} pin activities from {path}")
    return rates


# Read every cell and its pin nets from the layout netlist
def read_netlist(path):
    cells = {}
    statement = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*)\)\s*$", re.S)
    pin = re.compile(r"\.(\w+)\(\s*(\{[^}]*\}|\\\S+\s|[^)]*?)\s*\)")
    with open_input(path) as netlist:
        text = netlist.read()
    body = text[text.index(");", text.index("module ")) + 2:]
    for chunk in body.split(";"):
        match = statement.match(chunk)
        if not match or match.group(1) in ("input", "output", "wire", "inout", "assign", "module"):
            continue
        name = match.group(2).lstrip("\\").strip()
        pins = {}
        for pin_name, net in pin.findall(match.group(3)):
            net = net.strip()
            if net.startswith("{"):
                pins[pin_name] = [part.strip().lstrip("\\").strip() for part in net[1:-1].split(",")]
            else:
                pins[pin_name] = [net.lstrip("\\").strip()]
        cells[name] = (match.group(1), pins)
    print(f"power_groups: {len(cells)} cells from {path}")
    return cells


def module_of(name):
    for module in MODULES[:-2]:
        if name.startswith(module + "."):
            return module
    if name.startswith(("u_core_reset.", "u_axi_reset.")):
        return "resets"
    return None


# Find the clock tree from the clock port, through repeaters and clock gates
def clock_tree(cells):
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin_name, nets in pins.items():
            if pin_name not in OUTPUTS:
                for net in nets:
                    loads[net].append((name, pin_name))
    tree = {}
    stack = [("clk", "top")]
    while stack:
        net, owner = stack.pop()
        for name, pin_name in loads[net]:
            cell, pins = cells[name]
            if name in tree:
                continue
            if cell == "sg13g2_slgcp_1" and pin_name == "CLK":
                owner = module_of(name) or "top"
                tree[name] = owner
                stack.append((pins["GCLK"][0], owner))
            elif REPEATER.match(cell) and pin_name == "A":
                tree[name] = owner
                stack.append(((pins.get("Y") or pins.get("X"))[0], owner))
    return tree


# Give every cell without a hierarchical name the module of the nearest named cell that it drives,
# else of the nearest that drives it
def attribute(cells, tree):
    owner = {}
    for name in cells:
        if name in tree:
            owner[name] = tree[name]
        elif module_of(name):
            owner[name] = module_of(name)
    driver = {}
    loads = defaultdict(list)
    for name, (cell, pins) in cells.items():
        for pin_name, nets in pins.items():
            for net in nets:
                if pin_name in OUTPUTS:
                    driver[net] = name
                else:
                    loads[net].append(name)
    frontier = [name for name in owner if name not in tree]
    while frontier:
        following = []
        for name in frontier:
            for pin_name, nets in cells[name][1].items():
                if pin_name in OUTPUTS:
                    continue
                for net in nets:
                    source = driver.get(net)
                    if source and source not in owner:
                        owner[source] = owner[name]
                        following.append(source)
        frontier = following
    frontier = [name for name in owner if name not in tree]
    while frontier:
        following = []
        for name in frontier:
            for pin_name, nets in cells[name][1].items():
                if pin_name not in OUTPUTS:
                    continue
                for net in nets:
                    for sink in loads[net]:
                        if sink not in owner:
                            owner[sink] = owner[name]
                            following.append(sink)
        frontier = following
    return owner


# Take the internal power of registers whose data pins never toggle, on the free clock, as the
# clock-pin power of their cell type at the full clock rate
def clock_pin_power(instances, rates):
    clock_rate = rates["clk"]
    quiet = defaultdict(list)
    for name, (cell, internal, switching, leakage) in instances.items():
        if not REGISTER.match(cell):
            continue
        if rates.get(f"{name}.CLK", 0.0) < 0.99 * clock_rate:
            continue
        if all(rates.get(f"{name}.{pin}", 0.0) < 1e3 for pin in ("D", "Q", "SCD")):
            quiet[cell].append(internal)
    # Price a type with fewer than MIN_QUIET quiet registers from its whole family (all drive strengths).
    # The kit's typical Liberty gives the clock pins of sg13g2_sdfrbpq_1 and _2 the same internal power
    # tables to 0.1%, and the gated banks leave few registers on the free clock with quiet data.
    families = defaultdict(list)
    for cell, values in quiet.items():
        families[family(cell)].extend(values)
    per_type = {}
    for cell in sorted({cell for cell, *parts in instances.values() if REGISTER.match(cell)}):
        values = quiet.get(cell, [])
        source = "registers with quiet data pins"
        if len(values) < MIN_QUIET:
            values = families.get(family(cell), [])
            source = f"{family(cell)}* registers with quiet data pins ({len(quiet.get(cell, []))} of its own)"
        if not values:
            fail(f"no register of type {cell} or of its family has quiet data pins")
        per_type[cell] = statistics.median(values)
        print(f"power_groups: {cell} clock pin {per_type[cell] * 1e6:.3f} uW at {clock_rate / 2e6:.3f} MHz, "
              f"median of {len(values)} {source}")
    split = {}
    for name, (cell, internal, switching, leakage) in instances.items():
        if REGISTER.match(cell):
            part = per_type[cell] * rates.get(f"{name}.CLK", 0.0) / clock_rate
            split[name] = min(part, internal)
    return split


def family(cell):
    return re.sub(r"_\d+$", "_", cell)


def print_table(title, rows, total):
    print()
    print(title)
    print(f"  {'':34s} {'mW':>9s} {'share':>7s}")
    for label, value in rows:
        print(f"  {label:34s} {value * 1e3:9.3f} {100 * value / total:6.1f}%")
    print(f"  {'total':34s} {sum(value for label, value in rows) * 1e3:9.3f}")


# Sum the power report by group and by module
def breakdown(folder, eco):
    instances = read_instances(f"{folder}/power/instances.tsv")
    figures = read_total(f"{folder}/report.json")
    rates = read_activity(f"{folder}/activity/activity.tcl")
    cells = read_netlist(f"{folder}/layout/final.v")
    missing = [name for name in instances if name not in cells and not name.startswith(("FILLER", "TAP"))]
    if missing:
        fail(f"{len(missing)} instances of the power report are not in the netlist, {missing[0]} first")
    tree = clock_tree(cells)
    owner = attribute(cells, tree)
    split = clock_pin_power(instances, rates)
    print(f"power_groups: {len(tree)} clock tree cells, {len(split)} registers")

    groups = defaultdict(float)
    modules = defaultdict(lambda: defaultdict(float))
    for name, (cell, internal, switching, leakage) in instances.items():
        module = owner.get(name, "top")
        if name in split:
            parts = {"register clock pins": split[name], "register data": internal - split[name] + switching}
        elif name in tree:
            parts = {"clock tree": internal + switching}
        elif cell.startswith("RM_"):
            parts = {"SRAM macros": internal + switching}
        else:
            parts = {"logic": internal + switching}
        parts["leakage"] = leakage
        for group, value in parts.items():
            groups[group] += value
            modules[module][group] += value

    total = sum(groups.values())
    print_table("Power by group (W as mW)", [(group, groups[group]) for group in GROUPS], total)
    print()
    print("Power by module (mW)")
    print(f"  {'':26s}" + "".join(f"{group.split()[-1][:9]:>10s}" for group in GROUPS) + f"{'total':>10s}")
    for module in MODULES:
        row = modules[module]
        print(f"  {module:26s}" + "".join(f"{row[group] * 1e3:10.3f}" for group in GROUPS)
              + f"{sum(row.values()) * 1e3:10.3f}")

    reported = figures["power_mw"]
    print()
    print(f"power_groups: sum {total * 1e3:.3f} mW, report power_mw {reported:.3f} mW, "
          f"clock_power_mw {figures.get('clock_power_mw', 0):.3f}, macro_power_mw {figures.get('macro_power_mw', 0):.3f}")
    if eco:
        eco_figures = read_total(f"{eco}/report.json")
        eco_instances = read_instances(f"{eco}/power/instances.tsv")
        eco_sum = sum(internal + switching + leakage for cell, internal, switching, leakage in eco_instances.values())
        print(f"power_groups: ECO revision sum {eco_sum * 1e3:.3f} mW, report power_mw {eco_figures['power_mw']:.3f} mW")
    if abs(total * 1e3 - reported) > TOLERANCE * reported:
        fail(f"the groups add up to {total * 1e3:.3f} mW against power_mw {reported:.3f} mW")
    print("power_groups: PASS")
    return instances, split, rates


# Registers of each bank by name, below the scope of its module
BANK_REGISTERS = {
    "counters": ["unloading", "issued", "credits", "write_pointer", "read_pointer", "fifo_count", "delivered",
                 "unload_done"],
    "relays": ["g_relay.command_relay", "g_relay.scalar_relay"],
    "result_relay": ["g_relay.result_relay"],
    "product": ["u_multiplier.product_rr", "u_multiplier.product_ii", "u_multiplier.product_ri",
                "u_multiplier.product_ir"],
    "accumulator_first": ["accumulator_first_re", "accumulator_first_im"],
    "accumulator_second": ["accumulator_second_re", "accumulator_second_im"],
    "partial": ["partial_re", "partial_im"],
    "sample": ["line", "symbol", "group", "error_real", "error_imag"],
    "sample_tags": ["sample_line", "sample_symbol", "sample_group"],
    "slice control": ["swap", "first_load", "first_add", "second_load", "second_add", "finalize_first",
                      "finalize_second", "take_column", "send_entry", "send_partial", "write_back", "unload_stage",
                      "saturation", "port_write", "macro_enable", "g_two_macros.read_macro",
                      "g_two_macros.capture_macro"],
}
# Names that release 1.2 gave the gated banks, which the bind file counts by their release 1.1 names
RENAMED = [
    (r"fifo_data\[(\d+)\]", r"g_entry[\1].entry_data"),
    (r"column_data\[(\d+)\]", r"g_column[\1].stage_data"),
    (r"stage_data\[0\]", "port_data"),
    (r"stage_data\[(\d+)\]", r"g_stage[\1].data"),
    (r"capture\[(\d+)\]", r"g_macro[\1].capture_data"),
    (r"stage_address", "port_address g_stage[1].address g_stage[2].address g_stage[3].address"),
]
BANK_LINE = re.compile(r"^BANK join_engine_tb\.dut\.(\S+?)\.u_bank_loads\.\S+ (\S+) flops (\d+) ticks (\d+) "
                       r"loads (\d+) changes (\d+|-)$")


def register_base(name):
    return name.split("$")[0]


def bank_names(bank):
    names = list(BANK_REGISTERS.get(bank, [bank]))
    for pattern, replacement in RENAMED:
        if re.fullmatch(pattern, bank):
            names += re.sub(pattern, replacement, bank).split()
            break
    return names


def bank_matches(bank, scope, base):
    local = base[len(scope) + 1:]
    return any(local == entry or local.startswith(entry + "[") for entry in bank_names(bank))


# Price every bank of the bind file's workload run from the power report
def banks(log, instances, split, rates):
    lines = []
    cycles = None
    with open_input(log) as run:
        for line in run:
            line = line.rstrip("\n")
            if line.startswith("CYCLES "):
                cycles = int(line.split()[1])
            elif line.startswith("BANK "):
                match = BANK_LINE.match(line)
                if not match:
                    fail(f"{log} has a bank line that does not parse: {line[:80]}")
                lines.append(match.groups())
    if cycles is None or not lines:
        fail(f"{log} has no cycle count or no bank lines")
    print(f"power_groups: {len(lines)} banks over {cycles} workload cycles from {log}")

    registers = defaultdict(list)
    for name, (cell, internal, switching, leakage) in instances.items():
        if REGISTER.match(cell):
            base = register_base(name)
            for scope_length in range(base.count(".")):
                scope = base.rsplit(".", scope_length + 1)[0]
                registers[scope].append(name)

    rows = []
    claimed = set()
    for scope, bank, flops, ticks, loads, changes in sorted(lines, key=lambda entry: entry[1] == "control"):
        key = "slice control" if bank == "control" and scope.endswith("u_slice") else bank
        if bank == "control" and key != "slice control":
            members = [name for name in registers[scope] if name not in claimed]
        else:
            members = [name for name in registers[scope] if bank_matches(key, scope, register_base(name))]
        claimed.update(members)
        width = int(flops) if bank != "control" or key == "slice control" else len(members)
        if len(members) != width:
            print(f"power_groups: {scope} {bank}: {width} flops in the RTL, {len(members)} in the netlist")
        power = sum(sum(instances[name][1:]) for name in members)
        clock = sum(split[name] for name in members)
        gated = sum(rates.get(f"{name}.CLK", 0.0) for name in members) / rates["clk"] * cycles / max(len(members), 1)
        rows.append((scope, bank, width, len(members), int(ticks), gated, int(loads),
                     None if changes == "-" else int(changes), power, clock))

    # Merge the same bank of every slice, lane and correlator
    # The savings count against the edges that the registers' clock pins still get in sign-off's activity,
    # which the gates of release 1.2 leave at a fraction of the bind file's ticks.
    merged = {}
    for scope, bank, width, netlist, ticks, gated, loads, changes, power, clock in rows:
        kind = re.sub(r"gen_lane\[\d\]", "gen_lane[*]", re.sub(r"g_slice\[\d\]", "g_slice[*]", scope))
        entry = merged.setdefault((kind, bank), [0, 0, 0, 0, 0.0, 0.0, 0.0, 0.0, set(), 0, 0.0])
        edges = max(gated, 1.0)
        entry[0] += width
        entry[1] += netlist
        entry[2] += ticks
        entry[3] += loads
        entry[4] += power
        entry[5] += clock
        entry[6] += clock * max(0.0, 1 - loads / edges)
        entry[7] += clock * max(0.0, 1 - (changes if changes is not None else loads) / edges)
        entry[8].add(scope)
        entry[9] += 0 if changes is None else changes
        entry[10] += gated

    print()
    print(f"Register banks in the workload ({cycles} cycles); clocked and gated as shares of all cycles, "
          f"loads and changes of clocked cycles; power in mW")
    print(f"  {'module':36s} {'bank':20s} {'flops':>6s} {'netl.':>6s} {'clocked':>8s} {'gated':>7s} {'loads':>7s} "
          f"{'changes':>8s} {'power':>7s} {'clock':>7s} {'saving':>7s} {'bound':>7s}")
    total_saving = 0.0
    total_bound = 0.0
    for (kind, bank), entry in sorted(merged.items(), key=lambda item: -item[1][5]):
        width, netlist, ticks, loads, power, clock, saving, bound, scopes, changes, gated = entry
        count = len(scopes)
        changed = "-" if bank == "control" and kind.endswith(("u_control", "u_correlator", "u_ingest")) \
            else f"{100 * changes / ticks:7.1f}%"
        gated_share = f"{100 * gated / count / cycles:6.1f}%" if netlist else "-"
        print(f"  {kind:36s} {bank:20s} {width:6d} {netlist:6d} {100 * ticks / count / cycles:7.1f}% "
              f"{gated_share:>7s} {100 * loads / ticks:6.1f}% {changed:>8s} {power * 1e3:7.3f} {clock * 1e3:7.3f} "
              f"{saving * 1e3:7.3f} {bound * 1e3:7.3f}")
        total_saving += saving
        total_bound += bound
    print(f"power_groups: clock-pin saving at the RTL's load shares {total_saving * 1e3:.3f} mW, "
          f"at the change shares {total_bound * 1e3:.3f} mW, against the edges of sign-off's activity")


def main():
    parser = argparse.ArgumentParser(description="Sum the sign-off power report by module, group and bank")
    parser.add_argument("folder", help="sign-off output folder of one revision (power/, activity/, layout/)")
    parser.add_argument("--eco", help="sign-off output folder of the ECO revision, for its total")
    parser.add_argument("--banks", help="log of the workload run with the bank counters bound")
    arguments = parser.parse_args()
    instances, split, rates = breakdown(arguments.folder, arguments.eco)
    if arguments.banks:
        banks(arguments.banks, instances, split, rates)


if __name__ == "__main__":
    main()
