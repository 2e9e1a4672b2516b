# GDS of the routed design, streamed by KLayout from the DEF with the layouts of the kit's cells and the SRAM
#
# Run as klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." -rd gds="..." -r gds.py.
# The kit's SRAM draws its pins on the drawing datatype (20) with labels on 5, so the top's wires join them as
# they are, and its cell is streamed exactly as the kit ships it.

import pya

names = dict(globals())


def fail(text):
    raise RuntimeError(f"gds: {text}")


lefs = names["lefs"].split()
layouts = names["gds"].split()

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
options.lefdef_config = config

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()
if top is None:
    fail(f"{names['def']} gave no top cell")

# The DEF reader draws the cells from their LEF abstracts; the layouts then take their place whole
merge = pya.LoadLayoutOptions()
merge.cell_conflict_resolution = pya.LoadLayoutOptions.CellConflictResolution.OverwriteCell
for path in layouts:
    layout.read(path, merge)

# Cells that only have the LEF's abstract would go out without devices
library = pya.Layout()
for path in layouts:
    library.read(path)
known = {cell.name for cell in library.each_cell()}
called = {layout.cell(index).name for index in top.called_cells()}
leaves = sorted(name for name in called if name.startswith("sky130_") and name not in known)
if leaves:
    fail(f"no layout for {len(leaves)} cells, such as {leaves[0]}")

layout.write(names["out"])
print(f"gds: {names['out']} with top cell {top.name}, {len(list(top.each_inst()))} instances, "
      f"{len(called)} cells from their layouts")
