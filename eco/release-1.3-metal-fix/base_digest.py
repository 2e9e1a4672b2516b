#!/usr/bin/env python3
"""Digest of a layout's cells as placed: name, master, place and orientation of every component, in name order."""

import argparse
import hashlib
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--expect", help="a file whose last line is the digest that the layout must have")
args = parser.parse_args()

cells = []
inside = False
with open(args.def_file) as layout:
    for line in layout:
        if line.startswith("COMPONENTS"):
            inside = True
        elif line.startswith("END COMPONENTS"):
            break
        elif inside and line.strip().startswith("-"):
            match = re.match(r"\s*-\s+(\S+)\s+(\S+).*?\+\s+(PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*(\S+)", line)
            if not match:
                sys.exit(f"base digest: cannot read {line.strip()}")
            cells.append(" ".join(match.groups()))
if not cells:
    sys.exit(f"base digest: no components in {args.def_file}")
digest = hashlib.sha256("\n".join(sorted(cells)).encode()).hexdigest()
print(f"base digest: {len(cells)} cells, {digest}")
if args.expect:
    expected = open(args.expect).read().split()[-1]
    if digest != expected:
        sys.exit(f"base digest: {args.def_file} is not the expected layout ({expected})")
    print("base digest: the layout's cells are those expected")
