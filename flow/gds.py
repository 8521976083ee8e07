# Stream a routed DEF to GDS, with the cells' and macros' own layouts in place of their abstracts.
# Run as: klayout -zz -r flow/gds.py -rd def_path=IN.def -rd gds_path=OUT.gds -rd lyt=TECH.lyt -rd lefs="..." -rd layouts="..."
import pya

technology = pya.Technology()
technology.load(lyt)
options = technology.load_layout_options
config = options.lefdef_config

# The .lyt names its LEF relative to where it is read from, so the full paths are given here instead.
# Without the technology LEF the vias would be dropped with no more than a warning.
config.lef_files = [str(path) for path in lefs.split()]
config.macro_layout_files = [str(path) for path in layouts.split()]
config.read_lef_with_def = False

layout = pya.Layout()
layout.read(def_path, options)
top = layout.top_cell()

# A macro with no drawn layout stays an empty cell, for the checks to take as a black box.
empty = sorted(cell.name for cell in layout.each_cell() if cell.cell_index() != top.cell_index() and cell.is_empty())
print(f"gds: top {top.name}, {layout.cells()} cells, empty: {' '.join(empty) or 'none'}")

layout.write(gds_path)
