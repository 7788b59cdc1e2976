#!/usr/bin/env python3
"""Spare-cell mix from a synthesized netlist"""

import argparse
import re
import sys
from collections import Counter

# Kinds of the spare plan and the library cells that count towards each
KINDS = [
    ("NAND2", r"nand2b?_\d"),
    ("NOR2", r"nor2b?_\d"),
    ("inverter", r"inv_\d+"),
    ("XOR2", r"xor2_\d"),
    ("XNOR2", r"xnor2_\d"),
    ("AND-OR-invert", r"a2\d*oi_\d"),
    ("MUX2", r"mux2_\d"),
    ("buffer", r"buf_\d+"),
    ("scan flip-flop with reset", r"s?dfrbpq?_\d"),
]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("netlist")
    parser.add_argument("--cells", type=int, default=15, help="cells of one cluster, ties aside")
    options = parser.parse_args()

    with open(options.netlist) as netlist:
        masters = Counter(re.findall(r"^\s*sg13g2_(\w+)\s+\S+\s*\(", netlist.read(), re.M))
    if not masters:
        sys.exit(f"mix: no cell in {options.netlist}")
    counts = {}
    for kind, pattern in KINDS:
        counts[kind] = sum(count for master, count in masters.items() if re.fullmatch(pattern, master))
    total = sum(counts.values())
    print(f"mix: {sum(masters.values())} cells in {options.netlist}, {total} of the plan's kinds")

    # One of each kind, then the rest by the largest share left, buffers counted as two kinds of one strength each
    shares = {kind: count / total for kind, count in counts.items()}
    plan = {kind: 1 for kind in counts}
    plan["buffer"] = 2
    while sum(plan.values()) < options.cells:
        kind = max(shares, key=lambda name: shares[name] * options.cells - plan[name])
        plan[kind] += 1
    print(f"{'kind':28s} {'cells':>7s} {'share':>7s} {'per cluster':>12s}")
    for kind, _ in KINDS:
        print(f"{kind:28s} {counts[kind]:7d} {100 * shares[kind]:6.1f}% {plan[kind]:12d}")


if __name__ == "__main__":
    main()
