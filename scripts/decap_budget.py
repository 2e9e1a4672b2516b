#!/usr/bin/env python3
"""Decap budget of the routed pastel_ppf by floorplan area, as estimates."""

import argparse
import collections
import math
import os
import pathlib
import re
import shlex
import subprocess
import sys
import time

EPSILON_0 = 8.8541878128e-12
# The kit's cell netlists are written for .option scale=1e-6, so w=870000u is 0.87 um
NETLIST_SCALE = 1e-6
SPICE_AGREEMENT = 0.15
RAILS = {"VPWR", "VGND"}

parser = argparse.ArgumentParser()
parser.add_argument("--tool", required=True, help="command that runs a Tcl script in the place-and-route tool, "
                    "ending in its option for the log file")
parser.add_argument("--database", required=True, help="routed .odb, or .def with --lef")
parser.add_argument("--lef", action="append", default=[], help="LEF files to read with a .def")
parser.add_argument("--spef", required=True)
parser.add_argument("--liberty", action="append", required=True, help="cell and macro Liberty files, cells first")
activity_source = parser.add_mutually_exclusive_group(required=True)
activity_source.add_argument("--activity", help="the workload's activity as sign-off's Tcl table")
activity_source.add_argument("--uniform-activity", type=float,
                             help="transitions of every data net per cycle of the first clock")
parser.add_argument("--period", type=float, help="period of the first clock in ns, needed without --activity")
parser.add_argument("--clock", action="append", required=True, help="clock port, the first sets the cycle")
parser.add_argument("--decap", action="append", required=True, help="decap cell that the fill step may use")
parser.add_argument("--cell-spice", required=True, help="the kit's SPICE netlist of the cells")
parser.add_argument("--models", required=True, help="the kit's ngspice folder (libs.tech/ngspice)")
parser.add_argument("--model-corner", default="tt")
parser.add_argument("--ngspice", default="ngspice")
parser.add_argument("--droop", type=float, default=5.0, help="allowed droop in percent of VDD")
parser.add_argument("--run", required=True, help="the run that made the database, for the report")
parser.add_argument("--work", required=True)
parser.add_argument("--out", required=True)
args = parser.parse_args()
started = time.monotonic()


def fail(message):
    sys.exit(f"decap budget: {message}")


def plain(name):
    return name.replace("\\", "")


for path in [args.database, args.spef, args.cell_spice, args.models, *args.liberty, *args.lef,
             *([args.activity] if args.activity else [])]:
    if not os.path.exists(path):
        fail(f"no such input: {path}")
if args.database.endswith(".def") and not args.lef:
    fail("a .def database needs --lef")
if args.uniform_activity is not None and not args.period:
    fail("--uniform-activity needs --period")
work = pathlib.Path(args.work)
work.mkdir(parents=True, exist_ok=True)

# Tables of the database
for old in work.glob("*.tsv"):
    old.unlink()
environment = dict(os.environ, DATABASE=args.database, LEFS=" ".join(args.lef), DECAP_CELLS=" ".join(args.decap),
                   OUT=str(work))
log = work / "tables.log"
command = shlex.split(args.tool) + [str(log), str(pathlib.Path(__file__).with_suffix(".tcl"))]
finished = subprocess.run(command, env=environment, stdout=subprocess.DEVNULL, stderr=subprocess.STDOUT)
if finished.returncode != 0 or not (work / "terms.tsv").is_file():
    fail(f"the tool session failed, see {log}")


def table(name):
    with open(work / name) as lines:
        return [line.rstrip("\n").split("\t") for line in lines]


layout = table("layout.tsv")
dbu = int(layout[0][1])
core = [int(value) for value in layout[1][1:]]
rows = [{"name": r[1], "site": int(r[2]), "box": [int(v) for v in r[4:8]]} for r in layout[2:]]
masters = {m[0]: {"type": m[1], "width": int(m[2]), "height": int(m[3])} for m in table("masters.tsv")}
cells = {}
banks = []
for name, master, *box in table("cells.tsv"):
    box = [int(v) for v in box]
    if masters[master]["type"] == "BLOCK":
        banks.append(box)
    cells[name] = (master, box)
