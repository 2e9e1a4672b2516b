#!/usr/bin/env python3
"""Copy of a flat gate-level netlist in which one instance has another cell, for checks that must fail."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--cell", required=True, help="the cell of the instance to change")
parser.add_argument("--within", default="", help="start of the instance name, as written without the backslash")
parser.add_argument("--to", required=True, help="the cell that the instance gets")
parser.add_argument("--pin", action="append", default=[], help="OLD=NEW, an output or input that the new cell names otherwise")
args = parser.parse_args()

text = open(args.netlist).read()
head = re.compile(rf"^(\s*){re.escape(args.cell)}(\s+\\?{re.escape(args.within)}\S*\s*\()", re.M)
start = head.search(text)
if not start:
    sys.exit(f"swap cell: no {args.cell} named {args.within}* in {args.netlist}")
name = start.group(2).strip().lstrip("\\").rstrip("(").strip()
end = text.index(";", start.end())
pins = text[start.end():end]
for pair in args.pin:
    old, new = pair.split("=")
    pins, count = re.subn(rf"\.{re.escape(old)}\s*\(", f".{new}(", pins)
    if count != 1:
        sys.exit(f"swap cell: {name} has no pin {old}")
sys.stdout.write(text[:start.start()] + start.group(1) + args.to + start.group(2) + pins + text[end:])
print(f"swap cell: {name} {args.cell} -> {args.to}", file=sys.stderr)
