#!/usr/bin/env python3
# Changed layers of two GDS files

import argparse
import os
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter, defaultdict

import klayout.db as db

METAL_MASKS = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2",
               "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"}
SHAPES = ("polygon", "path", "box", "text", "edge", "edge_pair")
# Purposes that go into no mask
MARKINGS = {"text", "label", "boundary"}


def layer_names(path):
    """GDS layer and datatype to the PDK's layer name, from the KLayout layer properties."""
    names = {}
    for entry in ElementTree.parse(path).getroot().iter("properties"):
        name, source = entry.findtext("name"), entry.findtext("source")
        if name and source and "/" in source:
            layer, datatype = source.split("@")[0].strip().split("/")
            names.setdefault((int(layer), int(datatype)), name.strip())
    return names


class LayerDifferences:
    """Counts of the differing shapes and instances by layer, from KLayout's cell-by-cell comparison."""

    def __init__(self, start, final):
        self.start, self.final = start, final
        self.counts = defaultdict(Counter)
        self.notes = []
        self.diff = db.LayoutDiff()
        self.carried = {}
        for kind in SHAPES:
            setattr(self.diff, f"on_{kind}_in_a_only", self.shape_in_start)
            setattr(self.diff, f"on_{kind}_in_b_only", self.shape_in_final)
        self.diff.on_instance_in_a_only = self.instance_in_start
        self.diff.on_instance_in_b_only = self.instance_in_final
        self.diff.on_cell_in_a_only = self.cell_in_start
        self.diff.on_cell_in_b_only = self.cell_in_final
        self.diff.on_layer_in_a_only = self.layer_in_start
        self.diff.on_layer_in_b_only = self.layer_in_final
        self.diff.on_dbu_differs = self.dbu_differs

    def compare(self, top):
        self.tops = [layout.cell(top) for layout in (self.start, self.final)]
        return self.diff.compare(self.tops[0], self.tops[1], db.LayoutDiff.Verbose | db.LayoutDiff.NoProperties)

    def layers_of(self, layout, cell_index):
        """Layers that a cell or any cell below it carries."""
        key = (id(layout), cell_index)
        if key not in self.carried:
            cell = layout.cell(cell_index)
            self.carried[key] = [(info.layer, info.datatype) for index, info in
                                 zip(layout.layer_indexes(), layout.layer_infos()) if not cell.bbox(index).empty()]
        return self.carried[key]

    def current_layer(self):
        info = self.diff.layer_info_a() if self.diff.layer_index_a() >= 0 else self.diff.layer_info_b()
        return (info.layer, info.datatype)

    def shape_in_start(self, shape, property_id):
        self.counts[self.current_layer()]["shapes in start only"] += 1

    def shape_in_final(self, shape, property_id):
        self.counts[self.current_layer()]["shapes in final only"] += 1

    def instance_in_start(self, instance, property_id):
        for layer in self.layers_of(self.start, instance.cell_index):
            self.counts[layer]["instances in start only"] += 1

    def instance_in_final(self, instance, property_id):
        for layer in self.layers_of(self.final, instance.cell_index):
            self.counts[layer]["instances in final only"] += 1

    def cell_in_start(self, cell):
        self.notes.append(f"cell {cell.name} in start only")

    def cell_in_final(self, cell):
        self.notes.append(f"cell {cell.name} in final only")

    def layer_in_start(self, info):
        self.layer_in_one(self.start, self.tops[0], info, "start")

    def layer_in_final(self, info):
        self.layer_in_one(self.final, self.tops[1], info, "final")

    def layer_in_one(self, layout, top, info, revision):
        self.notes.append(f"layer {info.layer}/{info.datatype} in {revision} only")
        if not top.bbox(layout.find_layer(info)).empty():
            self.counts[(info.layer, info.datatype)][f"layer in {revision} only"] += 1

    def dbu_differs(self, start_dbu, final_dbu):
        self.notes.append(f"database unit {start_dbu} in start, {final_dbu} in final")


def main():
    default_names = os.path.join(os.environ.get("PDK_ROOT", "/opt/pdk"), "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp")
    parser = argparse.ArgumentParser(description="List the GDS layers that differ between two layouts")
    parser.add_argument("start_gds")
    parser.add_argument("final_gds")
    parser.add_argument("--top", default="join_engine")
    parser.add_argument("--layer-names", default=default_names, help="KLayout layer properties (.lyp)")
    parser.add_argument("--masks", help="comma-separated masks that may change (default: every metal and via mask)")
    options = parser.parse_args()
    began = time.time()
    allowed = set(options.masks.split(",")) if options.masks else None
    if allowed is not None and not allowed <= METAL_MASKS:
        print(f"FAIL read: --masks names {', '.join(sorted(allowed - METAL_MASKS))}, which are not metal or via masks")
        return 1

    # Read the layer names and both layouts
    try:
        names = layer_names(options.layer_names)
        print(f"gds_layers: {len(names)} layer names from {options.layer_names}")
        layouts = []
        for path in (options.start_gds, options.final_gds):
            print(f"gds_layers: reading {path}")
            layout = db.Layout()
            layout.read(path)
            top = layout.cell(options.top)
            if top is None:
                raise ValueError(f"{path} has no cell {options.top}")
            print(f"gds_layers: {layout.cells()} cells, {layout.layers()} layers, "
                  f"{top.child_instances()} instances in {options.top} ({time.time() - began:.1f} s)")
            layouts.append(layout)
    except (OSError, RuntimeError, ValueError, ElementTree.ParseError) as error:
        print(f"FAIL read: {error}")
        return 1

    # Compare the cells below the top, layer by layer
    differences = LayerDifferences(*layouts)
    same = differences.compare(options.top)
    print(f"gds_layers: compared in {time.time() - began:.1f} s, layouts {'identical' if same else 'differ'}")
    for note in differences.notes:
        print(f"gds_layers: {note}")

    # List the changed layers and the masks they belong to
    failures = []
    masks = set()
    print(f"gds_layers: {len(differences.counts)} layers differ")
    for layer in sorted(differences.counts):
        name = names.get(layer, "unknown")
        mask, _, purpose = name.partition(".")
        if purpose not in MARKINGS:
            masks.add(mask)
        counts = ", ".join(f"{count} {kind}" for kind, count in sorted(differences.counts[layer].items(), reverse=True))
        print(f"gds_layers:   {layer[0]}/{layer[1]} {name}: {counts}")
        if mask not in METAL_MASKS:
            failures.append(f"layer {layer[0]}/{layer[1]} {name} differs, and it is not a metal or via layer")
        elif allowed is not None and mask not in allowed:
            failures.append(f"layer {layer[0]}/{layer[1]} {name} differs, and {mask} is held")
    print(f"gds_layers: masks to make again: {', '.join(sorted(masks)) if masks else 'none'}")
    if not same and not differences.counts:
        failures.append("the layouts differ, but no layer was named: " + "; ".join(differences.notes[:5]))
    if any(note.startswith("database unit") for note in differences.notes):
        failures.append("the database units differ")
    for failure in failures:
        print(f"FAIL {failure}")
    print(f"gds_layers: {'FAIL' if failures else 'PASS'} ({time.time() - began:.1f} s)")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
