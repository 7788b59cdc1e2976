#!/usr/bin/env python3
"""Layer-by-layer comparison of two GDS files"""

import argparse
import sys
from collections import Counter

import klayout.db as db


def instances(cell):
    """Placed children of a cell, as name, transformation and array"""
    found = []
    for instance in cell.each_inst():
        found.append((instance.cell.name, str(instance.cplx_trans), instance.na, instance.nb))
    return sorted(found)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("before")
    parser.add_argument("after")
    parser.add_argument("--out", required=True, help="table of the layers and how they differ")
    options = parser.parse_args()

    layouts = []
    for path in (options.before, options.after):
        layout = db.Layout()
        layout.read(path)
        if len(layout.top_cells()) != 1:
            sys.exit(f"gds: {path} has {len(layout.top_cells())} top cells, not one")
        layouts.append(layout)
        print(f"gds: read {path}, top cell {layout.top_cell().name}, {layout.cells()} cells")
    before, after = layouts

    # Child cells: every cell below the top must be drawn the same. Cells and SRAMs must be placed the same; the
    # vias, which the merge places as cells of their own, are compared on the layers that they draw.
    failures = 0
    names_before = {cell.name for cell in before.each_cell()} - {before.top_cell().name}
    names_after = {cell.name for cell in after.each_cell()} - {after.top_cell().name}
    if names_before != names_after:
        print(f"gds: child cells differ: {sorted(names_before ^ names_after)[:10]}")
        failures += 1
    base = ("sg13g2_", "RM_IHPSG13")
    placed = [instances(layout.top_cell()) for layout in layouts]
    if [row for row in placed[0] if row[0].startswith(base)] != [row for row in placed[1] if row[0].startswith(base)]:
        print("gds: the cells or SRAMs placed in the top cell differ")
        failures += 1
    vias = [Counter(row for row in rows if not row[0].startswith(base)) for rows in placed]
    via_changes = Counter()
    for side, (one, other) in enumerate(((vias[0], vias[1]), (vias[1], vias[0]))):
        for row, count in (one - other).items():
            via_cell = layouts[side].cell(row[0])
            for index in layouts[side].layer_indexes():
                if not via_cell.shapes(index).is_empty():
                    info = layouts[side].get_info(index)
                    via_changes[(info.layer, info.datatype)] += count
    print(f"gds: {sum((vias[0] - vias[1]).values())} vias removed and {sum((vias[1] - vias[0]).values())} added")

    # Layers of the top cell's own shapes, compared by XOR
    keys = {(info.layer, info.datatype) for layout in layouts for info in layout.layer_infos()}
    rows = []
    for layer, datatype in sorted(keys):
        regions = []
        counts = []
        for layout in layouts:
            index = layout.find_layer(layer, datatype)
            if index is None:
                regions.append(db.Region())
                counts.append(0)
                continue
            shapes = layout.top_cell().shapes(index)
            regions.append(db.Region(shapes))
            counts.append(shapes.size())
        difference = regions[0] ^ regions[1]
        area = difference.area() * before.dbu * before.dbu
        rows.append((layer, datatype, counts[0], counts[1], area, via_changes[(layer, datatype)]))
    with open(options.out, "w") as table:
        table.write("layer datatype shapes_before shapes_after xor_area_um2 vias_changed\n")
        for layer, datatype, count_before, count_after, area, via_count in rows:
            table.write(f"{layer} {datatype} {count_before} {count_after} {area:.4f} {via_count}\n")
            if area > 0 or count_before != count_after or via_count:
                print(f"gds: layer {layer}/{datatype} differs, {count_before} to {count_after} shapes, "
                      f"{area:.4f} um2 of XOR, {via_count} vias added or removed")
    changed = sum(1 for row in rows if row[4] > 0 or row[2] != row[3] or row[5])
    print(f"gds: {len(rows)} layers compared, {changed} differ, cells and their places "
          f"{'the same' if not failures else 'DIFFERENT'}")
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
