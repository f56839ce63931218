# GDS of a routed level: its DEF merged with the layouts of its cells and blocks
#
# klayout -zz -r gds.py -rd design=NAME -rd def=FILE -rd lefs="..." -rd cells="..."
#         [-rd blocks="NAME=GDS ..."] -rd tech=LYT -rd out=FILE

import os
import sys

import pya


def fail(text):
    print(f"gds: {text}")
    sys.exit(1)


technology = pya.Technology()
technology.load(globals()["tech"])
options = technology.load_layout_options
# The technology's layer map is named relative to it, not to the DEF.
options.lefdef_config.map_file = os.path.join(os.path.dirname(globals()["tech"]), options.lefdef_config.map_file)
# The LEF list is given in full: with LEF read beside the DEF, KLayout would
# take every LEF in the DEF's folder.
options.lefdef_config.read_lef_with_def = False
options.lefdef_config.lef_files = lefs.split()

layout = pya.Layout()
layout.read(globals()["def"], options)
top = layout.cell(design)
if top is None:
    fail(f"no cell {design} in the DEF")

# Cells keep only their DEF vias; their own layouts come from the GDS files.
placed = []
for cell in layout.each_cell():
    if cell.cell_index() != top.cell_index() and not cell.name.startswith("VIA_"):
        cell.clear()
        placed.append(cell.name)

for name in cells.split():
    layout.read(name)

# Blocks come in under their own top cell. Their cells and vias that the
# level has already are skipped, so none is drawn twice.
block_list = globals().get("blocks", "")
for item in block_list.split():
    block, gds = item.split("=")
    placeholder = layout.cell(block)
    if placeholder is None:
        fail(f"no instance of block {block}")
    layout.rename_cell(placeholder.cell_index(), f"{block}_abstract")
    block_options = pya.LoadLayoutOptions()
    block_options.cell_conflict_resolution = pya.LoadLayoutOptions.SkipNewCell
    layout.read(gds, block_options)
    real = layout.cell(block)
    if real is None or real.is_empty():
        fail(f"{gds} has no layout of {block}")
    for parent in [layout.cell(index) for index in placeholder.each_parent_cell()]:
        for instance in list(parent.each_inst()):
            if instance.cell_index == placeholder.cell_index():
                instance.cell_index = real.cell_index()
    layout.delete_cell(placeholder.cell_index())
    print(f"gds: block {block} from {gds}")

# Cells of the libraries that the level does not use
for cell in list(layout.top_cells()):
    if cell.cell_index() != top.cell_index():
        layout.prune_cell(cell.cell_index(), -1)

empty = [name for name in placed if layout.cell(name) is None or layout.cell(name).is_empty()]
if empty:
    fail(f"cells without a layout: {' '.join(sorted(empty))}")

# No timestamps, so that the same layout gives the same file
options = pya.SaveLayoutOptions()
options.gds2_write_timestamps = False
layout.write(out, options)
print(f"gds: wrote {out} with {layout.cells()} cells")
