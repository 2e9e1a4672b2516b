#!/usr/bin/env python3
"""Top module that holds one instance of the block, with every port of the block's netlist wired to its own."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--block", required=True)
parser.add_argument("--top", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
module = re.search(rf"^module {re.escape(args.block)}\s*\((.*?)\);(.*?)^endmodule", text, re.S | re.M)
if not module:
    sys.exit(f"view top: no module {args.block} in {args.netlist}")
ports = [port.strip() for port in module.group(1).split(",")]
declared = dict(
    (name, (direction, width or ""))
    for direction, width, name in re.findall(r"^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\S+)\s*;", module.group(2), re.M)
)
missing = [port for port in ports if port not in declared]
if missing:
    sys.exit(f"view top: {args.block} declares no direction for {missing[0]}")

print(f"module {args.top} ({', '.join(ports)});")
for port in ports:
    direction, width = declared[port]
    print(f"  {direction} {width}{port};")
print(f"  {args.block} u_block ({', '.join(f'.{port}({port})' for port in ports)});")
print("endmodule")
