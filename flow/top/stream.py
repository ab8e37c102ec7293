# GDS of the routed top, run as klayout -zz -rd tech=LYT -rd def_file=DEF -rd lefs=LEFS -rd cells=GDS
#   -rd blocks=GDS -rd top=NAME -rd allow_empty=REGEX -rd out=GDS
import re
import sys

import pya

# The technology gives the layer map. Its LEF paths count from the DEF's folder, so we name every LEF here.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = lefs.split()
lefdef.read_lef_with_def = False
options.lefdef_config = lefdef

layout = pya.Layout()
layout.read(def_file, options)
top_index = layout.cell(top).cell_index()

# The cells and blocks keep their names and become instances of their layouts, read over the emptied LEF
# views. A block's GDS holds the kit's cells and its own vias again, so it replaces any cell of the same
# name rather than adding a second copy of its shapes.
for cell in layout.each_cell():
    if cell.cell_index() != top_index and not cell.name.startswith("VIA_"):
        cell.clear()
for file in cells.split():
    layout.read(file)
block_options = pya.LoadLayoutOptions()
block_options.cell_conflict_resolution = pya.LoadLayoutOptions.OverwriteCell
for file in blocks.split():
    layout.read(file, block_options)

final = pya.Layout()
final.dbu = layout.dbu
final.create_cell(top).copy_tree(layout.cell(top))

errors = 0
allowed = re.compile(allow_empty)
for cell in final.each_cell():
    if cell.is_empty():
        if allowed.fullmatch(cell.name):
            print(f"stream: {cell.name} has no layout in the kit and stays a black box")
        else:
            print(f"stream: {cell.name} has no layout")
            errors += 1
    elif cell.name != top and cell.parent_cells() == 0:
        print(f"stream: {cell.name} is placed nowhere")
        errors += 1

final.write(out)
print(f"stream: {out} written, {final.cells()} cells, {errors} errors")
sys.exit(1 if errors else 0)
