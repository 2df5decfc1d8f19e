import os
import re
import sys

import klayout.db as db

# LAYOUT FROM DEF
# Cells are read as empty placeholders and take their layout from the GDS
# files, never from the LEF views.
technology = db.Technology()
technology.load(tech)
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.lef_files = [os.path.abspath(path) for path in lefs.split()]
lefdef.read_lef_with_def = False
lefdef.macro_resolution_mode = 2
layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cell()

# CELL LAYOUTS
# Cells are copied by name, the first GDS file that has a cell giving it. A
# block's GDS brings cells that the level already has, such as the standard
# cells and vias, and those are shared, not copied again.
libraries = []
for path in cells.split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)

done = {cell.name for cell in layout.each_cell() if not cell.is_empty() or cell.child_cells() > 0}
done.discard(top.name)


def fill(name):
    target = layout.cell(name) or layout.create_cell(name)
    if name in done:
        return target
    source = next((library.cell(name) for library in libraries if library.cell(name)), None)
    if source is None:
        return target
    library = source.layout()
    for index in library.layer_indexes():
        target.shapes(layout.layer(library.get_info(index))).insert(source.shapes(index))
    for instance in source.each_inst():
        child = fill(library.cell(instance.cell_index).name)
        array = instance.cell_inst.dup()
        array.cell_index = child.cell_index()
        target.insert(array)
    done.add(name)
    return target


for cell in list(layout.each_cell()):
    if cell.cell_index() != top.cell_index() and cell.is_empty() and cell.child_cells() == 0:
        fill(cell.name)

# EMPTY CELLS
# The kit's SRAM macros have no layout, so they stay empty cells. Any other
# cell without a layout is an error.
allowed_empty = re.compile(empty)
missing = [cell.name for cell in layout.each_cell()
           if cell.cell_index() != top.cell_index() and cell.name not in done
           and not allowed_empty.fullmatch(cell.name)]
if missing:
    print(f"no layout for {len(missing)} cells, such as {sorted(missing)[:5]}")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(done)} cells with a layout, top {top.name}")
