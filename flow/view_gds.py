# Hand-off GDS of pastel_ppf: the merged GDS with the top cell alone at the top
#
# Run as klayout -zz -rd gds=GDS -rd out=GDS -rd top=NAME -r view_gds.py.
# The merge reads the kit's whole cell library, so every cell that the design never places is left as a top
# cell of its own. Those are pruned here, so the GDS has exactly one top cell.

import pya

names = dict(globals())

layout = pya.Layout()
layout.read(names["gds"])
if layout.cell(names["top"]) is None:
    raise RuntimeError(f"view gds: {names['gds']} has no cell {names['top']}")

unplaced = [cell.cell_index() for cell in layout.top_cells() if cell.name != names["top"]]
for index in unplaced:
    layout.prune_cell(index, -1)

layout.write(names["out"])
print(f"view gds: {names['out']} with top cell {names['top']}, {len(unplaced)} unplaced cells of the kit left out")
