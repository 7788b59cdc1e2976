# GDS merge
import pya

print(f"gds: reading {def_file}")

# Layouts of the cells and SRAMs, looked up by master name
cell_layouts = []
for path in gds_files.split():
    layout = pya.Layout()
    layout.read(path)
    cell_layouts.append(layout)

# DEF with the LEF views and the kit's layer map
options = pya.LoadLayoutOptions()
config = options.lefdef_config
config.map_file = layer_map
config.read_lef_with_def = False
config.lef_files = [tech_lef, cell_lef] + macro_lefs.split()
config.macro_layouts = cell_layouts
config.macro_resolution_mode = 0
config.produce_cell_outlines = False
config.produce_placement_blockages = False
config.produce_regions = False
design = pya.Layout()
design.read(def_file, options)

# Every cell master must come from a GDS, never from its LEF abstract; the via cells are the DEF's own
top = design.top_cell()
tops = [cell.name for cell in design.top_cells()]
if len(tops) != 1:
    raise RuntimeError(f"gds: {len(tops)} top cells: {tops}")
masters = {design.cell(index).name for index in top.each_child_cell()}
masters = {name for name in masters if not name.startswith("VIA_")}
known = set()
for layout in cell_layouts:
    known.update(cell.name for cell in layout.each_cell())
missing = sorted(name for name in masters if name not in known)
if missing:
    raise RuntimeError(f"gds: no layout for {len(missing)} masters: {missing[:10]}")

design.write(out)
print(f"gds: {out} with top cell {top.name}, {len(masters)} masters, all from their layouts")
