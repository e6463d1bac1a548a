"""GDS of the routed block: the final DEF streamed with the kit's cell layouts merged in as instances."""
import sys

import klayout.db as db

def_file, gds_file, technology, tech_lef = sys.argv[1:5]
rest = sys.argv[5:]
lef_files = [name for name in rest if name.endswith(".lef")]
cell_layouts = [name for name in rest if name.endswith(".gds")]

tech = db.Technology()
tech.load(technology)
options = tech.load_layout_options
lefdef = options.lefdef_config

# LEF paths are given in full, since the technology file counts its own from the DEF's folder
lefdef.lef_files = [tech_lef] + lef_files
lefdef.read_lef_with_def = False
# Cells take their layout from the kit's GDS; a macro without one (the SRAM) keeps its LEF view
lefdef.macro_layout_files = cell_layouts
lefdef.macro_resolution_mode = 0

layout = db.Layout()
layout.read(def_file, options)
top = layout.top_cells()
if len(top) != 1:
    sys.exit(f"expected one top cell, found {[cell.name for cell in top]}")

empty = [cell.name for cell in layout.each_cell() if cell.is_empty() and cell.cell_index() != top[0].cell_index()]
print(f"top {top[0].name}: {layout.cells()} cells, {len(empty)} empty: {' '.join(sorted(empty)[:10])}")
layout.write(gds_file)
