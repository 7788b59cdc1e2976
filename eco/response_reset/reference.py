#!/usr/bin/env python3
"""Reference netlist of a release with the response reset ECO: the release's synthesized netlist with the
refusal register's reset pin tied high, the ECO's one change."""
import argparse
import re
import sys

parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("netlist", help="the release's synthesized netlist")
parser.add_argument("out")
arguments = parser.parse_args()

text = open(arguments.netlist).read()
cell = re.compile(r"(\n\s*sg13g2_\w+\s+\\u_registers\.response_refused\$\S*\s*\()([^;]*?)(\);)", re.S)
found = cell.findall(text)
if len(found) != 1:
    sys.exit(f"reference: {len(found)} refusal registers in {arguments.netlist}, not one")
head, pins, tail = found[0]
changed, count = re.subn(r"\.RESET_B\(\s*[^)]*?\s*\)", ".RESET_B(1'b1)", pins)
if count != 1:
    sys.exit(f"reference: the refusal register in {arguments.netlist} has {count} reset pins, not one")
if changed == pins:
    sys.exit(f"reference: the refusal register in {arguments.netlist} has its reset tied high already")
text = text.replace(head + pins + tail, head + changed + tail, 1)
with open(arguments.out, "w") as channel:
    channel.write(text)
print(f"reference: {arguments.out}, the refusal register's reset tied high in {arguments.netlist}")
