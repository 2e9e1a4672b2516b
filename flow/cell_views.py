#!/usr/bin/env python3
"""Run-time copy of the kit's cell LEF for the layout, written outside the repository."""

import argparse
import pathlib
import re

import klayout.db as kdb

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the kit's merged cell LEF")
parser.add_argument("--gds", required=True, help="the kit's cell layouts")
parser.add_argument("--out", required=True, help="folder for the copy")
args = parser.parse_args()

# Some signal pins have a port of bare li1 beside their met1 port, and the cells' layouts hold a contact under
# that li1 pad that the LEF does not show. A router via that overlaps the hidden contact breaks the kit's mcon
# rules (ct.1_b, seen on the SET_B pads of sdfstp). With the pad taken out the router still dropped vias on the
# li1 there, and with the contact declared as an obstruction it still took the pad for pin access. The copy takes
# the pad out of the pin and declares pad and contact as obstructions, so the router reaches the pin on met1 or
# its other ports and keeps its own vias off the pad.
layout = kdb.Layout()
layout.read(args.gds)
mcon = layout.find_layer(67, 44)
if mcon is None:
    raise SystemExit(f"{args.gds}: no mcon layer (67/44)")
unit = layout.dbu


def contacts(cell_name, boxes):
    cell = layout.cell(cell_name)
    if cell is None:
        raise SystemExit(f"{args.gds}: no cell {cell_name}")
    found = []
    for shape in cell.shapes(mcon).each():
        box = shape.bbox()
        x1, y1, x2, y2 = box.left * unit, box.bottom * unit, box.right * unit, box.top * unit
        if any(x1 >= bx1 - 1e-6 and x2 <= bx2 + 1e-6 and y1 >= by1 - 1e-6 and y2 <= by2 + 1e-6 for bx1, by1, bx2, by2 in boxes):
            found.append((x1, y1, x2, y2))
    return found


text = pathlib.Path(args.lef).read_text()
declared = 0
macros = 0


def declare(macro_match):
    global declared, macros
    macro_name = macro_match.group(1)
    macro = macro_match.group(0)
    hidden = []
    pads = []
    for pin_match in re.finditer(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*END\s+\1\s*\n", macro, flags=re.M | re.S):
        body = pin_match.group(0)
        if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
            continue
        port_texts = re.findall(r"^\s*PORT\s*\n.*?^\s*END\s*\n", body, flags=re.M | re.S)
        if not any(re.search(r"LAYER\s+met1\s*;", port) for port in port_texts):
            continue
        trimmed = body
        for port in port_texts:
            if re.search(r"LAYER\s+(?!li1\b)\w+\s*;", port):
                continue
            boxes = [tuple(float(v) for v in rect)
                     for rect in re.findall(r"RECT\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s+([-\d.]+)\s*;", port)]
            cuts = contacts(macro_name, boxes)
            if cuts:
                hidden.extend(cuts)
                pads.extend(boxes)
                trimmed = trimmed.replace(port, "", 1)
        macro = macro.replace(body, trimmed, 1)
    if not hidden:
        return macro
    pad_rects = "".join(f"        RECT {x1:.6f} {y1:.6f} {x2:.6f} {y2:.6f} ;\n" for x1, y1, x2, y2 in pads)
    rects = "".join(f"        RECT {x1:.6f} {y1:.6f} {x2:.6f} {y2:.6f} ;\n" for x1, y1, x2, y2 in hidden)
    obstruction = f"      LAYER li1 ;\n{pad_rects}      LAYER mcon ;\n{rects}"
    if re.search(r"^\s*OBS\s*$", macro, flags=re.M):
        macro = re.sub(r"^(\s*OBS\s*\n)", lambda found: found.group(1) + obstruction, macro, count=1, flags=re.M)
    else:
        macro = re.sub(r"^(END\s+\S+\s*)$", lambda found: f"  OBS\n{obstruction}  END\n" + found.group(1), macro,
                       count=1, flags=re.M)
    declared += len(hidden)
    macros += 1
    return macro


copy = re.sub(r"^MACRO\s+(\S+)\s*\n.*?^END\s+\1\s*$", declare, text, flags=re.M | re.S)
if declared == 0:
    raise SystemExit(f"{args.lef}: no hidden contact under a bare li1 port")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / pathlib.Path(args.lef).name).write_text(copy)
print(f"cell views: {declared} hidden contacts and their pads declared as obstructions in {macros} cells, in {out}")
