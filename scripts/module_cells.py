#!/usr/bin/env python3
# Cells by module

import re
import sys
from collections import defaultdict


# Read the own cells, area and submodules of every module block in a cell usage report
def read_modules(path):
    modules = {}
    name = None
    for line in open(path):
        header = re.match(r"=== (.+) ===", line)
        if header:
            name = header.group(1)
            modules[name] = {"cells": 0, "area": 0.0, "children": {}}
            continue
        if name is None:
            continue
        total = re.match(r"\s*(\d+)\s+([\d.]+)\s+cells$", line)
        child = re.match(r"\s*(\d+)\s+-\s{3}(\S+)$", line)
        if total:
            modules[name]["cells"] = int(total.group(1))
            modules[name]["area"] = float(total.group(2))
        elif child:
            modules[name]["children"][child.group(2)] = int(child.group(1))
    return modules


def main():
    modules = read_modules(sys.argv[1])
    netlist = read_modules(sys.argv[2])
    hierarchy = modules.pop("design hierarchy", None)

    # Count the instances of each module from the top down, and their inclusive cells
    tops = set(modules) - {child for module in modules.values() for child in module["children"]}
    instances = defaultdict(int)

    def walk(name, count):
        instances[name] += count
        for child, number in modules[name]["children"].items():
            walk(child, count * number)

    def inclusive(name):
        module = modules[name]
        return module["cells"] + sum(number * inclusive(child) for child, number in module["children"].items())

    for top in tops:
        walk(top, 1)

    # Merge the variants of one module ($1, $2 ..) into one line
    merged = defaultdict(lambda: [0, 0, 0.0])
    for name, module in modules.items():
        base = re.sub(r"(__[0-9a-f]+)?(\$\d+)?$", "", name)
        merged[base][0] += instances[name]
        merged[base][1] += instances[name] * inclusive(name)
        merged[base][2] += instances[name] * module["area"]
    print(f"{'module':24s} {'instances':>9s} {'cells with submodules':>22s} {'own area um2':>13s}")
    for name, (count, cells, area) in sorted(merged.items(), key=lambda item: -item[1][1]):
        print(f"{name:24s} {count:9d} {cells:22d} {area:13.1f}")
    if hierarchy:
        print(f"{'whole design':24s} {1:9d} {hierarchy['cells']:22d} {hierarchy['area']:13.1f}")
    for name, module in netlist.items():
        print(f"{'flat netlist':24s} {1:9d} {module['cells']:22d} {module['area']:13.1f}")


if __name__ == "__main__":
    main()
