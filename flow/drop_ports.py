#!/usr/bin/env python3
"""Copy of a gate-level netlist whose top module no longer has the given output ports; they become wires."""

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("netlist")
parser.add_argument("--top", required=True)
parser.add_argument("--port", action="append", required=True)
args = parser.parse_args()

text = open(args.netlist).read()
start = re.search(rf"^module {re.escape(args.top)}\s*\((.*?)\);", text, re.S | re.M)
if not start:
    sys.exit(f"drop ports: no module {args.top} in {args.netlist}")
ports = [port.strip() for port in start.group(1).split(",")]
for port in args.port:
    if port not in ports:
        sys.exit(f"drop ports: {args.top} has no port {port}")
kept = [port for port in ports if port not in args.port]
head = f"module {args.top} ({', '.join(kept)});"
body_end = text.index("endmodule", start.end())
body = text[start.end():body_end]
for port in args.port:
    body, count = re.subn(rf"^(\s*)output(\s+\[[^\]]+\])?\s+{re.escape(port)}\s*;", rf"\1wire\2 {port};", body, flags=re.M)
    if count != 1:
        sys.exit(f"drop ports: no output declaration of {port}")
sys.stdout.write(text[:start.start()] + head + body + text[body_end:])
