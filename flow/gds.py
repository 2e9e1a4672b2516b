# GDS of the routed design, streamed by KLayout from the DEF with the layouts of the kit's cells and the SRAM
#
# Run as klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." -rd gds="..." -rd pin_cell=SRAM -r gds.py.
# The SRAM's layout draws its pins on datatype 16 only, where the top's wires end, so its pin shapes on met1 to
# met4 are copied to the drawing datatype (20) in the top cell to join them.

import sys

import pya

names = dict(globals())
lefs = names["lefs"].split()
layouts = names["gds"].split()

technology = pya.Technology()
technology.load(names["tech"])
options = technology.load_layout_options
config = options.lefdef_config
config.lef_files = lefs
config.read_lef_with_def = False
config.macro_layout_files = layouts
options.lefdef_config = config

layout = pya.Layout()
layout.read(names["def"], options)
top = layout.top_cell()
if top is None:
    sys.exit(f"gds: {names['def']} gave no top cell")

# Cells that only have the LEF's abstract would go out without devices
library = pya.Layout()
for path in layouts:
    library.read(path)
known = {cell.name for cell in library.each_cell()}
called = {layout.cell(index).name for index in top.called_cells()}
leaves = sorted(name for name in called if name.startswith("sky130_") and name not in known)
if leaves:
    sys.exit(f"gds: no layout for {len(leaves)} cells, such as {leaves[0]}")

# SRAM pins on drawing
# The macro's own cell stays as the kit ships it, so the copies go into the top cell over each instance
pin_cell = layout.cell(names["pin_cell"])
if pin_cell is None:
    sys.exit(f"gds: no cell {names['pin_cell']} in the layout")
instances = [instance for instance in top.each_inst() if instance.cell_index == pin_cell.cell_index()]
copied = 0
for number in (68, 69, 70, 71):
    source = layout.find_layer(number, 16)
    if source is None:
        continue
    target = layout.layer(number, 20)
    pins = pya.Region(pin_cell.begin_shapes_rec(source))
    for instance in instances:
        top.shapes(target).insert(pins.transformed(instance.cplx_trans))
    copied += pins.count() * len(instances)
if copied == 0:
    sys.exit(f"gds: {names['pin_cell']} has no pin shapes on met1 to met4")

layout.write(names["out"])
print(f"gds: {names['out']} with top cell {top.name}, {len(list(top.each_inst()))} instances, "
      f"{copied} SRAM pin shapes copied to drawing over {len(instances)} SRAMs")
