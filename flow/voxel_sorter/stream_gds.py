import os
import re
import sys

import pya

technology = pya.Technology()
technology.load(tech)
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs.split()
config.read_lef_with_def = False

# Every macro starts as a ghost cell that only its GDS fills, so a cell that
# no GDS holds stays visible and is caught below.
config.macro_resolution_mode = 2

layout = pya.Layout()
layout.read(globals()["def"], options)
design = layout.top_cell()

# Cells that are already filled keep their first layout, so the partitions'
# copies of the kit's cells don't add a second one.
skip = pya.LoadLayoutOptions()
skip.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
kit = set()
for path in cells.split():
    library = pya.Layout()
    library.read(path)
    kit.update(cell.name for cell in library.each_cell())
    layout.read(path, skip)

# A block's own cells, such as its vias, take its name as a prefix, because
# the router names vias alike in every design and they differ in size.
for path in blocks.split():
    block = pya.Layout()
    block.read(path)
    top = block.top_cell()
    for cell in block.each_cell():
        if cell.cell_index() != top.cell_index() and cell.name not in kit:
            cell.name = f"{top.name}_{cell.name}"
    renamed = f"{out}.{top.name}.gds"
    block.write(renamed)
    layout.read(renamed, skip)
    os.remove(renamed)

for cell in list(layout.top_cells()):
    if cell.cell_index() != design.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

allowed = re.compile(empty)
missing = set()
for index in design.called_cells():
    cell = layout.cell(index)
    if cell.is_ghost_cell() and not allowed.fullmatch(cell.name):
        missing.add(cell.name)
if missing:
    sys.stderr.write("no layout for " + " ".join(sorted(missing)) + "\n")
    sys.exit(1)

layout.write(out)
print(f"wrote {out}: {len(list(design.each_inst()))} instances in {design.name}")
