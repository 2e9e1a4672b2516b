#!/usr/bin/env python3
"""Cell counts per unit of a hierarchical gate-level netlist."""

import argparse
import collections
import re
import sys

import netlist

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", default="pastel_ppf")
parser.add_argument("--macro", action="append", default=["sky130_sram_2kbyte_1rw1r_32x512_8"])
parser.add_argument("--out", help="reStructuredText table, else standard output")
args = parser.parse_args()

# Units of the plan, by instance name under the top
UNITS = [
    ("port fronts", r"u_port(_\d+)?"),
    ("ingress writers", r"u_ingress(_\d+)?"),
    ("written maps", r"u_maps"),
    ("banks and read capture", r"u_bank(_\d+)?"),
    ("firing table and commit", r"u_(fire|commit)"),
    ("squeeze", r"u_squeeze"),
    ("lanes", r"u_lane(_\d+)?"),
    ("packer and CRC", r"u_packer"),
    ("registers, crossings, resets, pass-through", r"u_(regs|cfg|reset|wave)"),
    ("clock gates and muxes", r"u_(gate|mux)_\w+"),
]
OTHER = "top-level glue"

modules = netlist.read(args.netlist)

if args.top not in modules:
    sys.exit(f"unit_cells: no module {args.top} in {args.netlist}")


def kind(cell):
    if cell in args.macro:
        return "macros"
    if re.search(r"__(buf|clkbuf|inv|clkinv|dlygate|clkdlybuf|conb)_", cell):
        return "buffers"
    if re.search(r"__(s?df|s?edf|dl)", cell):
        return "registers"
    if re.search(r"__s?dlclkp_", cell):
        return "gates"
    return "logic"


def count(module):
    totals = collections.Counter()
    for cell, _ in modules.get(module, []):
        if cell in modules:
            totals += count(cell)
        else:
            totals[kind(cell)] += 1
            totals["cells"] += 1
    return totals


by_unit = collections.OrderedDict((name, collections.Counter()) for name, _ in UNITS)
by_unit[OTHER] = collections.Counter()
instances = collections.Counter()
for cell, name in modules[args.top]:
    # Instances of a generate loop are named like g_port[3].u_bank
    local = name.split(".")[-1]
    unit = next((unit for unit, pattern in UNITS if re.fullmatch(pattern, local)), OTHER)
    if cell in modules:
        by_unit[unit] += count(cell)
        instances[unit] += 1
    else:
        by_unit[unit][kind(cell)] += 1
        by_unit[unit]["cells"] += 1

columns = ["cells", "registers", "gates", "buffers", "logic", "macros"]
rows = [[unit, str(instances[unit] or "")] + [str(totals[column]) for column in columns] for unit, totals in by_unit.items()]
total = sum(by_unit.values(), collections.Counter())
rows.append(["total", str(sum(instances.values()))] + [str(total[column]) for column in columns])
header = ["unit", "instances"] + columns
widths = [max(len(row[i]) for row in rows + [header]) for i in range(len(header))]
rule = " ".join("=" * width for width in widths)
lines = [rule, " ".join(text.ljust(width) for text, width in zip(header, widths)), rule]
for row in rows[:-1]:
    lines.append(" ".join(text.ljust(width) for text, width in zip(row, widths)))
lines.append(rule)
lines.append(" ".join(text.ljust(width) for text, width in zip(rows[-1], widths)))
lines.append(rule)
text = "\n".join(lines) + "\n"
if args.out:
    with open(args.out, "w") as out:
        out.write(text)
print(text, end="")
