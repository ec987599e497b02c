#!/usr/bin/env python3
# Spare cell list

import argparse
import math
import re
import sys
from collections import Counter, defaultdict

from layout_text import DefText, ReadError

SPARE = re.compile(r"^spare_(\w+?)_(\d+)_(tie_\w+|[a-z]+\d*)$")
COMPONENT = re.compile(r"^\s*- (\S+) (\S+)(?: .*?)?\+ (PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", re.M)
ROW = re.compile(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \w+ DO (\d+) BY 1 STEP (\d+) 0", re.M)
BLOCKAGE = re.compile(r"- PLACEMENT[^;]*?RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)")

# Share of the standard cells that the spare gates and flops must make up
SHARE_LOW = 0.8
SHARE_HIGH = 1.3
# Reach of the groups over the free row sites, in pitches: 90% of the sites within the first figure and
# every site within the second, because the north strip east of the spine takes no spares
REACH = 0.9
REACH_ALL = 2.5
# Nearest that two groups may stand, in pitches
CROWDING = 0.5
# Rows and sites between the sample points of the reach check
SAMPLE_ROWS = 4
SAMPLE_STEP_UM = 20.0
OUTPUT_PINS = {"X", "Y", "Q", "L_HI", "L_LO"}
# Flop pins that stay on the clock and scan nets of the start layout
SCAN_PINS = {"CLK", "SCD", "SCE"}


def read_def(path):
    text = open(path).read()
    units = int(re.search(r"^UNITS DISTANCE MICRONS (\d+)", text, re.M).group(1))
    start = text.index("\nCOMPONENTS")
    components = COMPONENT.findall(text, start, text.index("\nEND COMPONENTS", start))
    rows = [tuple(int(value) for value in row) for row in ROW.findall(text)]
    blockages = []
    if "\nBLOCKAGES" in text:
        start = text.index("\nBLOCKAGES")
        body = text[start:text.index("\nEND BLOCKAGES", start)]
        blockages = [tuple(int(value) for value in box) for box in BLOCKAGE.findall(body)]
    return units, components, rows, blockages


def is_standard_cell(master):
    return master.startswith("sg13g2_") and not re.match(r"sg13g2_(fill|decap)_\d+$", master)


def spare_type(master):
    """Short type name of a spare master (nand2, inv_2, flop)."""
    if master.startswith("sg13g2_sdf"):
        return "flop"
    return re.sub(r"_1$", "", master.removeprefix("sg13g2_"))


def pin_nets(nets):
    """(instance, pin) to net, and net to its connections."""
    net_of = {}
    for name, (connections, _) in nets.items():
        for connection in connections:
            net_of[connection] = name
    return net_of


def check_use(final_path, start_path):
    """Sort the spares of a final DEF into used and left against the start DEF, and hold the left ones to the minimum."""
    layouts = []
    for path in (start_path, final_path):
        print(f"spare use: reading {path}")
        layout = DefText(path)
        components = layout.components()
        nets = layout.nets()
        layouts.append((components, nets, pin_nets(nets)))
    (start_cells, start_nets, start_net_of), (final_cells, final_nets, final_net_of) = layouts

    # Find each group's tie nets in the final layout
    ties = {}
    for name, (connections, _) in final_nets.items():
        for cell, pin in connections:
            match = SPARE.match(cell)
            if match and match.group(3).startswith("tie_") and pin in ("L_HI", "L_LO"):
                ties[name] = (match.group(1), match.group(2))

    # Collect the connected pins of every spare in either layout
    pins_of = defaultdict(set)
    for net_of in (start_net_of, final_net_of):
        for cell, pin in net_of:
            if cell.startswith("spare_"):
                pins_of[cell].add(pin)

    # Sort every spare gate and flop into used or left
    placed = defaultdict(Counter)
    left = defaultdict(Counter)
    used = []
    for cell in sorted(start_cells.keys() | final_cells.keys()):
        match = SPARE.match(cell)
        if not match or match.group(3).startswith("tie_"):
            continue
        area, index, _ = match.groups()
        kind = spare_type((start_cells.get(cell) or final_cells[cell])[0])
        placed[area][kind] += 1
        reasons = []
        if start_cells.get(cell) != final_cells.get(cell):
            reasons.append("added, removed, moved or resized")
        for pin in sorted(pins_of[cell]):
            net = final_net_of.get((cell, pin))
            loads = set(final_nets[net][0]) - {(cell, pin)} if net else set()
            if pin in OUTPUT_PINS and kind == "flop":
                start_net = start_net_of.get((cell, pin))
                start_loads = set(start_nets[start_net][0]) - {(cell, pin)} if start_net else set()
                if loads != start_loads:
                    reasons.append(f"{pin} drives {len(loads - start_loads)} new loads")
            elif pin in OUTPUT_PINS:
                if loads:
                    reasons.append(f"{pin} drives {len(loads)} loads")
            elif kind == "flop" and pin in SCAN_PINS:
                if net != start_net_of.get((cell, pin)):
                    reasons.append(f"{pin} moved to {net}")
            elif ties.get(net) != (area, index):
                reasons.append(f"{pin} on {net or 'no net'} (no tie)")
        if reasons:
            used.append((cell, kind, ", ".join(reasons)))
        else:
            left[area][kind] += 1
    return placed, left, used


# Keep a third of each type in each area, rounded down
def keep_minimum(count):
    return count // 3


def report_use(placed, left, used):
    """Print the used spares and the spares left by area and type, and return the failures."""
    print(f"spare use: {len(used)} spare gates and flops used")
    for cell, kind, reason in used[:40]:
        print(f"spare use:   {cell} ({kind}): {reason}")
    if len(used) > 40:
        print(f"spare use:   ... {len(used) - 40} more")
    kinds = sorted({kind for counts in placed.values() for kind in counts})
    print(f"{'area (left/placed)':<24} " + " ".join(f"{kind:>7}" for kind in kinds))
    failures = []
    for area in sorted(placed):
        print(f"{area:<24} " + " ".join(f"{left[area][kind]}/{placed[area][kind]}".rjust(7) for kind in kinds))
        for kind in kinds:
            minimum = keep_minimum(placed[area][kind])
            if left[area][kind] < minimum:
                failures.append(f"use: {area} has {left[area][kind]} {kind} left of {placed[area][kind]} placed "
                                f"(at least {minimum})")
    total_left = sum(sum(counts.values()) for counts in left.values())
    total = sum(sum(counts.values()) for counts in placed.values())
    print(f"spare use: {total_left} of {total} spare gates and flops left, "
          f"{sum(1 for area in placed for kind in placed[area] if left[area][kind] >= keep_minimum(placed[area][kind]))} "
          f"of {sum(len(counts) for counts in placed.values())} area and type counts at or above a third")
    return failures


def main():
    parser = argparse.ArgumentParser(description="List the spare cells of a DEF and check their count and spread")
    parser.add_argument("def_file")
    parser.add_argument("--list", help="write every spare cell with its type and location to this file")
    parser.add_argument("--used", metavar="START_DEF",
                        help="list the spares that the DEF uses against this start layout by area and type instead")
    options = parser.parse_args()

    # Sort the spares into used and left
    if options.used:
        try:
            failures = report_use(*check_use(options.def_file, options.used))
        except ReadError as error:
            failures = [f"read: {error}"]
        for failure in failures:
            print(f"FAIL {failure}")
        print(f"spare use: {'FAIL' if failures else 'PASS'}")
        return 1 if failures else 0

    print(f"spare list: reading {options.def_file}")
    units, components, rows, blockages = read_def(options.def_file)
    standard = sum(1 for component in components if is_standard_cell(component[1]))

    # Sort the spare cells into their groups
    groups = defaultdict(list)
    for name, master, status, x, y, orient in components:
        match = SPARE.match(name)
        if match:
            area, index, function = match.groups()
            groups[(area, int(index))].append((function, master, status, int(x) / units, int(y) / units, orient, name))
    spares = [cell for cells in groups.values() for cell in cells]
    failures = []
    if not groups:
        print("FAIL count: no spare cells in the layout")
        return 1

    # Count the spares by type
    by_type = Counter(cell[1] for cell in spares)
    ties = sum(count for master, count in by_type.items() if "_tie" in master)
    usable = len(spares) - ties
    print(f"spare list: {len(spares)} spare cells in {len(groups)} groups, {standard} standard cells in all")
    print(f"{'type':<20} {'count':>6}")
    for master, count in sorted(by_type.items()):
        print(f"{master:<20} {count:>6}")

    # List every cell, group by group
    if options.list:
        with open(options.list, "w") as stream:
            stream.write(f"# {options.def_file}\n# name type status x_um y_um orientation\n")
            for key in sorted(groups):
                for function, master, status, x, y, orient, name in sorted(groups[key], key=lambda cell: cell[3]):
                    stream.write(f"{name} {master} {status} {x:.2f} {y:.2f} {orient}\n")
        print(f"spare list: wrote {options.list}")

    # Check that every group holds the same cells and stands fixed
    shapes = Counter(tuple(sorted((cell[0], cell[1]) for cell in cells)) for cells in groups.values())
    usual, _ = shapes.most_common(1)[0]
    odd = [f"{area}_{index}" for (area, index), cells in groups.items()
           if tuple(sorted((cell[0], cell[1]) for cell in cells)) != usual]
    loose = [cell[6] for cell in spares if cell[2] != "FIXED"]
    if odd:
        failures.append(f"groups: {len(odd)} groups differ from the usual {len(usual)} cells, first {odd[:3]}")
    if loose:
        failures.append(f"groups: {len(loose)} spare cells are not fixed, first {loose[:3]}")

    # Check the share of the spare gates and flops among the standard cells
    share = 100.0 * usable / standard
    line = f"{usable} spare gates and flops, {share:.2f}% of {standard} standard cells (from {SHARE_LOW}% to {SHARE_HIGH}%)"
    if SHARE_LOW <= share <= SHARE_HIGH:
        print(f"PASS count: {line}")
    else:
        failures.append(f"count: {line}")

    # Place each group at the middle of its cells and report the groups of every area
    centres = {}
    for key, cells in groups.items():
        centres[key] = (sum(cell[3] for cell in cells) / len(cells), sum(cell[4] for cell in cells) / len(cells))
    areas = Counter(area for area, _ in groups)
    print(f"{'area':<24} {'groups':>6}  first group at (um)")
    for area in sorted(areas):
        first = min((key for key in groups if key[0] == area), key=lambda key: key[1])
        print(f"{area:<24} {areas[area]:>6}  ({centres[first][0]:.1f}, {centres[first][1]:.1f})")

    # Sample the free row sites, outside the placement blockages
    height = rows[1][1] - rows[0][1] if len(rows) > 1 else 0
    free_area = 0.0
    samples = []
    heights = sorted({row[1] for row in rows})
    sampled = set(heights[::SAMPLE_ROWS])
    step = SAMPLE_STEP_UM * units
    for x0, y0, count, pitch_x in rows:
        x1 = x0 + count * pitch_x
        blocked = [box for box in blockages if box[1] <= y0 < box[3]]
        length = x1 - x0
        for bx0, by0, bx1, by1 in blocked:
            length -= max(0, min(x1, bx1) - max(x0, bx0))
        free_area += max(0, length) * abs(height) / units / units
        if y0 not in sampled:
            continue
        x = x0 + step / 2
        while x < x1:
            if not any(bx0 <= x < bx1 for bx0, _, bx1, _ in blocked):
                samples.append((x / units, (y0 + abs(height) / 2) / units))
            x += step

    # Check the reach: no free site far from a group, and no two groups crowded together
    pitch = math.sqrt(free_area / len(groups))
    points = list(centres.values())
    distances = sorted((min(math.hypot(x - px, y - py) for px, py in points), x, y) for x, y in samples)
    usual_reach = distances[int(0.9 * (len(distances) - 1))][0]
    farthest, *where = distances[-1]
    closest = min((math.hypot(a[0] - b[0], a[1] - b[1]), i, j)
                  for i, a in enumerate(points) for j, b in enumerate(points) if i < j) if len(points) > 1 else (0, 0, 0)
    print(f"spare list: {free_area / 1e6:.3f} mm2 of free rows, one group per {pitch:.1f} um square, "
          f"{len(samples)} sites sampled")
    line = (f"90% of the sampled sites within {usual_reach:.1f} um of a group (at most {REACH * pitch:.1f}), "
            f"all within {farthest:.1f} um (at most {REACH_ALL * pitch:.1f}), "
            f"farthest at ({where[0]:.1f}, {where[1]:.1f}) um")
    if usual_reach <= REACH * pitch and farthest <= REACH_ALL * pitch:
        print(f"PASS reach: {line}")
    else:
        failures.append(f"reach: {line}")
    line = f"nearest two groups {closest[0]:.1f} um apart (at least {CROWDING * pitch:.1f})"
    if closest[0] >= CROWDING * pitch:
        print(f"PASS crowding: {line}")
    else:
        failures.append(f"crowding: {line}")

    # Give the verdict
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"spare list: {'FAIL' if failures else 'PASS'}")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
