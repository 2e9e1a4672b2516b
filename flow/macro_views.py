#!/usr/bin/env python3
"""Run-time copies of the SRAM views for the flow, written outside the repository."""

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lib", required=True, help="the kit's SRAM Liberty")
parser.add_argument("--lef", required=True, help="the kit's SRAM LEF")
parser.add_argument("--out", required=True, help="folder for the copies")
parser.add_argument("--gate-area", type=float, default=0.06)
args = parser.parse_args()

out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)

# The kit sets 0.04 ns on the address and mask pins, which no cell meets at the slow corner. Repair would stop
# on it, so the copy drops the pin limit and the SDC's max transition governs these pins.
lib_text = pathlib.Path(args.lib).read_text()
lib_copy, dropped = re.subn(r"^\s*max_transition\s*:\s*0\.04\s*;\s*\n", "", lib_text, flags=re.M)
if dropped == 0:
    raise SystemExit(f"{args.lib}: no 0.04 ns pin limit found")
(out / pathlib.Path(args.lib).name).write_text(lib_copy)

# The kit's LEF has no antenna values, so the router would not protect nets into the macro. Each input pin
# gets a gate area, and the antenna repair then adds diodes where the rule asks for them.
lef_lines = pathlib.Path(args.lef).read_text().splitlines(keepends=True)
lef_copy = []
added = 0
for line in lef_lines:
    lef_copy.append(line)
    if re.match(r"\s*DIRECTION\s+INPUT\s*;", line):
        indent = re.match(r"\s*", line).group(0)
        lef_copy.append(f"{indent}ANTENNAGATEAREA {args.gate_area} ;\n")
        added += 1
if added == 0:
    raise SystemExit(f"{args.lef}: no input pin found")
(out / pathlib.Path(args.lef).name).write_text("".join(lef_copy))

print(f"macro views: {dropped} pin limits dropped, {added} input pins given a gate area, in {out}")
