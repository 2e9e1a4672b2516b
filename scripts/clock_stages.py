#!/usr/bin/env python3
"""Stage-by-stage clock paths of the routed pastel_ppf to the latest and earliest sink of each region and rx_clk.

Each corner is timed in its own session of the place-and-route tool, given by --tool, which runs
scripts/clock_stages.tcl on the routed database with the sign-off parasitics of that corner. This script adds the
resistance of each wire from its driver to the load on the path, read from the same SPEF, and writes the tables
and a summary by class of stage to --out. The summary is also printed.
"""

import argparse
import json
import os
import pathlib
import shlex
import subprocess
import sys
import textwrap
from collections import defaultdict

GROUPS = ["ingress", "commit", "packer", "ungated", "rx"]
CLASSES = {
    "pin": "pin",
    "mux": "mux",
    "root chain": "root chain",
    "hub": "hub",
    "regional gate": "gate",
    "ungated tap": "gate",
    "hub fan": "branch",
    "branch chain": "branch",
    "branch buffer": "branch",
    "delay cell": "delay cells",
    "sub-tap": "sub-tap",
    "leaf clock gate": "leaf gate",
    "sink": "sink",
}
CLASS_ORDER = ["pin", "mux", "root chain", "hub", "gate", "branch", "delay cells", "sub-tap", "leaf gate", "tree",
               "other"]
TRUNK_ROLES = {"root chain", "hub", "ungated tap", "hub fan", "branch chain", "branch buffer"}
LONG_STEP_UM = 500
LAYER_SHORT = {"li1": "li", "met1": "m1", "met2": "m2", "met3": "m3", "met4": "m4", "met5": "m5"}

parser = argparse.ArgumentParser()
parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the place-and-route tool, "
                    "ending in its option for the log file")
parser.add_argument("--database", required=True)
parser.add_argument("--sdc", required=True)
parser.add_argument("--work", required=True, help="folder for the sessions' logs and figures")
parser.add_argument("--corner", action="append", required=True, help="NAME=LIBERTY=SPEF, slowest first")
parser.add_argument("--out", required=True)
args = parser.parse_args()

work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)
corners = [item.split("=", 2) for item in args.corner]


def plain(name):
    return name.replace("\\", "")


def spef_node(name):
    """SPEF node of a pin given as instance/pin, or of a port."""
    if "/" not in name:
        return name
    instance, pin = name.rsplit("/", 1)
    return f"{instance}:{pin}"


# Resistance from driver to load and wire capacitance of the named nets, from a SPEF. Coupling capacitance counts
# in full, as the timing session takes it.
def spef_figures(path, wanted):
    names = {}
    figures = {}
    net = None
    section = None
    resistors = []
    total = 0.0
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                _, token, cap = line.split()[:3]
                name = names.get(token, plain(token))
                net = name if name in wanted else None
                total = float(cap)
                resistors = []
                section = None
                continue
            if net is None:
                if line.startswith("*NAME_MAP"):
                    section = "map"
                elif section == "map" and line.strip():
                    parts = line.split(None, 1)
                    if len(parts) == 2 and parts[0][1:].isdigit():
                        names[parts[0]] = plain(parts[1].strip())
                    else:
                        section = None
                continue
            if line.startswith("*RES"):
                section = "res"
            elif line.startswith("*END"):
                figures[net] = (total, resistors)
                net = None
                section = None
            elif section == "res" and line.strip() and not line.startswith("*"):
                _, left, right, ohms = line.split()[:4]
                resistors.append((resolve(left, names), resolve(right, names), float(ohms)))
            elif line.startswith("*CAP"):
                section = "cap"
    return figures


def resolve(token, names):
    if ":" in token:
        head, pin = token.rsplit(":", 1)
        return f"{names.get(head, plain(head))}:{pin}"
    return names.get(token, plain(token))


