#!/usr/bin/env python3
# Copy of a GDS with one cell instance moved

import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description="Write a copy of a GDS in which one instance of a master is moved")
    parser.add_argument("input_gds")
    parser.add_argument("output_gds")
    parser.add_argument("--top", default="join_engine")
    parser.add_argument("--master", default="sg13g2_inv_1")
    parser.add_argument("--shift", type=float, default=0.48, help="move east by this much (um)")
    options = parser.parse_args()

    # Find the first instance of the master in the top cell
    layout = db.Layout()
    layout.read(options.input_gds)
    top = layout.cell(options.top)
    master = layout.cell(options.master)
    if top is None or master is None:
        print(f"move_one_cell: no cell {options.top if top is None else options.master} in {options.input_gds}")
        return 1
    instance = next((inst for inst in top.each_inst() if inst.cell_index == master.cell_index()), None)
    if instance is None:
        print(f"move_one_cell: {options.top} holds no {options.master}")
        return 1

    # Move it and write the copy
    before = instance.dcplx_trans
    instance.transform(db.DTrans(options.shift, 0))
    layout.write(options.output_gds)
    print(f"move_one_cell: moved {options.master} at {before} by {options.shift} um, wrote {options.output_gds}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
