#!/usr/bin/env python3
# Routing difference of two DEFs

import argparse
import re
import sys
import time
from collections import Counter

from layout_text import DefText, Library, ReadError

WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}
PATH_OPTIONS = {"SHAPE", "STYLE", "MASK"}
ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
PASS_CELL = re.compile(r"sg13g2_(buf|inv|dlygate\w*?)_\d+$")


def parse_paths(status, tokens, library, special, elements):
    """Add every segment, via and patch of the paths after ROUTED, FIXED or COVER to elements."""
    paths, path = [], []
    for token in tokens:
        if token == "NEW":
            paths.append(path)
            path = []
        else:
            path.append(token)
    paths.append(path)

    for path in paths:
        if not path:
            continue
        layer = path[0]
        index = 1
        options = []
        if special:
            options.append(path[1])
            index = 2

        # Read the options ahead of the first point
        while index < len(path) and path[index] != "(":
            if path[index] == "+":
                options.append(" ".join(path[index + 1:index + 3]))
                index += 3
            elif path[index] in ("TAPERRULE", "STYLE", "MASK"):
                options.append(" ".join(path[index:index + 2]))
                index += 2
            else:
                options.append(path[index])
                index += 1
        head = f"{status} {' '.join(options)}".rstrip()

        # Walk the points, vias and patches
        current = None
        mask = ""
        while index < len(path):
            token = path[index]
            if token == "(":
                close = path.index(")", index)
                values = path[index + 1:close]
                x = current[0] if values[0] == "*" else int(values[0])
                y = current[1] if values[1] == "*" else int(values[1])
                point = (x, y, f" {values[2]}" if len(values) > 2 else "")
                if current is not None:
                    ends = sorted((current, point))
                    elements.append(f"{head} {layer} {mask}({ends[0][0]} {ends[0][1]}{ends[0][2]}) "
                                    f"({ends[1][0]} {ends[1][1]}{ends[1][2]})")
                    mask = ""
                current = point
                index = close + 1
            elif token == "RECT":
                box = [int(value) for value in path[index + 2:index + 6]]
                elements.append(f"{head} {layer} {mask}rect {current[0] + box[0]} {current[1] + box[1]} "
                                f"{current[0] + box[2]} {current[1] + box[3]}")
                mask = ""
                index += 7
            elif token == "VIRTUAL":
                current = (int(path[index + 2]), int(path[index + 3]), "")
                index += 5
            elif token == "MASK":
                mask = f"mask {path[index + 1]} "
                index += 2
            else:
                extra = []
                index += 1
                if index < len(path) and path[index] in ORIENTATIONS:
                    extra.append(path[index])
                    index += 1
                if index < len(path) and path[index] == "DO":
                    extra.extend(path[index:index + 7])
                    index += 7
                elements.append(f"{head} via {token} {mask}{' '.join(extra)} at {current[0]} {current[1]}")
                mask = ""
                routing = [name for name in library.via_layers.get(token, []) if name in library.routing_layers]
                others = [name for name in routing if name != layer]
                layer = others[0] if len(routing) == 2 and len(others) == 1 else f"{layer}/{token}"


def parse_net(rest, library, special):
    """The wiring of a net as a multiset of normalized elements, and its other attributes."""
    tokens = rest.split()
    elements = []
    attributes = []
    index = 0
    while index < len(tokens):
        if tokens[index] != "+":
            raise ReadError(f"unexpected '{tokens[index]}' in a net's attributes")
        key = tokens[index + 1]
        end = index + 2
        while end < len(tokens) and not (tokens[end] == "+" and tokens[end + 1] not in PATH_OPTIONS):
            end += 1
        if key in WIRING:
            parse_paths(key, tokens[index + 2:end], library, special, elements)
        elif special and key in ("RECT", "POLYGON", "VIA"):
            elements.append(" ".join(tokens[index + 1:end]))
        else:
            attributes.append(" ".join(tokens[index + 1:end]))
        index = end
    return Counter(elements), sorted(attributes)


