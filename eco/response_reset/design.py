#!/usr/bin/env python3
"""Design file of a release with the response reset ECO: the release's own, with its sources moved to the copy
that carries the ECO's patch."""
import argparse
import json
import os
import sys

SOURCE_FOLDERS = ("rtl/", "tb/", "tests/", "model/")


def moved(text, released, changed):
    if released:
        return text.replace(released, changed)
    for folder in SOURCE_FOLDERS:
        if text.startswith(folder):
            return changed + text
        text = text.replace("=" + folder, "=" + changed + folder)
    return text


def walk(value, released, changed):
    if isinstance(value, str):
        return moved(value, released, changed)
    if isinstance(value, list):
        return [walk(item, released, changed) for item in value]
    if isinstance(value, dict):
        return {key: walk(item, released, changed) for key, item in value.items()}
    return value


parser = argparse.ArgumentParser(description=__doc__)
parser.add_argument("design", help="the release's design file")
parser.add_argument("released", help="folder of the release's sources, with a trailing slash, or '' for rtl/ and tb/")
parser.add_argument("changed", help="folder of the changed sources, with a trailing slash")
parser.add_argument("out")
arguments = parser.parse_args()

design = json.load(open(arguments.design))
result = walk(design, arguments.released, arguments.changed)
files = [name for name in result["files"] if name.startswith(arguments.changed)]
if len(files) != len(result["files"]):
    sys.exit(f"design: {len(result['files']) - len(files)} RTL files of {arguments.design} stay outside {arguments.changed}")
os.makedirs(os.path.dirname(arguments.out) or ".", exist_ok=True)
with open(arguments.out, "w") as channel:
    json.dump(result, channel, indent=2)
    channel.write("\n")
print(f"design: {arguments.out} names {len(files)} RTL files in {arguments.changed}")
