#!/usr/bin/env python3
# Region density and congestion

import argparse
import re
import struct
import zlib


# Read the cell sizes of the LEF files
def read_sizes(paths):
    sizes = {}
    for path in paths:
        name = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                name = words[1]
            elif name and len(words) >= 4 and words[0] == "SIZE":
                sizes[name] = (float(words[1]), float(words[3]))
    return sizes


# Read the placed components of a DEF file
def read_components(path, sizes):
    text = open(path).read()
    units = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    body = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    cells = []
    for entry in body.split(";")[1:]:
        words = entry.split()
        if len(words) < 3 or words[0] != "-":
            continue
        master = words[2]
        placed = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", entry)
        if not placed or master not in sizes:
            continue
        width, height = sizes[master]
        if placed.group(4) in ("E", "W", "FE", "FW"):
            width, height = height, width
        x = int(placed.group(2)) / units
        y = int(placed.group(3)) / units
        cells.append((master, x, y, width, height))
    return cells


# Read the overflowing gcell edges of a congestion report
def read_congestion(path):
    markers = []
    overflow = None
    for line in open(path):
        comment = re.search(r"congestion:(-?\d+)", line)
        if comment:
            overflow = max(0, int(comment.group(1)))
        box = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", line)
        if box and overflow is not None:
            x0, y0, x1, y1 = map(float, box.groups())
            markers.append((x0, y0, x1, y1, overflow))
            overflow = None
    return markers


def inside(region, x, y):
    _, x0, y0, x1, y1 = region
    return x0 <= x < x1 and y0 <= y < y1


# Write an RGB picture as PNG
def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))
    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)
    with open(path, "wb") as stream:
        stream.write(b"\x89PNG\r\n\x1a\n")
        stream.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        stream.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        stream.write(chunk(b"IEND", b""))


# Draw the macros grey and the overflow red over the core
def draw(path, regions, cells, markers, macros):
    core = regions[0]
    scale = 900.0 / (core[3] - core[1])
    width = 900
    height = int((core[4] - core[2]) * scale) + 1
    pixels = bytearray([255] * (width * height * 3))

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - core[1]) * scale))
        column1 = min(width, int((x1 - core[1]) * scale) + 1)
        row0 = max(0, int((core[4] - y1) * scale))
        row1 = min(height, int((core[4] - y0) * scale) + 1)
        for row in range(row0, row1):
            for column in range(column0, column1):
                pixels[(row * width + column) * 3:(row * width + column) * 3 + 3] = bytes(colour)

    for master, x, y, w, h in cells:
        if master in macros:
            fill(x, y, x + w, y + h, (170, 170, 170))
    worst = max([marker[4] for marker in markers] + [1])
    for x0, y0, x1, y1, overflow in markers:
        shade = int(200 * (1 - min(1.0, overflow / worst)))
        fill(x0, y0, x1, y1, (255, shade, shade))
    write_png(path, width, height, pixels)


# Draw the cell density in bins, from white (empty) to red (full), with the macros grey
def draw_density(path, regions, cells, macros, step=20.0):
    core = regions[0]
    columns = int((core[3] - core[1]) / step) + 1
    rows = int((core[4] - core[2]) / step) + 1
    used = [0.0] * (columns * rows)
    blocked = [False] * (columns * rows)
    for master, x, y, w, h in cells:
        column = int((x + w / 2 - core[1]) / step)
        row = int((y + h / 2 - core[2]) / step)
        if master in macros:
            for r in range(max(0, int((y - core[2]) / step)), min(rows, int((y + h - core[2]) / step) + 1)):
                for c in range(max(0, int((x - core[1]) / step)), min(columns, int((x + w - core[1]) / step) + 1)):
                    blocked[r * columns + c] = True
        elif 0 <= column < columns and 0 <= row < rows:
            used[row * columns + column] += w * h
    scale = 3
    width, height = columns * scale, rows * scale
    pixels = bytearray(width * height * 3)
    for r in range(rows):
        for c in range(columns):
            if blocked[r * columns + c]:
                colour = (170, 170, 170)
            else:
                level = min(1.0, used[r * columns + c] / (step * step))
                fade = int(255 * (1 - level))
                colour = (255, fade, fade)
            for dy in range(scale):
                line = (height - 1 - (r * scale + dy)) * width
                for dx in range(scale):
                    pixels[(line + c * scale + dx) * 3:(line + c * scale + dx) * 3 + 3] = bytes(colour)
    write_png(path, width, height, pixels)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--regions", required=True)
    parser.add_argument("--congestion", required=True)
    parser.add_argument("--png", required=True)
    parser.add_argument("--density-png", required=True)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    macros = {name for name, (w, h) in sizes.items() if w * h > 1000.0}
    cells = read_components(options.def_file, sizes)
    markers = read_congestion(options.congestion)
    regions = []
    for line in open(options.regions):
        words = line.split()
        regions.append((words[0], *map(float, words[1:5])))
    if not cells or regions[0][0] != "core":
        raise SystemExit("region_report: no placed cells or no core region")

    # Sum the cell area and overflow of each region by the cell and gcell centres
    core = regions[0]
    core_area = (core[3] - core[1]) * (core[4] - core[2])
    macro_area = sum(w * h for master, x, y, w, h in cells if master in macros)
    cell_area = sum(w * h for master, x, y, w, h in cells if master not in macros)
    print(f"placed cells {sum(1 for cell in cells if cell[0] not in macros)}, cell area {cell_area / 1e6:.3f} mm2, "
          f"macro area {macro_area / 1e6:.3f} mm2, core {core_area / 1e6:.3f} mm2")
    print(f"utilization of the core by cells and macros {100.0 * (cell_area + macro_area) / core_area:.1f} %")
    print(f"global route overflow {sum(marker[4] for marker in markers)} tracks on {len(markers)} gcell edges")
    print()
    print(f"{'region':24s} {'area mm2':>9s} {'cells':>7s} {'density %':>10s} {'overflow':>9s} {'edges':>6s}")
    for region in regions[1:]:
        name, x0, y0, x1, y1 = region
        area = (x1 - x0) * (y1 - y0)
        members = [cell for cell in cells if cell[0] not in macros and inside(region, cell[1] + cell[3] / 2, cell[2] + cell[4] / 2)]
        used = sum(cell[3] * cell[4] for cell in members)
        if name.startswith("band") and "_" not in name:
            used += sum(w * h for master, x, y, w, h in cells if master in macros and inside(region, x + w / 2, y + h / 2))
        hits = [marker for marker in markers if inside(region, (marker[0] + marker[2]) / 2, (marker[1] + marker[3]) / 2)]
        print(f"{name:24s} {area / 1e6:9.3f} {len(members):7d} {100.0 * used / area:10.1f} "
              f"{sum(marker[4] for marker in hits):9d} {len(hits):6d}")
    draw(options.png, regions, cells, markers, macros)
    draw_density(options.density_png, regions, cells, macros)


if __name__ == "__main__":
    main()
