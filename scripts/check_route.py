#!/usr/bin/env python3
"""Holds the routed design to the flow's bars: no illegal macro, open supply pin, unrouted net, global route
overflow or router DRC violation, and no negative setup or hold slack at either corner, unless signoff/pending
lists the item.

An item is excused by a row route_ITEM in the pending file (a key of the project's own, without a colon). Every miss is printed, and the exit code is 1 if
any miss is not excused, --open-status (0 unless given) if every miss is excused, and 0 with no miss. A row for an
item that is met is reported as stale, since it must go.
"""

import argparse
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--checks", required=True, help="JSON of flow/route_checks.tcl")
parser.add_argument("--timing", required=True, help="JSON of the extracted timing at the end of the route")
parser.add_argument("--global-route", required=True, help="JSON of the global route's figures")
parser.add_argument("--drc", required=True, help="the detailed router's violation report")
parser.add_argument("--pending", required=True)
parser.add_argument("--name", default="pastel_ppf")
parser.add_argument("--open-status", type=int, default=0, help="exit code when every miss is excused")
args = parser.parse_args()

figures = {}
for path in (args.checks, args.timing):
    figures.update(json.load(open(path)))
drc_text = open(args.drc).read()
figures["global_overflow"] = json.load(open(args.global_route))["overflow"]
figures["router_drc"] = len(re.findall(r"^\s*violation type:", drc_text, re.M))

excused = set()
for line in open(args.pending):
    key = line.split()[0] if line.strip() and not line.startswith("#") else ""
    if key.startswith("route_") and ":" not in key:
        excused.add(key.removeprefix("route_"))

items = {
    "illegal_macros": figures["illegal_macros"] > 0,
    "open_supplies": figures["open_supplies"] > 0,
    "unrouted_nets": figures["unrouted_nets"] > 0,
    "global_overflow": figures["global_overflow"] > 0,
    "router_drc": figures["router_drc"] > 0,
}
for key in ("setup_slow_ns", "hold_slow_ns", "setup_fast_ns", "hold_fast_ns"):
    items[key.removesuffix("_ns")] = figures[key] < 0

failed = 0
opened = 0
for item, missed in items.items():
    value = figures.get(item, figures.get(item + "_ns"))
    if missed and item in excused:
        print(f"open  {item}: {value} (pending)")
        opened += 1
    elif missed:
        print(f"MISS  {item}: {value}")
        failed += 1
    elif item in excused:
        print(f"stale {item}: {value} is met, but signoff/pending still lists it")
    else:
        print(f"ok    {item}: {value}")
print(f"{failed} missed" if failed else "routed design within the flow's bars or pending")
sys.exit(1 if failed else args.open_status if opened else 0)