if not rows:
    fail("the database has no rows")
if not banks:
    fail("the database has no banks")
site = rows[0]["site"]


# Areas
# Bank rows and columns are the spans of the bank boxes. The bands take the full height beside the banks, and
# the strips, channels and centre band the width between the bands.
def spans(intervals):
    merged = []
    for low, high in sorted(intervals):
        if merged and low <= merged[-1][1]:
            merged[-1][1] = max(merged[-1][1], high)
        else:
            merged.append([low, high])
    return merged


bank_rows = spans((box[1], box[3]) for box in banks)[::-1]
columns = spans((box[0], box[2]) for box in banks)
west, east = columns[0][0], columns[-1][1]
areas = {"west band": [(core[0], core[1], west, core[3])],
         "north strip": [(west, bank_rows[0][1], east, core[3])]}
between = [(bank_rows[k + 1][1], bank_rows[k][0]) for k in range(len(bank_rows) - 1)]
if between:
    centre = max(range(len(between)), key=lambda k: between[k][1] - between[k][0])
    for k, (low, high) in enumerate(between):
        side = [j for j in range(len(between)) if j != centre and (j < centre) == (k < centre)]
        name = "centre band" if k == centre else \
            ("north" if k < centre else "south") + " channel" + (f" {side.index(k) + 1}" if len(side) > 1 else "")
        areas[name] = [(west, low, east, high)]
areas["south strip"] = [(west, core[1], east, bank_rows[-1][0])]
areas["east band"] = [(east, core[1], core[2], core[3])]
areas["column gaps"] = [(left[1], bottom, right[0], top) for left, right in zip(columns, columns[1:])
                        for bottom, top in bank_rows]
order = list(areas)


def overlap(a, b):
    return max(0, min(a[2], b[2]) - max(a[0], b[0])) * max(0, min(a[3], b[3]) - max(a[1], b[1]))


row_area = collections.Counter()
for row in rows:
    for name, boxes in areas.items():
        row_area[name] += sum(overlap(row["box"], box) for box in boxes)
missing = [name for name in order if not row_area[name] and name != "column gaps"]
if missing:
    fail(f"no rows in the {', '.join(missing)} (banks in {len(bank_rows)} rows and {len(columns)} columns)")
with_rows = [name for name in order if row_area[name]]


def area_of(x, y):
    for name in with_rows:
        for box in areas[name]:
            if box[0] <= x < box[2] and box[1] <= y < box[3]:
                return name

    # A bank pin counts in the nearest area with rows
    def distance(box):
        return math.hypot(max(box[0] - x, 0, x - box[2]), max(box[1] - y, 0, y - box[3]))
    return min(with_rows, key=lambda name: min(distance(box) for box in areas[name]))


cell_area = {name: area_of((box[0] + box[2]) / 2, (box[1] + box[3]) / 2) for name, (master, box) in cells.items()}