def trace_clock(layout_nets, components, library, ports):
    """Nets reached from the clock ports through buffers, inverters and clock gates, and their sinks."""
    net_of = {}
    for name, (connections, _) in layout_nets.items():
        for cell, pin in connections:
            net_of[(cell, pin)] = name
    starts = [name for name, (connections, _) in layout_nets.items()
              if any(cell == "PIN" and pin in ports for cell, pin in connections)]
    clock_nets = set()
    passes = Counter()
    sinks = Counter()
    pending = list(starts)
    while pending:
        net = pending.pop()
        if net in clock_nets:
            continue
        clock_nets.add(net)
        for cell, pin in layout_nets[net][0]:
            if cell == "PIN":
                continue
            master = components.get(cell, (None,))[0]
            cell_pins = library.masters.get(master, {}).get("pins")
            if cell_pins is None:
                raise ReadError(f"clock net {net}: cell {cell} of master {master} is not in the LEF")
            if cell_pins.get(pin) not in ("INPUT", "INOUT"):
                continue
            outputs = [name for name, direction in cell_pins.items() if direction == "OUTPUT"]
            if PASS_CELL.match(master):
                passes["buffers and inverters"] += 1
            elif "GCLK" in cell_pins and pin == "CLK":
                passes["clock gates"] += 1
            else:
                kind = "macro clock pins" if library.masters[master]["class"] == "BLOCK" else (
                    "flop clock pins" if pin == "CLK" else "other pins")
                sinks[kind] += 1
                continue
            pending.extend(net_of[(cell, output)] for output in outputs if (cell, output) in net_of)
    return starts, clock_nets, passes, sinks


