#!/usr/bin/env python3
"""Overflow and wire length of the global route, read from the router's final congestion table."""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--global-log", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()

text = open(args.global_log).read()
table = text.rfind("Final congestion report")
if table < 0:
    sys.exit(f"route figures: no congestion table in {args.global_log}")

figures = {}
for layer, resource, demand, usage, overflow in re.findall(
        r"^(\w+)\s+(\d+)\s+(\d+)\s+([\d.]+)%\s+\d+ /\s+\d+ /\s+(\d+)\s*$", text[table:], re.M):
    if layer == "Total":
        figures["overflow"] = int(overflow)
        figures["usage_pct"] = float(usage)
    else:
        figures[f"overflow_{layer}"] = int(overflow)
length = re.findall(r"Total wirelength: (\d+) um", text)
if "overflow" not in figures or not length:
    sys.exit(f"route figures: the congestion table in {args.global_log} could not be read")
figures["wire_length_um"] = int(length[-1])

with open(args.out, "w") as out:
    json.dump(figures, out)
    out.write("\n")
