# The hand-off GDS of pastel_ppf read by KLayout and held to the routed DEF's die and cells
#
# Run as klayout -zz -rd gds=GDS -rd def=DEF -rd top=NAME -rd sram=NAME -r view_check_gds.py.

import re

import pya

names = dict(globals())


def fail(text):
    raise RuntimeError(f"view check: {names['gds']}: {text}")


die = None
placed_banks = 0
with open(names["def"]) as file:
    for line in file:
        match = re.match(r"DIEAREA \( 0 0 \) \( (\d+) (\d+) \)", line)
        if match:
            die = [int(value) / 1000 for value in match.groups()]
        elif line.startswith("    - ") and line.split()[2:3] == [names["sram"]]:
            placed_banks += 1
        elif line.startswith("END COMPONENTS"):
            break
if die is None:
    fail(f"no DIEAREA in {names['def']}")

layout = pya.Layout()
layout.read(names["gds"])
tops = [cell.name for cell in layout.top_cells()]
if tops != [names["top"]]:
    fail(f"top cells {tops}, not {names['top']} alone")
top = layout.top_cell()

box = top.dbbox()
if abs(box.left) > 0.001 or abs(box.bottom) > 0.001 or abs(box.right - die[0]) > 0.001 or abs(box.top - die[1]) > 0.001:
    fail(f"extent {box}, the die is {die[0]} x {die[1]} um")

# Every cell that the top places has a layout of its own; a cell with no shapes came from no GDS
called = [layout.cell(index) for index in top.called_cells()]
empty = sorted(cell.name for cell in called if cell.is_empty() or cell.bbox().empty())
if empty:
    fail(f"{len(empty)} placed cells without shapes, such as {empty[0]}")
banks = sum(1 for instance in top.each_inst() if instance.cell.name == names["sram"])
if banks != placed_banks:
    fail(f"{banks} instances of {names['sram']}, the DEF places {placed_banks}")

print(f"view check: {names['gds']}: top cell {top.name}, {box.width():.3f} x {box.height():.3f} um, "
      f"{len(called)} cells with layouts, {banks} SRAM banks, {top.child_instances()} instances")
