#!/usr/bin/env python3
"""Changed-net picture"""

import argparse
import re
import sys

from eco_picture import MACRO, BACKGROUND, CELL, read_components, read_sizes, write_png

WIRE = (220, 30, 30)
USED = (0, 90, 200)


def read_wires(def_path, names):
    """Segments of the named nets' routing, in database units"""
    wires = {name: [] for name in names}
    in_nets = False
    current = None
    point = re.compile(r"\(\s*(\*|-?\d+)\s+(\*|-?\d+)(?:\s+-?\d+)?\s*\)")
    with open(def_path) as design:
        for line in design:
            if line.startswith("NETS"):
                in_nets = True
                continue
            if line.startswith("END NETS"):
                break
            if not in_nets:
                continue
            words = line.split()
            if words[:1] == ["-"]:
                name = words[1].replace("\\", "")
                current = name if name in wires else None
                continue
            if current is None or not re.search(r"\b(ROUTED|NEW)\b", line):
                continue
            last = None
            for x_text, y_text in point.findall(line):
                x = last[0] if x_text == "*" else int(x_text)
                y = last[1] if y_text == "*" else int(y_text)
                if last is not None:
                    wires[current].append((last, (x, y)))
                last = (x, y)
    missing = [name for name, segments in wires.items() if not segments]
    return wires, missing


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--nets", required=True, help="table of the changed nets, a name in the first column")
    parser.add_argument("--map", required=True, help="table of the spares used, the cell in the second column")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--margin", type=float, default=40.0)
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    with open(options.nets) as table:
        names = [line.split()[0].replace("\\", "") for line in table.readlines()[1:] if line.strip()]
    with open(options.map) as table:
        used = {line.split()[1] for line in table.readlines()[1:] if line.split()[:1] != ["load"]}
    sizes = read_sizes(options.lef)
    units, components = read_components(options.def_file)
    wires, missing = read_wires(options.def_file, names)
    if not names or len(missing) == len(names):
        sys.exit(f"picture: none of the changed nets is routed in {options.def_file}")

    # Frame the changed wiring
    xs = [x for segments in wires.values() for segment in segments for x, _ in segment]
    ys = [y for segments in wires.values() for segment in segments for _, y in segment]
    left = min(xs) / units - options.margin
    right = max(xs) / units + options.margin
    bottom = min(ys) / units - options.margin
    top = max(ys) / units + options.margin
    scale = options.width / (right - left)
    height = max(1, int((top - bottom) * scale))
    pixels = bytearray(BACKGROUND * (options.width * height))

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int((x0 - left) * scale))
        column1 = min(options.width - 1, int((x1 - left) * scale))
        row0 = max(0, int((top - y1) * scale))
        row1 = min(height - 1, int((top - y0) * scale))
        for row in range(row0, row1 + 1):
            for column in range(column0, column1 + 1):
                pixels[(row * options.width + column) * 3:(row * options.width + column) * 3 + 3] = bytes(colour)

    # Draw the cells, the spares that the change took, then the changed wires
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no size for {master}")
        width, height_um = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height_um = height_um, width
        x0, y0 = x / units, y / units
        if x0 + width < left or x0 > right or y0 + height_um < bottom or y0 > top:
            continue
        if name in used:
            continue
        colour = MACRO if not master.startswith("sg13g2_") else CELL
        fill(x0, y0, x0 + width, y0 + height_um, colour)
    # Mark each spare that the change took with a square larger than the cell, so that it shows at this scale
    for name, master, x, y, orient in components:
        if name in used:
            width, height_um = sizes[master]
            fill(x / units - 4, y / units - 4, x / units + width + 4, y / units + height_um + 4, USED)
    for segments in wires.values():
        for (x0, y0), (x1, y1) in segments:
            fill(min(x0, x1) / units - 0.6, min(y0, y1) / units - 0.6, max(x0, x1) / units + 0.6,
                 max(y0, y1) / units + 0.6, WIRE)
    write_png(options.png, options.width, height, pixels)
    print(f"picture: {options.png}, {len(names) - len(missing)} changed nets drawn, {len(used)} spares marked")


if __name__ == "__main__":
    main()