# Liberty
def read_liberty(path):
    library = {}
    volts = None
    unit = 1.0
    stack = []
    cell = None
    with open(path) as text:
        for line in text:
            line = line.split("/*")[0].strip()
            if not line:
                continue
            group = re.match(r"(\w+)\s*\((.*)\)\s*\{", line)
            if group:
                kind = group.group(1)
                name = group.group(2).split(",")[0].strip().strip('"')
                pin = None
                if kind == "cell":
                    cell = library.setdefault(name, {"pins": {}, "sequential": False, "gate": False})
                elif kind in ("ff", "latch", "statetable") and cell is not None and stack[-1][0] == "cell":
                    cell["sequential"] = True
                elif kind in ("pin", "bus") and cell is not None and stack[-1][0] in ("cell", "bus"):
                    pin = cell["pins"].setdefault(re.sub(r"\[.*", "", name), {})
                stack.append((kind, pin))
                if line.endswith("}"):
                    stack.pop()
                continue
            if line.startswith("}"):
                if stack and stack.pop()[0] == "cell":
                    cell = None
                continue
            unit_line = re.match(r"capacitive_load_unit\s*\(\s*([\d.]+)\s*,\s*\"?(\w+)\"?", line)
            if unit_line:
                unit = float(unit_line.group(1)) * {"pf": 1.0, "ff": 1e-3}[unit_line.group(2).lower()]
                continue
            attribute = re.match(r"(\w+)\s*:\s*\"?([^\";]*)\"?\s*;?", line)
            if not attribute:
                continue
            key, value = attribute.group(1), attribute.group(2).strip()
            if key == "nom_voltage" and len(stack) == 1:
                volts = float(value)
            if cell is None:
                continue
            if key == "clock_gating_integrated_cell":
                cell["gate"] = True
            pin = stack[-1][1] if stack else None
            if pin is None:
                continue
            if key == "capacitance":
                pin["cap"] = float(value) * unit
            elif key in ("clock", "clock_gate_clock_pin"):
                pin["clock"] = pin.get("clock", False) or value == "true"
    return library, volts


library = {}
volts = None
for path in args.liberty:
    cells_of_file, file_volts = read_liberty(path)
    library.update(cells_of_file)
    volts = volts or file_volts
if not volts:
    fail(f"no nom_voltage in {args.liberty[0]}")


def pin_of(master, pin):
    return library.get(master, {}).get("pins", {}).get(re.sub(r"\[.*", "", pin), {})


