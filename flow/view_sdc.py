#!/usr/bin/env python3
"""Hand-off SDC of one mode: the project's SDC with its port budgets tied to registers of the routed layout."""

import argparse
import csv
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("sdc", help="the mode's SDC under constraints/")
parser.add_argument("--arrivals", required=True, help="reference registers and mean arrivals from flow/view_clock_arrival.tcl")
parser.add_argument("--out", required=True)
args = parser.parse_args()


def fail(text):
    sys.exit(f"view sdc: {args.sdc}: {text}")


with open(args.arrivals) as file:
    arrivals = {row["clock"]: row for row in csv.DictReader(file, delimiter="\t")}
corners = [name[len("mean_"):-len("_ns")] for name in next(iter(arrivals.values())) if name.startswith("mean_")]

lines = open(args.sdc).read().splitlines()
title = lines.pop(0)
if not title.startswith("# "):
    fail("the first line is not the title")
out = [title, f"# Written by flow/view_sdc.py from {args.sdc} and the routed layout (make views); do not edit."]

budgets = {}
index = 0
while index < len(lines):
    line = lines[index]
    index += 1

    # The port-budget procedures are sourced only to be resolved below, so the source line goes
    if re.fullmatch(r"source\s+\S*/sdc\.tcl", line.strip()):
        continue

    # A clock's budget variable becomes its reference register
    match = re.fullmatch(r"set (\w+) \[at_mean_arrival (\w+)\]", line.strip())
    if match:
        variable, clock = match.groups()
        if clock not in arrivals:
            fail(f"no arrival for {clock}")
        row = arrivals[clock]
        means = ", ".join(row[f"mean_{corner}_ns"] for corner in corners)
        budgets[variable] = f"-clock {clock} -reference_pin [get_pins {{{row['reference_pin']}}}]"
        out.append(f"# {clock} reaches its registers {means} ns after its port at {', '.join(corners)} on average, and")
        out.append(f"# {row['reference_pin']} is nearest that mean at every corner")
        continue

    # The layout flow's switch for scan_en falls away, and the mode's own case analysis stays
    if "scan_en_free" in line:
        if line.lstrip().startswith("#"):
            while index < len(lines) and lines[index].lstrip().startswith("#"):
                index += 1
            continue
        match = re.fullmatch(r"if \{.*scan_en_free.*\} \{", line.strip())
        if not match:
            fail(f"cannot resolve the line {line.strip()!r}")
        while index < len(lines) and lines[index].strip() != "}":
            out.append(lines[index].strip())
            index += 1
        index += 1
        continue

    # Clock trees are built, so every clock is propagated
    if line.startswith("set_clock_uncertainty") and not lines[index].startswith("set_clock_uncertainty"):
        out.append(line)
        out.append("set_propagated_clock [all_clocks]")
        continue

    for variable, words in budgets.items():
        line = line.replace(f"{{*}}${variable}", words)
    out.append(line)

text = "\n".join(out) + "\n"
for word in ("at_mean_arrival", "mean_clock_arrival", "{*}$", "source ", "::"):
    if word in text:
        fail(f"{word!r} is left in the result")
if "set_propagated_clock" not in text:
    fail("no set_clock_uncertainty line to put set_propagated_clock after")
open(args.out, "w").write(text)
print(f"view sdc: {args.out}, budgets of {', '.join(sorted(budgets))} tied to their reference registers")
