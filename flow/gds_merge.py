import re
import sys

import pya

# Arguments come as KLayout -rd variables: def_file, lef_files, gds_files,
# tech_file, layer_map, top, out_file and allow_empty.

# DEF WITH THE KIT'S LEF
# The technology's own LEF list is empty and would count from the DEF's
# folder, so the LEFs and the layer map are given by full path here.
tech = pya.Technology()
tech.load(tech_file)
options = tech.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.map_file = layer_map
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# CELL LAYOUTS
# Cells made from LEF keep only their name: their shapes come from the kit's
# GDS. Vias written from the DEF stay as they are.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# CHECKS
errors = 0
empty_allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty() and not (empty_allowed and empty_allowed.match(cell.name)):
        print(f"ERROR: cell {cell.name} has no layout in the kit's GDS")
        errors += 1
# Routing vias are instances of the DEF's via cells in the top cell.
top_cell = merged.top_cell()
vias = sum(1 for instance in top_cell.each_inst() if instance.cell.name.startswith("VIA_"))
wires = top_cell.shapes(merged.layer(10, 0)).size()
print(f"top cell: {vias} via instances, {wires} Metal2 shapes")
if vias == 0 or wires == 0:
    print("ERROR: the routing was lost in the merge")
    errors += 1

# Without time stamps the same layout streams to the same file.
save_options = pya.SaveLayoutOptions()
save_options.gds2_write_timestamps = False
merged.write(out_file, save_options)
print(f"wrote {out_file}, {errors} errors")
sys.exit(1 if errors else 0)