def way_resistance(resistors, driver, load):
    graph = defaultdict(list)
    for left, right, ohms in resistors:
        graph[left].append((right, ohms))
        graph[right].append((left, ohms))
    reached = {driver: 0.0}
    todo = [driver]
    while todo:
        node = todo.pop()
        for next_node, ohms in graph[node]:
            if next_node not in reached:
                reached[next_node] = reached[node] + ohms
                todo.append(next_node)
    return reached.get(load)


def layers_text(layers):
    parts = [f"{LAYER_SHORT.get(layer, layer)} {length:.0f}" for layer, length in sorted(layers.items())
             if length >= 0.5]
    return " ".join(parts) if parts else "-"


# Sessions
results = {}
for corner, liberty, spef in corners:
    out = work / f"{corner}.json"
    environment = dict(os.environ, CORNER=corner, LIBERTY=liberty, SPEF=spef, SDC=args.sdc,
                       DATABASE=args.database, OUT=str(out))
    log = work / f"{corner}.log"
    if out.exists():
        out.unlink()
    command = shlex.split(args.tool) + [str(log), "scripts/clock_stages.tcl"]
    finished = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
    if finished.returncode != 0 or not out.is_file():
        sys.exit(f"clock stages: the session at {corner} failed, see {log}")
    figures = json.loads(out.read_text())
    wanted = {plain(row["net"]) for path in figures["paths"] for row in path["rows"] if row["net"]}
    parasitics = spef_figures(spef, wanted)
    for path in figures["paths"]:
        for row in path["rows"]:
            row["ohms"] = None
            row["wire_pf"] = None
            if row["net"] and plain(row["net"]) in parasitics:
                total, resistors = parasitics[plain(row["net"])]
                row["wire_pf"] = total
                row["ohms"] = way_resistance(resistors, plain(spef_node(row["driver"])), plain(spef_node(row["load"])))
    results[corner] = figures

# Tables
lines = ["Clock paths of the routed design, stage by stage", ""]
lines.extend(textwrap.wrap("Arrivals are the late ones (late derate included) in ns from the clock pin, in the functional mode, with "
             "the sign-off parasitics. Each row gives the wire into the stage, the stage's own delay and the slew at "
             "its input, then the fanout and load (pins and wire, pF) of the net it drives. The wire's routed length "
             "(um) is that of the whole net and of the way from its driver to this stage by layer, and R (ohm) is "
             "that way's resistance in the SPEF, with C (pF) the net's whole wire capacitance. The rule is the net's "
                            "non-default routing rule.", 115, break_on_hyphens=False))
lines.append("")
header = (f"{'role':15} {'instance':56} {'master':18} {'arrival':>7} {'wire':>6} {'cell':>6} {'slew':>6} "
          f"{'fanout':>6} {'load':>7} {'net um':>7} {'way um':>7} {'R':>6} {'C':>7} {'rule':10} layers on the way")