# Activity in transitions per cycle of the first clock
activities = {}
period_ns = args.period
if args.activity:
    entry = re.compile(r'^set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
    with open(args.activity) as text:
        for line in text:
            match = entry.match(line)
            if match:
                activities[re.sub(r"\\(.)", r"\1", match.group(1))] = float(match.group(2))
    if not activities:
        fail(f"no activities in {args.activity}")
    if activities.get(args.clock[0], 0) <= 0:
        fail(f"{args.activity} gives no activity for the clock port {args.clock[0]}")
    period_ns = period_ns or 2e9 / activities[args.clock[0]]


# Decap capacitance from the kit
def spice_value(text):
    number = re.match(r"([-+\d.eE]+)([a-zA-Z]*)", text)
    scale = {"": 1, "f": 1e-15, "p": 1e-12, "n": 1e-9, "u": 1e-6, "m": 1e-3, "k": 1e3, "meg": 1e6}
    return float(number.group(1)) * scale[number.group(2).lower()]


subcircuits = {}
with open(args.cell_spice) as text:
    current = None
    for line in text:
        words = line.split()
        if words and words[0].lower() == ".subckt" and words[1] in args.decap:
            current = words[1]
            subcircuits[current] = {"ports": words[2:], "devices": [], "text": [line.rstrip()]}
        elif current:
            subcircuits[current]["text"].append(line.rstrip())
            if words and words[0].lower() == ".ends":
                current = None
            elif words and words[0][0] in "Xx":
                parameters = dict(word.split("=", 1) for word in words[6:] if "=" in word)
                subcircuits[current]["devices"].append({
                    "drain": words[1], "gate": words[2], "source": words[3], "model": words[5],
                    "w_um": spice_value(parameters["w"]) * NETLIST_SCALE * 1e6,
                    "l_um": spice_value(parameters["l"]) * NETLIST_SCALE * 1e6})
for name in args.decap:
    if name not in subcircuits:
        fail(f"no subcircuit {name} in {args.cell_spice}")

corner_file = pathlib.Path(args.models) / "corners" / f"{args.model_corner}.spice"
if not corner_file.is_file():
    fail(f"no corner file {corner_file}")
model_files = [(corner_file.parent / include).resolve()
               for include in re.findall(r'^\.include\s+"([^"]+)"', corner_file.read_text(), re.M)]


def oxide(model):
    found = [path for path in model_files if path.name.startswith(f"{model}__{args.model_corner}.")]
    if not found:
        fail(f"{corner_file} includes no model file for {model}")
    text = found[0].read_text()
    number = r"(\d[\d.]*(?:[eE][-+]?\d+)?)"
    thicknesses = {float(value) for value in re.findall(r"^\+\s*toxe\s*=\s*\{?\s*" + number, text, re.M)}
    permittivities = {float(value) for value in re.findall(r"^\+\s*epsrox\s*=\s*" + number, text, re.M)}
    if len(thicknesses) != 1 or len(permittivities) != 1:
        fail(f"{found[0].name} gives toxe {sorted(thicknesses)} and epsrox {sorted(permittivities)}, not one each")
    thickness, permittivity = thicknesses.pop(), permittivities.pop()
    return {"toxe_nm": thickness * 1e9, "epsrox": permittivity, "fF_um2": permittivity * EPSILON_0 / thickness * 1e3,
            "file": found[0].name}


oxides = {}
decaps = {}
for name in args.decap:
    gate_um2 = 0.0
    gate_fF = 0.0
    for device in subcircuits[name]["devices"]:
        terminals = {device["drain"], device["source"]}
        if len(terminals) != 1 or not terminals < RAILS or device["gate"] not in RAILS - terminals:
            continue
        if device["model"] not in oxides:
            oxides[device["model"]] = oxide(device["model"])
        area = device["w_um"] * device["l_um"]
        gate_um2 += area
        gate_fF += area * oxides[device["model"]]["fF_um2"]
    if not gate_fF:
        fail(f"{name} has no transistor between VPWR and VGND")
    master = masters[name]
    decaps[name] = {"sites": master["width"] // site, "area_um2": master["width"] * master["height"] / dbu ** 2,
                    "gate_um2": gate_um2, "fF": gate_fF}
by_width = sorted(decaps, key=lambda name: -decaps[name]["sites"])

# The same cells in ngspice, from the imaginary part of the supply current at the first clock's frequency
frequency = 1e9 / period_ns
deck = [f"decap cells at {args.model_corner} and {volts} V",
        f'.lib "{(pathlib.Path(args.models) / "sky130.lib.spice").resolve()}" {args.model_corner}',
        ".option scale=1e-6"]
for name in by_width:
    deck += subcircuits[name]["text"]
nodes = {"VPWR": "supply{}", "VPB": "supply{}", "VGND": "0", "VNB": "0"}
for k, name in enumerate(by_width):
    deck.append(f"V{k} supply{k} 0 DC {volts} AC 1")
    deck.append(f"X{k} " + " ".join(nodes[port].format(k) for port in subcircuits[name]["ports"]) + f" {name}")
deck += [".control", f"ac lin 1 {frequency:.6g} {frequency:.6g}"]
for k in range(len(by_width)):
    deck += [f"let c{k} = -imag(i(V{k})) / (2 * pi * frequency)", f'echo "cap {k} $&c{k}"']
deck += [".endc", ".end"]
(work / "decap_cells.cir").write_text("\n".join(deck) + "\n")
try:
    simulation = subprocess.Popen([args.ngspice, "-b", "decap_cells.cir"], cwd=work, text=True,
                                  stdout=subprocess.PIPE, stderr=subprocess.STDOUT)
except FileNotFoundError:
    fail(f"{args.ngspice} is not installed, so the decap capacitance goes unchecked")

# Connections
nets = collections.defaultdict(lambda: {"driver": None, "loads": [], "port": None})
for net, kind, inst, pin, io, *where in table("terms.tsv"):
    point = (int(where[0]), int(where[1])) if where else None
    if not inst:
        if io == "INPUT":
            nets[net]["port"] = pin
    elif io == "OUTPUT":
        nets[net]["driver"] = (inst, pin, point)
    elif io == "INPUT":
        nets[net]["loads"].append((inst, pin, point))

no_liberty = collections.Counter(f"{cells[inst][0]}/{pin}" for entry in nets.values()
                                 for inst, pin, point in entry["loads"] if "cap" not in pin_of(cells[inst][0], pin))
if no_liberty:
    fail("no Liberty capacitance for " + ", ".join(f"{name} ({count})" for name, count in no_liberty.most_common(8)))

# Clock network, from the clock ports through buffers, inverters, muxes and clock gates to the clock pins
driven_by = collections.defaultdict(list)
for net, entry in nets.items():
    if entry["driver"]:
        driven_by[entry["driver"][0]].append(net)
port_nets = {entry["port"]: net for net, entry in nets.items() if entry["port"]}
clock_nets = set()
sink_pins = set()
queue = []
for port in args.clock:
    if port not in port_nets:
        fail(f"no net on clock port {port}")
    queue.append(port_nets[port])
while queue:
    net = queue.pop()
    if net in clock_nets:
        continue
    clock_nets.add(net)
    for inst, pin, point in nets[net]["loads"]:
        master = cells[inst][0]
        cell = library[master]
        clock_pin = pin_of(master, pin).get("clock", False)
        if masters[master]["type"] == "BLOCK" or (cell["sequential"] and not cell["gate"] and clock_pin):
            sink_pins.add((inst, pin))
        elif cell["sequential"] and not cell["gate"]:
            fail(f"clock net {net} reaches the data pin {inst}/{pin}")
        elif clock_pin or not cell["gate"]:
            queue.extend(driven_by[inst])
if not sink_pins:
    fail("the clock ports reach no register clock pin")


# Wire capacitance, coupling included
def read_spef(path):
    names = {}
    totals = {}
    unit = None
    in_map = False
    with open(path) as spef:
        for line in spef:
            if line.startswith("*D_NET"):
                in_map = False
                _, name, cap = line.split()[:3]
                totals[names.get(name, plain(name))] = float(cap)
            elif line.startswith("*C_UNIT"):
                _, scale, name = line.split()
                unit = float(scale) * {"PF": 1.0, "FF": 1e-3}[name.upper()]
            elif line.startswith("*NAME_MAP"):
                in_map = True
            elif in_map and line.startswith("*"):
                key, _, name = line.strip().partition(" ")
                if name:
                    names[key] = plain(name)
                else:
                    in_map = False
    if unit is None:
        fail(f"no *C_UNIT in {path}")
    return {name: cap * unit for name, cap in totals.items()}


wire_cap = read_spef(args.spef)
if not wire_cap:
    fail(f"no nets in {args.spef}")


# Charge per edge in pC
def activity_key(inst, pin):
    return plain(inst).replace("/", ".") + "." + pin


def place(inst, point):
    return area_of(*point) if point else cell_area[inst]


charge = collections.defaultdict(collections.Counter)
sinks_by_area = collections.Counter()
unextracted = 0
data_items = []
for net, entry in nets.items():
    if entry["driver"] is None:
        continue
    driver, driver_pin, driver_point = entry["driver"]
    wire = wire_cap.get(plain(net))
    if wire is None:
        unextracted += bool(entry["loads"])
        wire = 0.0
    loads = [(place(inst, point), pin_of(cells[inst][0], pin)["cap"], (inst, pin)) for inst, pin, point in entry["loads"]]
    if net in clock_nets:
        charge[place(driver, driver_point)]["clock network"] += wire * volts
        for where, cap, term in loads:
            kind = "clock pins" if term in sink_pins else "clock network"
            charge[where][kind] += cap * volts
            sinks_by_area[where] += kind == "clock pins"
        continue
    transitions = args.uniform_activity
    if args.activity:
        transitions = None
        for inst, pin in [(driver, driver_pin)] + [term for _, _, term in loads]:
            if activity_key(inst, pin) in activities:
                transitions = activities[activity_key(inst, pin)] * period_ns * 1e-9
                break
    data_items.append((net, place(driver, driver_point), wire, loads, transitions))

with_loads = sum(bool(entry["loads"]) for entry in nets.values() if entry["driver"])
if unextracted > 0.01 * with_loads:
    fail(f"{unextracted} of {with_loads} driven nets have no wire in {args.spef}, which may be of another layout")
capacitance = {item[0]: item[2] + sum(cap for _, cap, _ in item[3]) for item in data_items}
unmapped = [item[0] for item in data_items if item[4] is None]
unmapped_share = sum(capacitance[net] for net in unmapped) / sum(capacitance.values())
if unmapped_share > 0.01:
    fail(f"{len(unmapped)} data nets with {100 * unmapped_share:.1f}% of the data capacitance have no activity in "
         f"{args.activity} (such as {', '.join(unmapped[:3])}); give --uniform-activity instead")
mapped = [item[4] for item in data_items if item[4] is not None]
fallback = sum(mapped) / len(mapped)

# A data net that does not switch in a cycle holds its capacitance to a rail through its driver, so it decouples
# the supply too. It is reported beside the decap and left out of the share.
idle = collections.Counter()
for net, driver_area, wire, loads, transitions in data_items:
    transitions = fallback if transitions is None else transitions
    charge[driver_area]["data"] += wire * volts * transitions
    idle[driver_area] += wire * max(0.0, 1 - transitions)
    for where, cap, _ in loads:
        charge[where]["data"] += cap * volts * transitions
        idle[where] += cap * max(0.0, 1 - transitions)

# Gaps, the runs of sites in a row that hold fill, decap or nothing
spare = {name for name, master in masters.items() if master["type"] == "CORE_SPACER"} | set(decaps)
rows_at = collections.defaultdict(list)
for row in rows:
    rows_at[row["box"][1]].append(row)
occupied = collections.defaultdict(list)
placed = collections.defaultdict(collections.Counter)
spare_sites = 0
for name, (master, box) in cells.items():
    if master in decaps:
        placed[cell_area[name]][master] += 1
    if master in spare:
        spare_sites += (box[2] - box[0]) // site
        continue
    for row in rows_at.get(box[1], []):
        if row["box"][0] <= box[0] < row["box"][2]:
            occupied[row["name"]].append(box)
            break

gap_widths = collections.defaultdict(collections.Counter)
expected = collections.defaultdict(collections.Counter)
left_as_fill = collections.Counter()
for row in rows:
    x = row["box"][0]
    gaps = []
    for box in sorted(occupied[row["name"]]):
        if box[0] > x:
            gaps.append((x, box[0]))
        x = max(x, box[2])
    if row["box"][2] > x:
        gaps.append((x, row["box"][2]))
    for low, high in gaps:
        where = area_of((low + high) / 2, (row["box"][1] + row["box"][3]) / 2)
        width = (high - low) // site
        gap_widths[where][width] += 1
        for name in by_width:
            count, width = divmod(width, decaps[name]["sites"])
            expected[where][name] += count
        left_as_fill[where] += width
gap_sites = sum(width * count for widths in gap_widths.values() for width, count in widths.items())

# Decap check in ngspice
output, _ = simulation.communicate()
(work / "decap_cells.log").write_text(output)
simulated = {int(k): float(value) * 1e15 for k, value in re.findall(r"^cap (\d+) ([-+\d.eE]+)", output, re.M)}
if simulation.returncode != 0 or len(simulated) != len(by_width):
    fail(f"the ngspice run of the decap cells failed, see {work / 'decap_cells.log'}")
for k, name in enumerate(by_width):
    decaps[name]["simulated_fF"] = simulated[k]
    if abs(simulated[k] - decaps[name]["fF"]) > SPICE_AGREEMENT * decaps[name]["fF"]:
        fail(f"{name}: {decaps[name]['fF']:.2f} fF from the gate oxide but {simulated[k]:.2f} fF in ngspice")


# Report
def decap_figures(counts):
    return (sum(count * decaps[cell]["area_um2"] for cell, count in counts.items()),
            sum(count * decaps[cell]["fF"] for cell, count in counts.items()) / 1e6)


def short(cell):
    return cell.split("__")[-1]


allowed = args.droop / 100 * volts
report = [f"Decap budget of {args.run} by floorplan area (estimates)", ""]
report.append(f"VDD {volts} V (nom_voltage of {pathlib.Path(args.liberty[0]).name}), allowed droop {args.droop:g}% "
              f"({1000 * allowed:.0f} mV), {args.clock[0]} period {period_ns:.3f} ns.")
report += ["", "Decap cells", ""]
report.append(f"{'cell':26} {'sites':>5} {'area um2':>9} {'gate um2':>9} {'oxide fF':>9} {'ngspice fF':>10} "
              f"{'fF/um2':>7}")
for name in by_width:
    decap = decaps[name]
    report.append(f"{name:26} {decap['sites']:5d} {decap['area_um2']:9.3f} {decap['gate_um2']:9.4f} "
                  f"{decap['fF']:9.2f} {decap['simulated_fF']:10.2f} {decap['fF'] / decap['area_um2']:7.2f}")
report.append("")
for model, figures in sorted(oxides.items()):
    report.append(f"{model}: toxe {figures['toxe_nm']:.3f} nm, epsrox {figures['epsrox']:g}, "
                  f"Cox {figures['fF_um2']:.3f} fF/um2 ({figures['file']})")
report.append(f"Gate area: W x L of each transistor with its gate on one rail and source and drain on the other "
              f"({pathlib.Path(args.cell_spice).name}). ngspice: AC at {frequency / 1e6:.0f} MHz, {volts} V bias.")
report.append("")

source = f"the activity of {pathlib.Path(args.activity).name}" if args.activity else \
    f"a uniform {args.uniform_activity:g} transitions a cycle"
report.append(f"Charge per {args.clock[0]} edge in pC: clock nets of {', '.join(args.clock)} switch at every edge, "
              f"{len(data_items)} data nets at {source}.")
if args.activity:
    report.append(f"{len(unmapped)} data nets without activity ({100 * unmapped_share:.2f}% of the data "
                  f"capacitance) take the mean, {fallback:.4f} transitions a cycle.")
report.append(f"{len(clock_nets)} clock nets, {len(sink_pins)} clock pins, {unextracted} nets with loads but no "
              f"extracted wire in {pathlib.Path(args.spef).name}.")
report.append("")
report.append(f"{'area':14} {'row um2':>10} {'clk pins':>8} {'pins pC':>8} {'net pC':>8} {'data pC':>8} "
              f"{'total pC':>9} {'placed nF':>9} {'expect nF':>9} {'share':>6} {'droop mV':>9} {'droop %':>7} "
              f"{'idle nF':>8}")
figures = []
empty = []
for name in order:
    if not row_area[name] and not charge[name]:
        empty.append(name)
        continue
    pins, network, data = (charge[name][kind] for kind in ("clock pins", "clock network", "data"))
    if pins + network + data <= 0:
        fail(f"no switching charge in the {name}")
    figures.append({"area": name, "row": row_area[name] / dbu ** 2, "sinks": sinks_by_area[name], "pins": pins,
                    "network": network, "data": data, "placed": decap_figures(placed[name])[1],
                    "expected": decap_figures(expected[name])[1], "idle": idle[name] / 1e3})
everything = {key: sum(line[key] for line in figures) for key in figures[0] if key != "area"}
everything["area"] = "all"
for line in figures + [everything]:
    line["total"] = line["pins"] + line["network"] + line["data"]
    line["share"] = line["expected"] * 1e3 * allowed / line["total"]
    held = line["expected"] + line["idle"]
    line["droop"] = line["total"] / (held * 1e3) if held else math.inf
    report.append(f"{line['area']:14} {line['row']:10.0f} {line['sinks']:8d} {line['pins']:8.2f} "
                  f"{line['network']:8.2f} {line['data']:8.2f} {line['total']:9.2f} {line['placed']:9.3f} "
                  f"{line['expected']:9.3f} {line['share']:6.2f} {1000 * line['droop']:9.0f} "
                  f"{100 * line['droop'] / volts:7.1f} {line['idle']:8.3f}")
report += [f"{name:14} no rows and no cells" for name in empty]
report.append("")
report.append("expect: decap that the gaps take; share: its charge at the allowed droop over the charge of an edge; "
              "droop: that charge over the expected decap and the idle capacitance; idle: data nets that do not switch in a cycle.")
report += ["", "Decap placed in the database", ""]
for name in order:
    if placed[name]:
        area_um2, nF = decap_figures(placed[name])
        report.append(f"{name:14} " + ", ".join(f"{placed[name][cell]} {short(cell)}" for cell in by_width
                                                 if placed[name][cell]) + f": {area_um2:.0f} um2, {nF:.3f} nF")
if not any(placed.values()):
    report.append("none: fill cells alone")

report += ["", f"Gaps by width in sites, and the decap that fills them largest first ({gap_sites} sites in gaps, "
           f"{gap_sites - spare_sites} of them empty)", ""]
bins = [(1, 2), (3, 3), (4, 5), (6, 7), (8, 11), (12, 23), (24, None)]
labels = [f"{low}+" if high is None else f"{low}" if high == low else f"{low}-{high}" for low, high in bins]
report.append(f"{'area':14} " + " ".join(f"{label:>6}" for label in labels) + "  "
              + " ".join(f"{short(cell):>9}" for cell in by_width) + f" {'fill':>6} {'decap um2':>9} {'nF':>6}")
for name in order:
    if gap_widths[name]:
        counts = [sum(n for width, n in gap_widths[name].items() if low <= width and (high is None or width <= high))
                  for low, high in bins]
        report.append(f"{name:14} " + " ".join(f"{count:6d}" for count in counts) + "  "
                      + " ".join(f"{expected[name][cell]:9d}" for cell in by_width) + f" {left_as_fill[name]:6d} "
                      + "{:9.0f} {:6.3f}".format(*decap_figures(expected[name])))
report.append("fill: sites left to fill cells, in gaps narrower than the smallest decap or beside one.")



# Tables for the plan
def rst_table(head, body):
    widths = [max(len(text) for text in column) for column in zip(head, *body)]
    rule = " ".join("=" * width for width in widths)
    lines = ["", rule, " ".join(f"{t:{w}}" for t, w in zip(head, widths)).rstrip(), rule]
    for line in body:
        lines.append(" ".join(f"{t:{w}}" if k == 0 else f"{t:>{w}}" for k, (t, w) in enumerate(zip(line, widths))))
    return lines + [rule]


report += ["", "Tables for the plan"]
report += rst_table(["area", "clock pins (pC)", "clock network (pC)", "data (pC)", "decap (nF)", "share", "droop (mV)"],
                    [[line["area"], f"{line['pins']:.1f}", f"{line['network']:.1f}", f"{line['data']:.1f}",
                      f"{line['expected']:.2f}", f"{line['share']:.2f}", f"{1000 * line['droop']:.0f}"]
                     for line in figures + [everything]])
smallest = decaps[by_width[-1]]["sites"]
gap_rows = []
for name in [line["area"] for line in figures]:
    narrow = sum(count for width, count in gap_widths[name].items() if width < smallest)
    wide = sum(count for width, count in gap_widths[name].items() if width >= smallest)
    gap_rows.append([name, narrow, wide, *(expected[name][cell] for cell in by_width),
                     decap_figures(expected[name])[0]])
gap_rows.append(["all", *(sum(row[k] for row in gap_rows) for k in range(1, len(gap_rows[0])))])
report += rst_table(["area", f"gaps under {smallest} sites", "other gaps", *(short(cell) for cell in by_width),
                     "decap (um2)"],
                    [[row[0], *(f"{value:,}" for value in row[1:-1]), f"{row[-1]:,.0f}"] for row in gap_rows])
report += ["", f"decap budget: done in {time.monotonic() - started:.0f} s"]
text = "\n".join(report) + "\n"
pathlib.Path(args.out).write_text(text)
print(text, end="")
