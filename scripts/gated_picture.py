#!/usr/bin/env python3
"""Layout picture with the registers of each new clock gate marked"""

import argparse
import sys

from eco_picture import BACKGROUND, CELL, MACRO, read_components, read_sizes, write_png
from power_breakdown import clock_network, read_netlist

# One colour a unit, so that groups of one unit read as one area
COLOURS = [(220, 30, 30), (0, 110, 220), (0, 150, 60), (200, 120, 0), (150, 0, 170), (0, 160, 170),
           (120, 80, 20), (230, 60, 160), (90, 90, 0)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("netlist", help="netlist of the layout")
    parser.add_argument("reference", help="netlist of the release before, whose gates are not marked")
    parser.add_argument("png")
    parser.add_argument("--lef", action="append", required=True)
    parser.add_argument("--width", type=int, default=1000)
    parser.add_argument("--legend", help="text file for the colour of each unit")
    options = parser.parse_args()

    # Registers below each gate that the reference does not have
    instances = read_netlist(options.netlist)
    reference = read_netlist(options.reference)
    old_gates = {name for name, (cell, _) in reference.items() if cell == "sg13g2_slgcp_1"}
    _, registers = clock_network(instances, ["clk", "ring_clk"])
    below = {register: gate for register, gate in registers if gate and gate not in old_gates}
    units = sorted({gate.split(".")[0] for gate in below.values()})
    marked = {register: COLOURS[units.index(gate.split(".")[0]) % len(COLOURS)] for register, gate in below.items()}
    if not marked:
        sys.exit("picture: no register sits below a new clock gate")

    # Draw the die, the cells, the SRAMs, then the marked registers larger than they are
    sizes = read_sizes(options.lef)
    units_per_um, components = read_components(options.def_file)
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

    for name, master, x, y, orient in components:
        if master.startswith("sg13g2_fill"):
            continue
        if master not in sizes:
            sys.exit(f"picture: no size for {master}")
        width, height_um = sizes[master]
        if orient in ("W", "E", "FW", "FE"):
            width, height_um = height_um, width
        colour = MACRO if not master.startswith("sg13g2_") else CELL
        fill(x / units_per_um, y / units_per_um, x / units_per_um + width, y / units_per_um + height_um, colour)
    found = 0
    for name, master, x, y, orient in components:
        colour = marked.get(name.replace("\\", ""))
        if colour is None:
            continue
        found += 1
        fill(x / units_per_um - 1.5, y / units_per_um - 1.5, x / units_per_um + 4.5, y / units_per_um + 5.3, colour)
    if found != len(marked):
        sys.exit(f"picture: {len(marked) - found} marked registers are not placed in {options.def_file}")
    write_png(options.png, options.width, height, pixels)
    if options.legend:
        with open(options.legend, "w") as legend:
            for index, unit in enumerate(units):
                legend.write(f"{unit} rgb{COLOURS[index % len(COLOURS)]}\n")
    print(f"picture: {options.png}, {found} registers below {len(units)} units' new gates marked")


if __name__ == "__main__":
    main()
