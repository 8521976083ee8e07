# Stream a routed DEF to GDS, with the cells' and macros' own layouts in place of their abstracts.
# Run as: klayout -zz -r flow/gds.py -rd def_path=IN.def -rd gds_path=OUT.gds -rd lyt=TECH.lyt -rd lefs="..." -rd layouts="..."
import os

import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to where it is read from, so the full paths are given here instead.
# Without the technology LEF the vias would be dropped with no more than a warning. The reader takes a relative
# path from the DEF's folder, where the lane group's views were not found and the group stayed an empty cell.
config.lef_files = [os.path.abspath(path) for path in lefs.split()]
config.macro_layout_files = [os.path.abspath(path) for path in layouts.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# A partition's GDS brings its own copies of the kit's cells, which the reader keeps apart as NAME$1. Their
# instances are pointed at the kit's cell and the copies deleted, so that each cell is defined once.
copies = {}
for cell in layout.each_cell():
    name, _, number = cell.name.rpartition("$")
    original = layout.cell(name) if number.isdigit() else None
    if original is not None:
        copies[cell.cell_index()] = original.cell_index()
for cell in layout.each_cell():
    for instance in cell.each_inst():
        if instance.cell_index in copies:
            instance.cell_index = copies[instance.cell_index]
for index in copies:
    layout.delete_cell(index)

# A macro with no drawn layout stays an empty cell, for the checks to take as a black box.
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
print(f"gds: top {top.name}, {sum(1 for cell in layout.each_cell())} cells, {len(copies)} copies merged, empty: {' '.join(empty) or 'none'}")

layout.write(gds_path)