def main():
    parser = argparse.ArgumentParser(description="List the nets whose routing or connections differ between two DEFs")
    parser.add_argument("start_def")
    parser.add_argument("final_def")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the cell masters and vias (repeat)")
    parser.add_argument("--clock", action="append", default=[], help="clock port (repeat, default clk)")
    parser.add_argument("--list", help="write every changed net to this file")
    parser.add_argument("--allow", help="file of the nets that may change, one a line; any other change fails")
    options = parser.parse_args()
    ports = set(options.clock or ["clk"])
    began = time.time()

    # Read the LEFs and both DEFs
    try:
        if not options.lef:
            raise ReadError("no LEF given")
        library = Library(options.lef)
        print(f"route_diff: {len(library.masters)} masters, {len(library.via_layers)} LEF vias "
              f"from {len(options.lef)} LEFs")
        layouts = []
        for path in (options.start_def, options.final_def):
            print(f"route_diff: reading {path}")
            layout = DefText(path)
            for statement in layout.statements("VIAS", required=False):
                name = statement.split()[1]
                layers = re.search(r"\+ LAYERS (\S+) \S+ (\S+)", statement)
                library.via_layers[name] = list(layers.groups()) if layers else re.findall(r"\+ RECT (\S+)", statement)
            components = layout.components()
            nets = layout.nets("NETS")
            special = layout.nets("SPECIALNETS")
            print(f"route_diff: {len(components)} components, {len(nets)} nets, {len(special)} special nets "
                  f"({time.time() - began:.1f} s)")
            layouts.append((layout, components, nets, special))
    except ReadError as error:
        print(f"FAIL read: {error}")
        return 1
    (_, start_cells, start_nets, start_special), (_, final_cells, final_nets, final_special) = layouts

    # Trace the clock in both layouts
    clock_nets = set()
    failures = []
    for revision, cells, nets in (("start", start_cells, start_nets), ("final", final_cells, final_nets)):
        try:
            starts, traced, passes, sinks = trace_clock(nets, cells, library, ports)
        except ReadError as error:
            print(f"FAIL read: {error}")
            return 1
        marked = {name for name, (_, rest) in nets.items() if re.search(r"\+ USE CLOCK\b", rest)}
        print(f"route_diff: {revision} clock from {', '.join(sorted(ports))}: {len(traced)} nets, "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(passes.items())) + ", "
              + ", ".join(f"{count} {kind}" for kind, count in sorted(sinks.items()))
              + f"; {len(marked)} nets marked USE CLOCK, {len(marked - traced)} of them not traced")
        if not starts or not sinks.get("flop clock pins"):
            failures.append(f"clock: no clock net with flops traced from {', '.join(sorted(ports))} in {revision}")
        clock_nets |= traced

    # Compare the cells
    moved = sum(1 for name in start_cells.keys() & final_cells.keys() if start_cells[name] != final_cells[name])
    print(f"route_diff: components {len(final_cells.keys() - start_cells.keys())} added, "
          f"{len(start_cells.keys() - final_cells.keys())} removed, {moved} changed in master or place")

    # Compare every net, parsing only those whose text differs
    changes = {}
    for section, start, final, special in (("NETS", start_nets, final_nets, False),
                                           ("SPECIALNETS", start_special, final_special, True)):
        counts = Counter()
        suffix = " (special)" if special else ""
        for name in sorted(start.keys() | final.keys()):
            if name not in final:
                changes[name + suffix] = "removed"
                counts["removed"] += 1
                continue
            if name not in start:
                changes[name + suffix] = "added"
                counts["added"] += 1
                continue
            if start[name] == final[name]:
                counts["same"] += 1
                continue
            notes = []
            before, after = set(start[name][0]), set(final[name][0])
            if before != after:
                notes.append(f"connections -{len(before - after)} +{len(after - before)}")
                counts["connections changed"] += 1
            try:
                wiring_before, attributes_before = parse_net(start[name][1], library, special)
                wiring_after, attributes_after = parse_net(final[name][1], library, special)
            except (ReadError, ValueError, IndexError) as error:
                print(f"FAIL read: net {name} in {section}: {error}")
                return 1
            if wiring_before != wiring_after:
                removed = sum((wiring_before - wiring_after).values())
                added = sum((wiring_after - wiring_before).values())
                notes.append(f"wiring -{removed} +{added}")
                counts["wiring changed"] += 1
            if attributes_before != attributes_after:
                notes.append("attributes")
                counts["attributes changed"] += 1
            if notes:
                changes[name + suffix] = ", ".join(notes)
            else:
                counts["same after sorting"] += 1
        print(f"route_diff: {section} " + ", ".join(f"{count} {kind}" for kind, count in sorted(counts.items()))
              + f" ({time.time() - began:.1f} s)")

    # List the changed nets
    print(f"route_diff: {len(changes)} nets changed")
    for name in sorted(changes)[:20]:
        print(f"route_diff:   {name}: {changes[name]}")
    if len(changes) > 20:
        print(f"route_diff:   ... {len(changes) - 20} more")
    if options.list:
        with open(options.list, "w") as stream:
            stream.write(f"# {options.start_def} -> {options.final_def}\n# net change\n")
            for name in sorted(changes):
                clock = " clock" if name in clock_nets else ""
                stream.write(f"{name}{clock} {changes[name]}\n")
        print(f"route_diff: wrote {options.list}")

    # Hold the clock nets unchanged
    clock_changes = sorted(name for name in changes if name in clock_nets)
    print(f"route_diff: {len(clock_nets)} clock nets, {len(clock_changes)} changed")
    for name in clock_changes:
        failures.append(f"clock net {name}: {changes[name]}")

    # Hold every net outside the allowed list, special nets included
    if options.allow:
        try:
            with open(options.allow) as stream:
                allowed = {line.split()[0] for line in stream if line.strip() and not line.startswith("#")}
        except OSError as error:
            failures.append(f"read: {error}")
            allowed = set()
        allowed = {name.replace("\\", "") for name in allowed}
        others = sorted(name for name in changes if name.replace("\\", "") not in allowed)
        print(f"route_diff: {len(allowed)} nets may change, {len(others)} others changed")
        for name in others:
            failures.append(f"net {name} is not in {options.allow}: {changes[name]}")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"route_diff: {'FAIL' if failures else 'PASS'} ({time.time() - began:.1f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
