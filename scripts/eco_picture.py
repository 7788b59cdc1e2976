#!/usr/bin/env python3
"""ECO area picture"""

import argparse
import re
import struct
import sys
import zlib

BACKGROUND = (255, 255, 255)
CELL = (190, 190, 190)
MACRO = (110, 120, 140)
NEW = (220, 30, 30)
NEW_REGISTER = (120, 0, 160)


def read_sizes(lef_files):
    sizes = {}
    for path in lef_files:
        macro = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if words[:1] == ["MACRO"]:
                    macro = words[1]
                elif macro and words[:1] == ["SIZE"]:
                    sizes[macro] = (float(words[1]), float(words[3]))
                elif words[:1] == ["END"] and len(words) > 1 and words[1] == macro:
                    macro = None
    return sizes


def read_components(def_path):
    units = None
    components = []
    in_components = False
    pattern = re.compile(r"^\s*-\s+(\S+)\s+(\S+).*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")
    with open(def_path) as design:
        for line in design:
            if line.startswith("UNITS DISTANCE MICRONS"):
                units = float(line.split()[3])
            elif line.startswith("COMPONENTS"):
                in_components = True
            elif line.startswith("END COMPONENTS"):
                break
            elif in_components:
                match = pattern.match(line)
                if match:
                    name, master, x, y, orient = match.groups()
                    components.append((name, master, int(x), int(y), orient))
    if units is None or not components:
        sys.exit(f"picture: no units or no placed components in {def_path}")
    return units, components


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--start", required=True, help="DEF that the ECO started from")
    parser.add_argument("--registers", default=r"\$_DFF", help="regular expression for added registers")
    parser.add_argument("--margin", type=float, default=30.0)
    parser.add_argument("--width", type=int, default=900)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    units, components = read_components(options.def_file)
    _, start_components = read_components(options.start)
    start_names = {component[0] for component in start_components}
    register = re.compile(options.registers)

    # Frame the added cells
    boxes = []
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no size for {master}")
        width, height = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height = height, width
        boxes.append((name, master, x / units, y / units, width, height))
    added = [box for box in boxes if box[0] not in start_names]
    if not added:
        sys.exit(f"picture: no cell was added to {options.start}")
    left = min(box[2] for box in added) - options.margin
    bottom = min(box[3] for box in added) - options.margin
    right = max(box[2] + box[4] for box in added) + options.margin
    top = max(box[3] + box[5] for box in added) + options.margin
    scale = options.width / (right - left)
    image_width = options.width
    image_height = max(1, int(round((top - bottom) * scale)))
    pixels = bytearray(BACKGROUND * (image_width * image_height))

    # Paint the start cells, then the added ones on top
    def paint(box, colour):
        _, _, x, y, width, height = box
        x0 = max(0, int((x - left) * scale))
        x1 = min(image_width, max(x0 + 1, int((x + width - left) * scale)))
        y1 = min(image_height, image_height - int((y - bottom) * scale))
        y0 = max(0, min(y1 - 1, image_height - int((y + height - bottom) * scale)))
        for row in range(y0, y1):
            start = (row * image_width + x0) * 3
            pixels[start:(row * image_width + x1) * 3] = bytes(colour) * (x1 - x0)

    for box in boxes:
        if box[0] in start_names:
            paint(box, MACRO if box[4] > 40 else CELL)
    for box in added:
        paint(box, NEW_REGISTER if register.search(box[0]) else NEW)
    write_png(options.png, image_width, image_height, pixels)
    print(f"picture: {options.png}, {len(added)} added cells, area {left:.0f} {bottom:.0f} {right:.0f} {top:.0f} um")


if __name__ == "__main__":
    main()
