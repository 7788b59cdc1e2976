#!/usr/bin/env python3
"""Nets that leave the strip between the two plan-table banks"""

import re
import sys


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: strip_nets.py DEF")
    text = open(sys.argv[1]).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))

    # Read the placed components
    components = text[text.index("\nCOMPONENTS "):text.index("\nEND COMPONENTS")]
    places = {}
    banks = []
    for name, master, x, y in re.findall(r"- (\S+) (\S+)\s+(?:\+ \S+ )*?\+ (?:PLACED|FIXED|FIRM) \( (-?\d+) (-?\d+) \)",
                                         components):
        places[name] = (int(x) / units, int(y) / units)
        if master == "RM_IHPSG13_1P_256x64_c2_bm_bist" and "u_plan_table" in name:
            banks.append((int(y) / units, int(x) / units, name))
    if len(banks) != 2:
        sys.exit(f"strip: FAIL, {len(banks)} plan-table banks in {sys.argv[1]}, not 2")
    banks.sort()
    width, height = 784.48, 118.78
    x0, x1 = banks[0][1], banks[0][1] + width
    y0, y1 = banks[0][0] + height, banks[1][0]
    bank_names = {name for _, _, name in banks}
    print(f"strip: x {x0:.2f} to {x1:.2f} um, y {y0:.2f} to {y1:.2f} um ({y1 - y0:.2f} um between the banks)")

    # Count the nets with pins both inside and outside the strip
    nets = text[text.index("\nNETS "):text.index("\nEND NETS")]
    leaving = 0
    inside_only = 0
    for block in re.split(r"\n\s*- ", nets)[1:]:
        header = block.split("+", 1)[0]
        pins = re.findall(r"\( (\S+) (\S+) \)", header)
        inside = outside = False
        for instance, _ in pins:
            if instance == "PIN":
                outside = True
                continue
            if instance in bank_names:
                inside = True
                continue
            x, y = places.get(instance, (None, None))
            if x is None:
                continue
            if x0 <= x <= x1 and y0 <= y <= y1:
                inside = True
            else:
                outside = True
        if inside and outside:
            leaving += 1
        elif inside:
            inside_only += 1

    # Horizontal tracks of one mouth: Metal3 and Metal5 at the pitch of 0.42 um, less the router's adjustments
    tracks = (y1 - y0) / 0.42
    usable = tracks * (1 - 0.5) + tracks * (1 - 0.15)
    print(f"strip: {leaving} nets leave the strip, {inside_only} stay inside it")
    print(f"strip: {usable:.0f} usable horizontal tracks at each mouth, {tracks:.0f} on each of Metal3 and Metal5")


if __name__ == "__main__":
    main()
