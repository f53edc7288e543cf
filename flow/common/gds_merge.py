# GDS of a routed DEF with the platform's cells and, at the top, the routed lane's own GDS

import re
import sys

import pya

technology = pya.Technology()
technology.load(tech_file)
options = technology.load_layout_options
options.lefdef_config.lef_files = lef_files.split()
options.lefdef_config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_file, options)
top = layout.cell(design)

# The DEF reader fills each cell from its LEF. Those shapes are dropped, a
# block's abstract too, and the cells filled again from the layouts, but for
# the vias that the reader made.
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
for gds in gds_files.split():
    layout.read(gds)

# Hardened block, given as -rd block=CELL -rd block_gds=FILE
# The block's GDS holds the same platform cells, and its own vias. A cell that
# already has a layout is kept, so the platform cells are not drawn twice, and
# a via of the same name must have the same shapes.
block = globals().get("block", "")
block_gds = globals().get("block_gds", "")
errors = 0
if block:
    vias = {cell.name: str(cell.dbbox()) for cell in layout.each_cell() if cell.name.startswith("VIA_")}
    block_layout = pya.Layout()
    block_layout.read(block_gds)
    for cell in block_layout.each_cell():
        if cell.name in vias and str(cell.dbbox()) != vias[cell.name]:
            print(f"via {cell.name} differs between {design} and {block}")
            errors += 1
    layout.cell(block).ghost_cell = True
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(block_gds, block_options)
    if layout.cell(block).is_empty():
        print(f"{block} has no layout in {block_gds}")
        errors += 1

merged = pya.Layout()
merged.dbu = layout.dbu
merged.create_cell(design).copy_tree(top)

allowed = re.compile(allow_empty) if allow_empty else None
for cell in merged.each_cell():
    if cell.is_empty():
        if allowed and allowed.match(cell.name):
            print(f"empty cell {cell.name}: allowed, it has no layout")
        else:
            print(f"empty cell {cell.name}: no layout found")
            errors += 1
    elif cell.name != design and cell.parent_cells() == 0:
        print(f"cell {cell.name} is placed nowhere")
        errors += 1

if errors:
    sys.exit(1)
merged.write(out_file)
print(f"wrote {out_file}: {sum(1 for _ in merged.each_cell())} cells")
