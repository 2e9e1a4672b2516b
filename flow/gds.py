# GDS of the routed design, streamed by KLayout from the DEF with the layouts of the kit's cells and the SRAM
#
# Run as klayout -zz -rd def=DEF -rd out=GDS -rd tech=LYT -rd lefs="..." -rd gds="..." -rd pin_cell=SRAM
# -rd pin_lef=SRAM_LEF -r gds.py.
# The SRAM's layout draws its pins on datatype 16 only, where the top's wires end, so its pins on met1 to met4
# are drawn again on the drawing datatype (20) in the top cell to join them.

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

# SRAM pins on drawing
# The macro's own cell stays as the kit ships it. Its LEF pins on met1 to met4, where the router ends the top's
# wires, are drawn over each instance in the top cell.
pin_cell = layout.cell(names["pin_cell"])
if pin_cell is None:
    fail(f"no cell {names['pin_cell']} in the layout")
numbers = {"met1": 68, "met2": 69, "met3": 70, "met4": 71}
pins = {}
inside = None
layer = None
for line in open(names["pin_lef"]):
    words = line.split()
    if words[:1] == ["MACRO"]:
        inside = words[1] == names["pin_cell"]
    elif inside and words[:1] == ["LAYER"]:
        layer = numbers.get(words[1])
    elif inside and words[:1] == ["RECT"] and layer is not None:
        box = pya.DBox(*(float(value) for value in words[1:5]))
        pins.setdefault(layer, pya.Region()).insert(pya.Box.from_dbox(box * (1 / layout.dbu)))
    elif inside and words[:1] == ["OBS"]:
        layer = None
        inside = False
if not pins:
    fail(f"no pins of {names['pin_cell']} in {names['pin_lef']}")
instances = [instance for instance in top.each_inst() if instance.cell_index == pin_cell.cell_index()]
copied = 0
for number, region in pins.items():
    target = layout.layer(number, 20)
    for instance in instances:
        top.shapes(target).insert(region.transformed(instance.cplx_trans))
    copied += region.count() * len(instances)

layout.write(names["out"])
print(f"gds: {names['out']} with top cell {top.name}, {len(list(top.each_inst()))} instances, "
      f"{copied} SRAM pin shapes copied to drawing over {len(instances)} SRAMs")
