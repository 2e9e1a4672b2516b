#!/usr/bin/env python3
"""Copy of the hierarchical synthesized netlist in which the units below the top are empty boxes."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--unit", action="append", required=True, help="an RTL module whose instances in the top become boxes")
parser.add_argument("--list", required=True, help="where the netlist modules and their RTL modules are written, one pair a line")
args = parser.parse_args()

text = open(args.netlist).read()
modules = {match.group(1): match for match in re.finditer(r"^module\s+(\S+?)\s*\(.*?^endmodule\s*$", text, re.S | re.M)}
if args.top not in modules:
    sys.exit(f"box units: no module {args.top} in {args.netlist}")


# Synthesis writes one module for each instance that it built apart (port_front$3) and one for each set of
# parameters (sync_2ff__870c826f).
def rtl_module(name):
    base = re.sub(r"(\$\d+|__[0-9a-f]{8})$", "", name)
    return base if base in args.unit else None


top = modules[args.top].group(0)
boxed = {}


def rename(match):
    name = match.group(2)
    base = rtl_module(name)
    if base is None or name not in modules:
        return match.group(0)
    boxed[name] = base
    return match.group(1) + base + match.group(3)


top = re.sub(r"^(\s+)(\S+)(\s+\\?\S+\s*\()", rename, top, flags=re.M)
missing = sorted(set(args.unit) - set(boxed.values()))
if missing:
    sys.exit(f"box units: {args.top} has no instance of {', '.join(missing)}")

# The boxes come from the reference, so their modules leave the copy
kept = [match.group(0) for name, match in modules.items() if name not in boxed and name != args.top]
sys.stdout.write("\n\n".join(kept + [top]) + "\n")
with open(args.list, "w") as out:
    for name in sorted(boxed):
        out.write(f"{name}\t{boxed[name]}\n")