summaries = []
for corner, figures in results.items():
    for group in GROUPS:
        for which in ("latest", "earliest"):
            path = next(item for item in figures["paths"] if item["group"] == group and item["which"] == which)
            rows = path["rows"]
            sink = rows[-1]
            lines.append(f"{group} {which} at {corner}: {plain(sink['name'])} at {sink['arrival']:.3f} ns "
                         f"({path['sinks']} sinks)")
            lines.append(header)
            for row in rows:
                master = row["master"].replace("sky130_fd_sc_hd__", "")
                net_length = sum(row["net_um"].values())
                way_length = sum(row["way_um"].values())
                # A routed net whose pins the walk could not join to the wire has no way
                way = f"{'-':>7}" if net_length and not row["way_um"] else f"{way_length:7.0f}"
                ohms = f"{row['ohms']:6.0f}" if row["ohms"] is not None else f"{'-':>6}"
                wire_pf = f"{row['wire_pf']:7.4f}" if row["wire_pf"] is not None else f"{'-':>7}"
                lines.append(f"{row['role']:15} {plain(row['name'])[:56]:56} {master[:18]:18} {row['arrival']:7.3f} "
                             f"{row['wire']:6.3f} {row['cell']:6.3f} {row['slew']:6.3f} {row['fanout']:6d} "
                             f"{row['load_pf']:7.4f} {net_length:7.0f} {way} {ohms} {wire_pf} {row['rule'] or '-':10} "
                             f"{layers_text(row['way_um'])}")
            lines.append("")

            # Each stage is charged its own delay and that of the wire it drives
            by_class = defaultdict(float)
            for row, after in zip(rows, rows[1:]):
                role = row["role"]
                name = "tree" if role.startswith("tree level") else CLASSES.get(role, "other")
                by_class[name] += row["cell"] + after["wire"]

            # Trunk: from the mux output to the first stage below the branches, less the gate itself
            trunk_time = None
            trunk_length = 0.0
            start = next((index for index, row in enumerate(rows) if row["role"] == "mux"), None)
            end = next((index for index, row in enumerate(rows)
                        if row["role"] in ("delay cell", "sub-tap", "leaf clock gate")), None)
            if start is not None and end is not None and any(row["role"] in TRUNK_ROLES for row in rows):
                trunk_time = rows[end]["arrival"] - rows[start]["arrival"] - rows[start]["cell"]
                trunk_time -= sum(row["cell"] for row in rows[start:end] if row["role"] == "regional gate")
                trunk_length = sum(sum(row["way_um"].values()) for row in rows[start + 1:end + 1])

            # Repeater steps that drive a long wire, each with the wire after it
            step_time = 0.0
            step_length = 0.0
            for row, after in zip(rows, rows[1:]):
                length = sum(after["way_um"].values())
                if row["role"] in TRUNK_ROLES and length >= LONG_STEP_UM:
                    step_time += row["cell"] + after["wire"]
                    step_length += length
            summaries.append((corner, group, which, sink["arrival"], dict(by_class), trunk_time, trunk_length,
                              sum(1 for row in rows if row["role"] in TRUNK_ROLES), step_time, step_length))

# Summary
summary_start = len(lines)
lines.append("Time by class of stage (ns): a stage's own delay with that of the wire it drives")
used = [name for name in CLASS_ORDER if any(name in item[4] for item in summaries)]
lines.append(f"{'corner':8} {'group':8} {'sink':9} " + " ".join(f"{name:>11}" for name in used) + f" {'total':>7}")
for corner, group, which, total, by_class, *_ in summaries:
    lines.append(f"{corner:8} {group:8} {which:9} "
                 + " ".join(f"{by_class.get(name, 0.0):11.3f}" for name in used) + f" {total:7.3f}")
lines.append("")
lines.append("Trunk from the mux output to the first delay cell, sub-tap or leaf gate, without the regional gate's own "
             f"delay, and its steps that drive at least {LONG_STEP_UM} um of wire")
lines.append(f"{'corner':8} {'group':8} {'sink':9} {'buffers':>7} {'way mm':>7} {'time ns':>8} {'ns/mm':>7} "
             f"{'steps mm':>8} {'time ns':>8} {'ns/mm':>7}")
for corner, group, which, _, _, trunk_time, trunk_length, buffers, step_time, step_length in summaries:
    if trunk_time is None or trunk_length <= 0:
        continue
    steps = (f"{step_length / 1000:8.2f} {step_time:8.3f} {step_time / (step_length / 1000):7.3f}" if step_length
             else f"{'-':>8} {'-':>8} {'-':>7}")
    lines.append(f"{corner:8} {group:8} {which:9} {buffers:7d} {trunk_length / 1000:7.2f} {trunk_time:8.3f} "
                 f"{trunk_time / (trunk_length / 1000):7.3f} {steps}")
lines.append("")
text = "\n".join(lines) + "\n"
pathlib.Path(args.out).write_text(text)
print("\n".join(lines[summary_start:]))
