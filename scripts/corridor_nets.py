#!/usr/bin/env python3
"""Routed nets through the corridor west of the delay-line stack"""

import re
import sys
from collections import defaultdict


def read_def(path):
    units = 1000
    macros = []
    nets = defaultdict(list)
    section = None
    net = None
    layer = None
    point = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)\s*(?:-?\d+\s*)?\)")
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("UNITS DISTANCE MICRONS"):
                units = int(text.split()[3])
            elif text.startswith("COMPONENTS"):
                section = "components"
            elif text.startswith("NETS") and not text.startswith("NETS_"):
                section = "nets"
            elif text.startswith("END COMPONENTS") or text.startswith("END NETS"):
                section = None
            elif section == "components" and "RM_IHPSG13_1P_64x64" in text:
                placed = re.search(r"\+ (?:FIXED|PLACED|FIRM) \( (-?\d+) (-?\d+) \)", text)
                if placed:
                    macros.append((int(placed.group(1)) / units, int(placed.group(2)) / units))
            elif section == "nets":
                if text.startswith("- "):
                    net = text.split()[1]
                    continue
                found = re.search(r"(?:ROUTED|NEW|FIXED)\s+(Metal\d)\s+(.*)", text)
                if not found or net is None:
                    continue
                layer = found.group(1)
                points = []
                for x, y in point.findall(found.group(2)):
                    last = points[-1] if points else (None, None)
                    points.append((last[0] if x == "*" else int(x) / units, last[1] if y == "*" else int(y) / units))
                for start, end in zip(points, points[1:]):
                    nets[net].append((layer, start, end))
    return macros, nets


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: corridor_nets.py DEF CORRIDOR_UM HALO_UM")
    path, corridor_um, halo_um = sys.argv[1], float(sys.argv[2]), float(sys.argv[3])
    macros, nets = read_def(path)
    if len(macros) < 2:
        sys.exit("corridor_nets: FAIL, no delay lines found in " + path)
    stack_x = min(x for x, _ in macros)
    x0, x1 = stack_x - halo_um - corridor_um, stack_x
    print(f"corridor: x {x0:.1f} to {x1:.1f} um, {len(nets)} routed nets read")

    # Nets that run north and south through the middle of each 50 um of the strip, and nets that cross its west
    # edge on their way into the stack
    vertical = defaultdict(set)
    crossing = defaultdict(set)
    for net, segments in nets.items():
        for layer, (ax, ay), (bx, by) in segments:
            if ax == bx and x0 <= ax <= x1 and ay != by:
                for step in range(int(min(ay, by) // 50), int(max(ay, by) // 50) + 1):
                    if min(ay, by) <= step * 50 + 25 <= max(ay, by):
                        vertical[step].add(net)
            if ay == by and min(ax, bx) < x0 < max(ax, bx):
                crossing[int(ay // 50)].add(net)
    tracks = (x1 - x0) / 0.48
    usable = tracks * (1 - 0.65) + tracks * (1 - 0.15)
    print(f"corridor: {tracks:.0f} tracks on each of Metal2 and Metal4 across the strip, {usable:.0f} after the "
          f"global router's adjustments")
    print("corridor:  y (um)     vertical nets   nets crossing into the stack")
    for step in sorted(set(vertical) | set(crossing)):
        print(f"corridor: {step * 50:5d}-{step * 50 + 50:<5d} {len(vertical[step]):10d} {len(crossing[step]):16d}")
    peak = max((len(names) for names in vertical.values()), default=0)
    print(f"corridor: at most {peak} nets run through a 50 um slice, against {usable:.0f} usable vertical tracks")
    if peak > usable:
        sys.exit("corridor: FAIL, the corridor is too narrow for the nets that run through it")
    print("corridor: PASS")


if __name__ == "__main__":
    main()
