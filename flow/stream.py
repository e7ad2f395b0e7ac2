# GDS of a routed level: its DEF merged with the cells' layout
# klayout -zz -r flow/stream.py -rd tech=LYT -rd layout=DEF -rd top=NAME -rd lefs="..." -rd cells="..." -rd gds=OUT

import sys

import pya

def_path = layout

# The platform's layer map, with LEF paths given in full. The .lyt's own LEF
# paths count from the DEF's folder, and a missing LEF only loses the vias
# with a warning.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
options.lefdef_config.lef_files = lefs.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top_index = layout.cell(top).cell_index()

# Cells from the DEF are LEF outlines, emptied here and filled from GDS
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for path in cells.split():
    layout.read(path)

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(top).copy_tree(layout.cell(top))

# fakeram ships no layout and stays a black box
errors = 0
for cell in merged.each_cell():
    if cell.is_empty() and not cell.name.startswith("fakeram_"):
        print(f"stream: cell {cell.name} has no layout")
        errors += 1
    if cell.name != top and cell.parent_cells() == 0:
        print(f"stream: orphan cell {cell.name}")
        errors += 1
vias = sum(1 for cell in merged.each_cell() if cell.name.startswith("VIA"))
print(f"stream: {merged.cells()} cells, {vias} via cells")
if vias == 0:
    print("stream: no via cells, so the LEFs were not read")
    errors += 1
if errors:
    sys.exit(1)
merged.write(gds)
