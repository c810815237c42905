# Streams the final DEF to GDS with the kit's cell and SRAM layouts merged in.
# Run as: klayout -zz -r flow/stream_gds.py -rd def_file=... -rd top=... -rd out=...
#         -rd lefs="..." -rd layouts="..." -rd layer_map=... -rd empty=REGEX

import re
import sys

import pya

options = pya.LoadLayoutOptions()
lefdef = options.lefdef_config
lefdef.dbu = 0.001
lefdef.map_file = layer_map
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
lefdef.produce_cell_outlines = False
lefdef.produce_placement_blockages = False
lefdef.produce_regions = False
lefdef.produce_obstructions = False
lefdef.produce_blockages = False

layout = pya.Layout()
layout.read(def_file, options)
design = layout.cell(top)
if design is None:
    sys.exit(f"{top} is not in {def_file}")

# The LEF abstracts give way to the kit's layouts of the same names.
for cell in layout.each_cell():
    if cell.cell_index() != design.cell_index() and not cell.name.startswith("VIA"):
        cell.clear()
for path in layouts.split():
    layout.read(path)

# A cell still empty has no layout. The SRAM's placeholder cells are empty in
# the kit, so the pattern in empty excuses those alone.
missing = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() and not re.fullmatch(empty, cell.name):
        missing.append(cell.name)
if missing:
    sys.exit(f"cells without a layout: {' '.join(sorted(missing)[:20])}")

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

# No timestamps, so that a rebuild of the same DEF gives the same bytes.
save = pya.SaveLayoutOptions()
save.gds2_write_timestamps = False
layout.write(out, save)
print(f"wrote {out}: {len(design.called_cells())} cells under {top}")
