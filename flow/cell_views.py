#!/usr/bin/env python3
"""Run-time copy of the kit's cell LEF for the layout, written outside the repository."""

import argparse
import pathlib
import re

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True, help="the kit's merged cell LEF")
parser.add_argument("--out", required=True, help="folder for the copy")
args = parser.parse_args()

# Some signal pins have a port of bare li1 beside their met1 port, and the cells' layouts hold a contact under
# that li1 pad that the LEF does not show. A router via on such a pad then overlaps the hidden contact and breaks
# the kit's mcon rules (ct.1_b, seen on the SET_B pads of sdfstp). The copy drops these li1-only ports, as the
# kit's own per-cell LEFs do, so that the router reaches such pins on met1.
text = pathlib.Path(args.lef).read_text()
trimmed = 0
pins = 0


def trim_pin(match):
    global trimmed, pins
    body = match.group(0)
    ports = re.findall(r"^\s*PORT\s*\n.*?^\s*END\s*\n", body, flags=re.M | re.S)
    if not any(re.search(r"LAYER\s+met1\s*;", port) for port in ports):
        return body
    if re.search(r"USE\s+(POWER|GROUND)\s*;", body):
        return body
    dropped = [port for port in ports if not re.search(r"LAYER\s+(?!li1\b)\w+\s*;", port)]
    if not dropped:
        return body
    for port in dropped:
        body = body.replace(port, "", 1)
    trimmed += len(dropped)
    pins += 1
    return body


copy = re.sub(r"^\s*PIN\s+(\S+)\s*\n.*?^\s*END\s+\1\s*\n", trim_pin, text, flags=re.M | re.S)
if trimmed == 0:
    raise SystemExit(f"{args.lef}: no li1-only port beside a met1 port")
out = pathlib.Path(args.out)
out.mkdir(parents=True, exist_ok=True)
(out / pathlib.Path(args.lef).name).write_text(copy)
print(f"cell views: {trimmed} li1-only ports taken off {pins} pins that have a met1 port, in {out}")
