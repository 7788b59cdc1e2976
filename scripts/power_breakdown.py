#!/usr/bin/env python3
"""Power breakdown from a sign-off power run."""

import argparse
import re
import sys
from collections import defaultdict

# Clock pin energy of a flip-flop, pJ per edge, from the typical Liberty at 0.1 ns slew
CLOCK_PIN_ENERGY_PJ = {"sg13g2_sdfrbpq_1": 0.0107, "sg13g2_sdfrbpq_2": 0.0107}
SEQUENTIAL = re.compile(r"^sg13g2_(s?dfr|sdf|dll|dlh|dfrbp)")
BUFFER = re.compile(r"^sg13g2_(buf|inv|dlygate)")


def fail(message):
    print(f"power: {message}", file=sys.stderr)
    sys.exit(1)


def read_instances(path):
    rows = {}
    with open(path) as handle:
        header = handle.readline().rstrip("\n").split("\t")
        expected = ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]
        if header != expected:
            fail(f"{path} has the columns {header}, not {expected}")
        for number, line in enumerate(handle, start=2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                fail(f"{path}:{number} does not have six fields")
            name, cell = fields[0], fields[1]
            rows[name.replace("\\", "")] = (cell, *[float(value) for value in fields[2:]])
    if not rows:
        fail(f"{path} holds no instance")
    return rows


def read_activity(path):
    activity = {}
    pattern = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}$')
    with open(path) as handle:
        lines = handle.read().splitlines()

    # Pin and port activities come first, then the loop that applies them
    trailer = next((index for index, line in enumerate(lines) if line.startswith("foreach ")), len(lines))
    for line in lines[:trailer]:
        match = pattern.match(line.strip())
        if not match:
            fail(f"{path}: line not understood: {line.strip()[:80]}")
        activity[match.group(1).replace("\\", "")] = (float(match.group(2)), float(match.group(3)))
    if any(line.startswith("set ") for line in lines[trailer:]):
        fail(f"{path}: activities after the loop that applies them")
    if not activity:
        fail(f"{path} holds no activity")
    return activity


def read_netlist(path):
    """Connections of a flat netlist: instance -> (cell, {pin: net})."""
    text = open(path).read()
    text = re.sub(r"//[^\n]*", "", text)
    instances = {}
    for match in re.finditer(r"^\s*(sg13g2_\w+|RM_\w+)\s+(\\?\S+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        pins = {}
        for pin, net in re.findall(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)", body):
            pins[pin] = net.replace("\\", "").strip()
        instances[name.replace("\\", "").strip()] = (cell, pins)
    if not instances:
        fail(f"{path} holds no cell instance")
    return instances


def clock_network(instances, roots):
    """Buffers, inverters and clock gates reached from the clock ports, and the register clock pins below them."""
    loads = defaultdict(list)
    for name, (cell, pins) in instances.items():
        for pin, net in pins.items():
            loads[net].append((name, pin))
    cells, registers, frontier = set(), [], [(root, "") for root in roots]
    while frontier:
        net, gate = frontier.pop()
        for name, pin in loads.get(net, []):
            cell, pins = instances[name]
            if cell == "sg13g2_slgcp_1" and pin == "CLK":
                cells.add(name)
                frontier.append((pins.get("GCLK", ""), name))
            elif BUFFER.match(cell) and pin == "A":
                cells.add(name)
                frontier.append((pins.get("X", pins.get("Y", "")), gate))
            elif pin == "CLK" and SEQUENTIAL.match(cell):
                registers.append((name, gate))
    return cells, registers


def unit_of(name):
    for prefix, unit in (("clock_", "clock tree"), ("clkbuf", "clock tree"), ("clkload", "clock tree"),
                         ("spare_", "spares"), ("FILLER", "fill"), ("TAP", "fill"), ("ANTENNA", "antenna")):
        if name.startswith(prefix):
            return unit
    if "." not in name:
        return "repair and top"
    head = name.split(".")[0]
    if head.startswith("g_line"):
        return "g_line." + name.split(".")[1]
    return head


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("run", help="sign-off output folder of a power run")
    parser.add_argument("netlist", help="the final netlist that the run read")
    parser.add_argument("--clock-hz", type=float, default=156.25e6)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    rows = read_instances(f"{arguments.run}/power/instances.tsv")
    activity = read_activity(f"{arguments.run}/activity/activity.tcl")
    instances = read_netlist(arguments.netlist)
    missing = [name for name in instances if name not in rows and not name.startswith(("FILLER", "TAP"))]
    if len(missing) > 0.01 * len(instances):
        fail(f"{len(missing)} netlist instances have no power row, such as {missing[:3]}")
    clock_cells, register_pins = clock_network(instances, ["clk", "ring_clk"])

    total = sum(row[4] for row in rows.values())
    groups = defaultdict(float)
    units = defaultdict(float)
    clock_split = defaultdict(float)
    for name, (cell, internal, switching, leakage, power) in rows.items():
        units[unit_of(name)] += power
        groups["leakage"] += leakage
        dynamic = internal + switching
        if cell.startswith("RM_"):
            groups["macro"] += dynamic
        elif name in clock_cells:
            groups["clock"] += dynamic
            clock_split["gates" if cell == "sg13g2_slgcp_1" else "buffers"] += dynamic
        elif SEQUENTIAL.match(cell):
            groups["sequential"] += dynamic
        else:
            groups["combinational"] += dynamic

    # Register clock pins: their edges at the pin's net activity, at the Liberty clock-pin energy
    pin_power = 0.0
    unknown = set()
    for name, gate in register_pins:
        cell = instances[name][0]
        rate = activity.get(f"{name}.CLK", (None, None))[0]
        if rate is None:
            unknown.add(name)
            continue
        pin_power += rate * CLOCK_PIN_ENERGY_PJ.get(cell, 0.0107) * 1e-12
    if unknown:
        fail(f"{len(unknown)} register clock pins have no activity, such as {sorted(unknown)[:3]}")
    clock_split["register clock pins (estimate, inside sequential)"] = pin_power

    # Gates and their open fraction against the clock they take
    gates = []
    for name in sorted(clock_cells):
        cell, pins = instances[name]
        if cell != "sg13g2_slgcp_1":
            continue
        source = activity.get(f"{name}.CLK", (None,))[0]
        output = activity.get(f"{name}.GCLK", (None,))[0]
        if source is None or output is None or source == 0:
            fail(f"no activity for the clock gate {name}")
        below = sum(1 for register, gate in register_pins if gate == name)
        gates.append((name, output / source, below))

    with open(arguments.out, "w") as handle:
        handle.write(f"total_mw {total * 1e3:.3f}\n")
        for group in ("clock", "sequential", "combinational", "macro", "leakage"):
            handle.write(f"group {group} {groups[group] * 1e3:.3f}\n")
        for part, power in sorted(clock_split.items()):
            handle.write(f"clock {part.replace(' ', '_')} {power * 1e3:.3f}\n")
        for unit, power in sorted(units.items(), key=lambda item: -item[1]):
            handle.write(f"unit {unit.replace(' ', '_')} {power * 1e3:.3f}\n")
        for name, fraction, below in gates:
            handle.write(f"gate {name} {fraction:.4f} {below}\n")
    print(f"power: {total * 1e3:.2f} mW in {len(rows)} instances, {len(clock_cells)} clock cells, "
          f"{len(gates)} gates, written to {arguments.out}")


if __name__ == "__main__":
    main()
