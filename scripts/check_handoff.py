#!/usr/bin/env python3
"""Hand-off views read back"""

import argparse
import os
import re
import sys

import klayout.db

failures = 0


def verdict(passed, text):
    global failures
    if not passed:
        failures += 1
    print(f"handoff: {'PASS' if passed else 'FAIL'} {text}", flush=True)


def read_text(path):
    with open(path, errors="replace") as handle:
        return handle.read()


def expand(name, high, low):
    if high is None:
        return [name]
    step = 1 if int(high) >= int(low) else -1
    return [f"{name}[{bit}]" for bit in range(int(low), int(high) + step, step)]


def netlist_ports(path, design):
    text = read_text(path)
    match = re.search(rf"\bmodule\s+{re.escape(design)}\b(.*?)\bendmodule\b", text, re.S)
    if not match:
        raise ValueError(f"no module {design}")
    ports = {}
    declaration = re.compile(r"^\s*(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?([^;]+);", re.M)
    for direction, high, low, names in declaration.findall(match.group(1)):
        for name in names.split(","):
            for bit in expand(name.strip().lstrip("\\").strip(), high or None, low or None):
                ports[bit] = direction
    return ports


def lef_macro(path, design):
    text = read_text(path)
    match = re.search(rf"^MACRO\s+{re.escape(design)}\s*$(.*?)^END\s+{re.escape(design)}\s*$", text, re.S | re.M)
    if not match:
        raise ValueError(f"no MACRO {design}")
    body = match.group(1)
    size = re.search(r"^\s*SIZE\s+([-\d.]+)\s+BY\s+([-\d.]+)\s*;", body, re.M)
    if not size:
        raise ValueError("no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+([-\d.]+)\s+([-\d.]+)\s*;", body, re.M)
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.S | re.M):
        direction = re.search(r"DIRECTION\s+(\w+)", pin_body)
        use = re.search(r"\bUSE\s+(\w+)", pin_body)
        pins[name] = {
            "direction": direction.group(1).lower() if direction else None,
            "use": use.group(1).upper() if use else "SIGNAL",
            "gate": re.findall(r"ANTENNAGATEAREA\s+([-\d.eE+]+)", pin_body),
            "diffusion": re.findall(r"ANTENNADIFFAREA\s+([-\d.eE+]+)", pin_body),
        }
    return {
        "size": (float(size.group(1)), float(size.group(2))),
        "origin": (float(origin.group(1)), float(origin.group(2))) if origin else (0.0, 0.0),
        "pins": pins,
    }


def liberty_pins(path, design):
    text = read_text(path)
    match = re.search(rf"\bcell\s*\(\s*\"?{re.escape(design)}\"?\s*\)\s*\{{", text)
    if not match:
        raise ValueError(f"no cell {design}")
    # Bit pins stand inside their bus groups with their own direction, and the bus groups themselves are passed over
    pins = {}
    for name, direction in re.findall(r"\bpin\s*\(\s*\"?([^\")]+)\"?\s*\)\s*\{\s*direction\s*:\s*(\w+)\s*;",
                                       text[match.end():]):
        pins[name] = direction
    return pins


