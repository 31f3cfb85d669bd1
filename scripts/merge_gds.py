# GDS merge of a routed level

import os
import re
import sys

import pya

# Read the routed DEF with the technology's layer map
# The cell LEFs give each master its size, which a flipped placement needs, and
# the macros stay empty cells that the cell libraries then fill. The paths are
# made absolute, because the reader takes LEF paths from the DEF's folder: the
# signal vias would be lost, and a partition would become a dummy macro that a
# flipped placement puts a whole width off, without an error.
technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = [os.path.abspath(path) for path in lef.split()]
config.read_lef_with_def = False
config.macro_resolution_mode = 2
options.lefdef_config = config

layout = pya.Layout()
layout.read(def_file, options)
design = layout.top_cell()
print(f"merge_gds: {design.name} read, {layout.cells()} cells")

# Fill the cells from the cell libraries and the partitions
for path in gds.split():
    layout.read(path)
    print(f"merge_gds: read {path}")

# Keep only the design's tree
for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        cell.prune_cell()

# Fail on a used cell without a layout, unless its name is allowed to stay empty
allowed = re.compile(empty) if empty else None
missing = []
stubs = []
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_empty() or cell.bbox().empty():
        if allowed and allowed.fullmatch(cell.name):
            stubs.append(cell.name)
        else:
            missing.append(cell.name)
for name in sorted(stubs):
    print(f"merge_gds: {name} stays an empty stub")
if missing:
    print(f"merge_gds: no layout for {', '.join(sorted(missing))}")
    sys.exit(1)

save_options = pya.SaveLayoutOptions()
save_options.format = "GDS2"
layout.write(out, save_options)
print(f"merge_gds: wrote {out}")
