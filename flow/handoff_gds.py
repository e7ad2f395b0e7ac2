# Hand-off GDS of a level, checked for its blocks' layout and its black boxes
# klayout -zz -r flow/handoff_gds.py -rd gds=GDS -rd top=NAME -rd blocks="NAME=GDS ..." -rd cells=LIST

import sys

import pya


def read(path):
    layout = pya.Layout()
    layout.read(path)
    return layout


def contents(layout, name):
    """Distinct shapes on every layer of each cell under the named cell."""
    found = {}
    top = layout.cell(name)
    for index in [top.cell_index()] + list(top.called_cells()):
        cell = layout.cell(index)
        for layer in layout.layer_indexes():
            shapes = cell.shapes(layer)
            if shapes.size():
                info = layout.get_info(layer)
                found[(cell.name, info.layer, info.datatype)] = len({str(shape) for shape in shapes.each()})
        found[(cell.name, "instances")] = cell.child_instances()
    return found


errors = 0
layout = read(gds)
tops = [cell.name for cell in layout.top_cells()]
if tops != [top]:
    print(f"handoff_gds: top cells {tops}, expected only {top}")
    errors += 1

# Every block must carry its own GDS, not the outline of its abstract. Shapes
# are compared as sets: the stream reads the kit's cells and then the block's
# GDS, which holds them again, so the level's copies of those cells hold every
# shape twice.
for item in blocks.split():
    name, path = item.split("=", 1)
    if layout.cell(name) is None:
        print(f"handoff_gds: block {name} is not in {gds}")
        errors += 1
        continue
    merged = contents(layout, name)
    own = contents(read(path), name)
    if merged != own:
        differing = sorted(str(key) for key in set(merged) | set(own) if merged.get(key) != own.get(key))
        print(f"handoff_gds: block {name} differs from {path} in {len(differing)} cell layers, first {differing[0]}")
        errors += 1
    else:
        print(f"handoff_gds: block {name} matches {path}: {merged[(name, 'instances')]} instances, {len(own)} cell layers")

# fakeram ships no layout, so its cells stay empty for the memory's own GDS
black_boxes = []
for cell in layout.each_cell():
    if cell.is_empty():
        if cell.name.startswith("fakeram_"):
            black_boxes.append(cell.name)
        else:
            print(f"handoff_gds: cell {cell.name} has no layout")
            errors += 1

listing = [f"{cell.name} {'empty' if cell.is_empty() else 'layout'} {cell.child_instances()} instances"
           for cell in layout.each_cell()]
with open(cells, "w") as handle:
    handle.write("\n".join(sorted(listing)) + "\n")
print(f"handoff_gds: {layout.cells()} cells, top {top}, empty SRAM cells: {' '.join(sorted(black_boxes)) or 'none'}")
if errors:
    sys.exit(1)