def compare_ports(label, expected, found):
    missing = sorted(set(expected) - set(found))
    extra = sorted(set(found) - set(expected))
    turned = sorted(name for name in set(expected) & set(found) if expected[name] != found[name])
    passed = not (missing or extra or turned)
    text = f"{label}: {len(expected)} netlist ports, {len(found)} pins"
    if not passed:
        text += f", missing {missing[:5]}, extra {extra[:5]}, other direction {turned[:5]}"
    verdict(passed, text)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("views")
    parser.add_argument("design")
    arguments = parser.parse_args()
    views = arguments.views
    design = arguments.design
    corners = ["slow", "fast"]
    modes = ["func", "shift"]

    # Every view present and not empty
    files = [f"{design}.gds", f"{design}.lef", f"{design}.v"]
    files += [f"{design}_{mode}.sdc" for mode in modes]
    files += [f"{design}_{corner}.{kind}" for corner in corners for kind in ("lib", "spef")]
    files += [f"{design}_{corner}_arcs.txt" for corner in corners]
    present = {}
    for name in files:
        path = os.path.join(views, name)
        size = os.path.getsize(path) if os.path.isfile(path) else 0
        present[name] = size > 0
        verdict(size > 0, f"{name} present, {size} bytes")

    # Abstract
    macro = None
    if present[f"{design}.lef"]:
        try:
            macro = lef_macro(os.path.join(views, f"{design}.lef"), design)
            width, height = macro["size"]
            verdict(True, f"{design}.lef has MACRO {design}, SIZE {width} BY {height}, ORIGIN {macro['origin']}")
        except ValueError as error:
            verdict(False, f"{design}.lef not read: {error}")

    # Layout against the abstract
    if present[f"{design}.gds"]:
        layout = klayout.db.Layout()
        layout.read(os.path.join(views, f"{design}.gds"))
        tops = [cell.name for cell in layout.top_cells()]
        verdict(tops == [design], f"{design}.gds top cells {', '.join(tops)}")
        if macro and tops == [design]:
            box = layout.top_cell().dbbox()
            origin_x, origin_y = macro["origin"]
            width, height = macro["size"]
            expected = (-origin_x, -origin_y, width - origin_x, height - origin_y)
            found = (box.left, box.bottom, box.right, box.top)
            close = all(abs(a - b) <= layout.dbu for a, b in zip(expected, found))
            corners_text = " ".join(f"{value + 0.0:.3f}" for value in found)
            expected_text = " ".join(f"{value + 0.0:.3f}" for value in expected)
            verdict(close, f"{design}.gds box {corners_text} against the abstract's {expected_text} um")

    # Ports of the netlist against the abstract and the timing views
    ports = None
    if present[f"{design}.v"]:
        try:
            ports = netlist_ports(os.path.join(views, f"{design}.v"), design)
            verdict(bool(ports), f"{design}.v has module {design} with {len(ports)} port bits")
        except ValueError as error:
            verdict(False, f"{design}.v not read: {error}")
    if ports and macro:
        signal_pins = {name: pin["direction"] for name, pin in macro["pins"].items()
                       if pin["use"] not in ("POWER", "GROUND")}
        compare_ports(f"{design}.lef signal pins", ports, signal_pins)
    for corner in corners:
        name = f"{design}_{corner}.lib"
        if ports and present[name]:
            try:
                compare_ports(f"{name} pins", ports, liberty_pins(os.path.join(views, name), design))
            except ValueError as error:
                verdict(False, f"{name} not read: {error}")

    # Antenna figures on every signal pin of the abstract
    if macro:
        short = [name for name, pin in macro["pins"].items() if pin["use"] not in ("POWER", "GROUND")
                 and (not pin["gate"] or (pin["direction"] == "output" and not pin["diffusion"]))]
        signals = sum(1 for pin in macro["pins"].values() if pin["use"] not in ("POWER", "GROUND"))
        text = f"{design}.lef antenna figures on {signals - len(short)} of {signals} signal pins"
        verdict(not short, text + (f", none on {short[:5]}" if short else ""))

    # Parasitics name the design
    for corner in corners:
        name = f"{design}_{corner}.spef"
        if present[name]:
            with open(os.path.join(views, name), errors="replace") as handle:
                head = handle.read(4096)
            found = re.search(r'^\*DESIGN\s+"([^"]*)"', head, re.M)
            verdict(bool(found) and found.group(1) == design,
                    f"{name} names design {found.group(1) if found else None}")

    # Timing views agree with the block
    for corner in corners:
        name = f"{design}_{corner}_arcs.txt"
        if present[name]:
            rows = read_text(os.path.join(views, name)).splitlines()[1:]
            failed = [row.split()[0] for row in rows if "FAIL" in row]
            text = f"{name} compares {len(rows)} arcs, {len(failed)} failed"
            verdict(bool(rows) and not failed, text + (f" at {failed[:5]}" if failed else ""))

    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
