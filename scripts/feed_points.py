#!/usr/bin/env python3
# Supply feed points for the drop check
import argparse
import re
import sys

# Chip straps as the integration notes plan them, VDD below and VSS above each pair's centre
PAIR_PITCH_UM = 200.0
HALF_SPACING_UM = 5.0
LAYER = "TopMetal1"

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("output")
args = parser.parse_args()

# Read the die and the TopMetal1 shapes of both supply nets
text = open(args.def_file).read()
units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
die = [int(value) for value in re.search(r"DIEAREA \( (\d+) (\d+) \) \( (\d+) (\d+) \)", text).groups()]
special = text[text.index("\nSPECIALNETS"):text.index("\nEND SPECIALNETS")]
straps = {"VDD": [], "VSS": []}
for block in re.split(r"\n\s*- ", special)[1:]:
    net = block.split()[0]
    if net not in straps:
        continue
    for width, x0, y0, x1, y1 in re.findall(
            LAYER + r" (\d+) \+ SHAPE STRIPE \( (\d+) (\d+) \) \( (\*|\d+) (\*|\d+) \)", block):
        x1 = x0 if x1 == "*" else x1
        y1 = y0 if y1 == "*" else y1
        if x0 == x1:
            straps[net].append((int(x0) / units, min(int(y0), int(y1)) / units, max(int(y0), int(y1)) / units))
for net, found in straps.items():
    if not found:
        sys.exit(f"feed_points: no {LAYER} straps of {net} in {args.def_file}")

# Place the chip's strap pairs symmetric about the centre line
height = (die[3] - die[1]) / units
pairs = int(height // PAIR_PITCH_UM)
first = (height - (pairs - 1) * PAIR_PITCH_UM) / 2.0
centres = [first + index * PAIR_PITCH_UM for index in range(pairs)]
offsets = {"VDD": -HALF_SPACING_UM, "VSS": HALF_SPACING_UM}

# Take every crossing that lands on a strap
lines = [
    "# Supply feed points for the drop check",
    f"# Written by scripts/feed_points.py from the final DEF: {pairs} chip strap pairs at",
    f"# y = {first:.1f} + {PAIR_PITCH_UM:.0f} k um, crossing the {LAYER} pins.",
    "[power]",
]
for net in ("VDD", "VSS"):
    points = []
    for centre in centres:
        y = centre + offsets[net]
        for x, bottom, top in sorted(straps[net]):
            if bottom <= y <= top:
                points.append(f'["{LAYER}", {x:.3f}, {y:.3f}]')
    if not points:
        sys.exit(f"feed_points: no crossing found for {net}")
    lines.append(f"sources.{net} = [")
    lines.extend(f"  {point}," for point in sorted(set(points)))
    lines.append("]")
    print(f"feed_points: {net}: {len(set(points))} feed points")
open(args.output, "w").write("\n".join(lines) + "\n")
print(f"feed_points: wrote {args.output}")
