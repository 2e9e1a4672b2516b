#!/usr/bin/env python3
"""Worst setup paths grouped by the units of their start and end points, from a report of the timer."""

import collections
import re
import sys

text = open(sys.argv[1]).read()
limit = float(sys.argv[2]) if len(sys.argv) > 2 else 0.0


def unit(pin):
    """The unit of a pin: the top-level instance of its path, with the loop index dropped."""
    name = pin.replace("\\", "")
    if "/" not in name:
        if re.match(r"(rcv|fire|st|ahb|wave|scan)_|(core|rx)_(clk|rst_n)$|hclk$|hresetn$", name):
            return "port " + re.sub(r"\[\d+\]$", "", name)
        return "top"
    top = name.split("/")[0]
    return re.sub(r"\[\d+\]", "[k]", top)


groups = collections.defaultdict(list)
for block in text.split("Startpoint: ")[1:]:
    start = block.split()[0]
    end = re.search(r"Endpoint: (\S+)", block).group(1)
    clock = re.search(r"Path Group: (\S+)", block)
    slack = re.search(r"(-?[\d.]+)\s+slack", block)
    if not slack:
        continue
    value = float(slack.group(1))
    if value > limit:
        continue
    groups[(clock.group(1) if clock else "?", unit(start), unit(end))].append((value, start, end))

print(f"{'group':10} {'from':24} {'to':24} {'ends':>5} {'worst':>8}  worst path")
for key, paths in sorted(groups.items(), key=lambda item: min(path[0] for path in item[1])):
    worst = min(paths)
    print(f"{key[0]:10} {key[1]:24} {key[2]:24} {len(paths):5d} {worst[0]:8.3f}  {worst[1]} -> {worst[2]}")
