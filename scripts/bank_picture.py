#!/usr/bin/env python3
"""Layout picture with the two plan banks and the strip between them marked"""

import argparse
import sys

from eco_picture import BACKGROUND, CELL, MACRO, read_components, read_sizes, write_png

BANK = (0, 120, 130)
FRAME_BUFFER = (150, 60, 150)
STRIP_CELL = (230, 130, 0)
STRIP_EDGE = (200, 30, 30)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--strip-um", type=float, default=100.0, help="strip height under banks side by side")
    parser.add_argument("--pin-halo-um", type=float, default=7.56)
    options = parser.parse_args()

    sizes = read_sizes(options.lef)
    units_per_um, components = read_components(options.def_file)
    banks = sorted((y / units_per_um, x / units_per_um, master) for name, master, x, y, _ in components
                   if "u_plan_table" in name and not master.startswith("sg13g2_"))
    if len(banks) != 2:
        sys.exit(f"picture: {len(banks)} plan banks in {options.def_file}, not 2")
    macros = sum(1 for _, master, _, _, _ in components if not master.startswith("sg13g2_"))

    # Strip between the banks, from bank 1's top to bank 0's bottom, or under both banks side by side in a row
    in_row = abs(banks[0][0] - banks[1][0]) < 1.0
    if in_row:
        strip_x0 = min(bank[1] for bank in banks)
        strip_x1 = max(bank[1] + sizes[bank[2]][0] for bank in banks)
        strip_y1 = banks[0][0] - options.pin_halo_um
        strip_y0 = strip_y1 - options.strip_um
    else:
        strip_x0 = banks[0][1]
        strip_x1 = strip_x0 + sizes[banks[0][2]][0]
        strip_y0 = banks[0][0] + sizes[banks[0][2]][1]
        strip_y1 = banks[1][0]

    right = max(x / units_per_um + sizes.get(master, (0, 0))[0] for _, master, x, _, _ in components)
    top = max(y / units_per_um + sizes.get(master, (0, 0))[1] for _, master, _, y, _ in components)
    scale = options.width / right
    height = int(top * scale) + 1
    pixels = bytearray(BACKGROUND * (options.width * height))

    def fill(x0, y0, x1, y1, colour):
        column0 = max(0, int(x0 * scale))
        column1 = min(options.width - 1, int(x1 * scale))
        row0 = max(0, int((top - y1) * scale))
        row1 = min(height - 1, int((top - y0) * scale))
        for row in range(row0, row1 + 1):
            start = (row * options.width + column0) * 3
            pixels[start:start + (column1 - column0 + 1) * 3] = bytes(colour) * (column1 - column0 + 1)

    # Draw the cells, coloured inside the strip, then the macros with the banks in their own colour
    in_strip = 0
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill") or not master.startswith("sg13g2_"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no size for {master}")
        width, height_um = sizes[master]
        x0, y0 = x / units_per_um, y / units_per_um
        inside = strip_x0 <= x0 <= strip_x1 and strip_y0 <= y0 <= strip_y1
        in_strip += inside
        fill(x0, y0, x0 + width, y0 + height_um, STRIP_CELL if inside else CELL)
    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_"):
            continue
        width, height_um = sizes[master]
        colour = BANK if "u_plan_table" in name else MACRO
        if in_row and "u_frame_buffer" in name:
            colour = FRAME_BUFFER
        fill(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height_um, colour)

    # Outline the strip
    edge = 2.0 / scale
    for x0, y0, x1, y1 in ((strip_x0, strip_y0, strip_x1, strip_y0 + edge), (strip_x0, strip_y1 - edge, strip_x1, strip_y1),
                           (strip_x0, strip_y0, strip_x0 + edge, strip_y1), (strip_x1 - edge, strip_y0, strip_x1, strip_y1)):
        fill(x0, y0, x1, y1, STRIP_EDGE)
    write_png(options.png, options.width, height, pixels)
    print(f"picture: {options.png}, {macros} macros, the banks in rgb{BANK}, {in_strip} cells in the strip in "
          f"rgb{STRIP_CELL} with its edge in rgb{STRIP_EDGE}"
          + (f", the frame buffer in rgb{FRAME_BUFFER}" if in_row else ""))


if __name__ == "__main__":
    main()
