import os
import re
import sys

import klayout.db as db

environment = os.environ
design = environment["DESIGN_TOP"]
final = environment["FINAL_DIR"]
definition = os.path.join(final, design + ".def")
stream = os.path.join(final, design + ".gds")

# LEF/DEF READER
# The LEF files are named in full here: the technology file's own list counts from the DEF's folder,
# and a LEF that is missed that way only costs a warning and the vias.
technology = db.Technology()
technology.load(environment["KLAYOUT_TECH"])
options = technology.load_layout_options
lefdef = options.lefdef_config
lefdef.map_file = environment["KLAYOUT_MAP"]
lefdef.lef_files = [environment["TECH_LEF"], environment["CELL_LEF"]] + environment["MACRO_LEFS"].split()
lefdef.read_lef_with_def = False

# CELL LAYOUTS
# Every cell and macro takes its layout from the kit's GDS rather than from its LEF abstract.
libraries = []
for path in environment["CELL_GDS"].split() + environment["MACRO_GDS"].split():
    library = db.Layout()
    library.read(path)
    libraries.append(library)
lefdef.macro_layouts = libraries
lefdef.macro_resolution_mode = 2

layout = db.Layout()
layout.read(definition, options)
top = layout.top_cell()
if top is None or top.name != design:
    sys.exit(f"{definition} gave no single top cell {design}")

# EMPTY CELLS
# The kit's SRAM layouts hold a few empty placeholder cells; any other empty cell means a layout
# was not found.
allowed = re.compile(environment["GDS_ALLOW_EMPTY"])
empty = sorted(cell.name for cell in layout.each_cell()
               if cell.is_empty() and cell.cell_index() != top.cell_index() and not allowed.fullmatch(cell.name))
if empty:
    sys.exit(f"cells without a layout: {' '.join(empty[:10])}")

layout.write(stream)
print(f"wrote {stream}: {layout.cells()} cells, top {top.name}, "
      f"{top.dbbox().width():.2f} x {top.dbbox().height():.2f} um")
