#!/usr/bin/env python3
"""Holds a placed DEF and the flow's settings to the floorplan and scan targets of the plan.

Every miss is printed, and the exit code is 1 if there is any.
"""

import argparse
import collections
import math
import os
import re
import sys

import spare_groups
from spare_groups import InputError, spare_cell, statements

parser = argparse.ArgumentParser()
parser.add_argument("--def", dest="def_file", required=True)
parser.add_argument("--settings", required=True, help="flow/settings.mk")
parser.add_argument("--netlist", help="synthesized netlist, to find the synchronizers by module")
parser.add_argument("--chains", type=int, default=24)
parser.add_argument("--groups", help="groups of registers that want spare gates near them, over SPARE_GROUPS")
args = parser.parse_args()

misses = []


def miss(text):
    misses.append(text)
    print(f"MISS  {text}")


def good(text):
    print(f"ok    {text}")


def unreadable(text):
    miss(f"input: {text}")
    print(f"{len(misses)} missed")
    sys.exit(1)


# Settings
try:
    settings = spare_groups.read_settings(args.settings)
except InputError as error:
    unreadable(error)


def number(name):
    return float(settings[name])


# LEF sizes and DEF
try:
    sizes = {}
    for name in ("KIT_CELL_LEF", "KIT_SRAM_LEF"):
        if name not in settings:
            raise InputError(f"{args.settings} sets no {name}")
        sizes.update(spare_groups.lef_sizes(settings[name]))
    text = spare_groups.read_text(args.def_file)
    units = spare_groups.def_units(text, args.def_file)
    components = spare_groups.read_components(text, units, args.def_file)
except InputError as error:
    unreadable(error)
sram = settings["SRAM"]


def section(name):
    return spare_groups.section(text, name)


die = [int(value) / units for value in re.search(r"DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", text).groups()]
rows = [(int(x), int(y), int(count) * int(step), site)
        for site, x, y, count, step in re.findall(r"^ROW \S+ (\S+) (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0", text, re.M)]
row_height = sizes.get("sky130_fd_sc_hd__tapvpwrvgnd_1", (0.46, 2.72))[1]
core = [min(x for x, _, _, _ in rows) / units, min(y for _, y, _, _ in rows) / units,
        max(x + width for x, _, width, _ in rows) / units, max(y for _, y, _, _ in rows) / units + row_height] if rows else die

pins = {}
for statement in statements(section("PINS")):
    name = statement.split()[1].replace("\\", "")
    layer = re.search(r"\+ LAYER (\S+)", statement)
    place = re.search(r"\+ (PLACED|FIXED) \( (-?\d+) (-?\d+) \)", statement)
    net = re.search(r"\+ NET (\S+)", statement)
    pins[name] = {"layer": layer.group(1) if layer else None,
                  "x": int(place.group(2)) / units if place else None,
                  "y": int(place.group(3)) / units if place else None,
                  "net": net.group(1).replace("\\", "") if net else None}

nets = {}
for statement in statements(section("NETS")):
    name = statement.split()[1].replace("\\", "")
    terms = [(inst.replace("\\", ""), pin) for inst, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])]
    layers = set(re.findall(r"(?:ROUTED|NEW) (\w+)", statement))
    nets[name] = {"terms": terms, "layers": layers}

blockages = []
for statement in statements(section("BLOCKAGES")):
    if "PLACEMENT" in statement:
        for box in re.findall(r"RECT \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)", statement):
            blockages.append(([int(value) / units for value in box], "SOFT" in statement))


def size_of(component):
    return spare_groups.size_of(component, sizes)


def box_of(component):
    return spare_groups.box_of(component, sizes)


def overlap(a, b):
    return min(a[2], b[2]) > max(a[0], b[0]) and min(a[3], b[3]) > max(a[1], b[1])


# Outline
die_width, die_height = die[2] - die[0], die[3] - die[1]
aspect = max(die_width, die_height) / min(die_width, die_height)
die_mm2 = die_width * die_height / 1e6
if aspect > number("MAX_ASPECT") + 1e-6:
    miss(f"outline: aspect {aspect:.3f} over {settings['MAX_ASPECT']}")
else:
    good(f"outline: aspect {aspect:.3f}")
if die_mm2 >= 7.0:
    miss(f"outline: die of {die_mm2:.3f} mm2, not under 7 mm2")
else:
    good(f"outline: die of {die_mm2:.3f} mm2")

# Banks
halo = number("MACRO_HALO")
banks = {}
for name, component in components.items():
    if component["master"] == sram:
        found = re.fullmatch(r"u_bank_(\d+)/u_sram|(?:.*\.)?g_port\[(\d+)\]\.u_bank/u_sram", name)
        if not found:
            miss(f"banks: SRAM {name} is not inside a bank wrapper")
            continue
        banks[int(found.group(1) or found.group(2))] = component
if sorted(banks) != list(range(12)):
    miss(f"banks: found {sorted(banks)}, expected banks 0 to 11")
else:
    good("banks: twelve SRAMs, banks 0 to 11")
for index, bank in sorted(banks.items()):
    row = index // 3
    wanted = "FS" if row < 2 else "N"
    if bank["orient"] != wanted:
        miss(f"banks: bank {index} is {bank['orient']}, expected {'MX' if wanted == 'FS' else 'R0'} ({wanted})")
    if bank["status"] not in ("FIXED", "FIRM"):
        miss(f"banks: bank {index} is {bank['status']}, not fixed")
    if round(bank["x"] * units) % 5 or round(bank["y"] * units) % 5:
        miss(f"banks: bank {index} is off the 5 nm manufacturing grid")
    top = box_of(bank)[3]
    offset = top % 6.9
    if not 0.5 <= offset <= 1.1:
        miss(f"banks: bank {index} has its top edge {offset:.2f} um above a multiple of 6.9 um, not about 0.8")
    if not all(core[0] <= a <= core[2] and core[1] <= b <= core[3] for a, b in zip(box_of(bank)[0::2], box_of(bank)[1::2])):
        miss(f"banks: bank {index} is not inside the core")
if len(banks) == 12:
    for index in range(12):
        row, column = index // 3, index % 3
        if column and banks[index]["x"] <= banks[index - 1]["x"]:
            miss(f"banks: bank {index} is not east of bank {index - 1}")
        if row and banks[index]["y"] >= banks[index - 3]["y"]:
            miss(f"banks: bank {index} is not south of bank {index - 3}")
        if column:
            gap = box_of(banks[index])[0] - box_of(banks[index - 1])[2]
            if gap < number("COLUMN_GAP") - 0.5:
                miss(f"banks: gap of {gap:.1f} um between banks {index - 1} and {index}, under {settings['COLUMN_GAP']}")
    if not [text for text in misses if text.startswith("banks")]:
        good("banks: rows, columns, gaps, orientations (north MX, south R0) and top edges as planned")

# Keep-outs
macro_boxes = [box_of(bank) for bank in banks.values()]
halo_boxes = [[a - halo, b - halo, c + halo, d + halo] for a, b, c, d in macro_boxes]
for index, box in enumerate(halo_boxes):
    covered = any(not soft and all(abs(u - v) < 0.01 or (u <= v if k < 2 else u >= v) for k, (u, v) in enumerate(zip(blockage, box)))
                  for blockage, soft in blockages)
    if not covered:
        miss(f"keep-outs: no hard placement blockage covers bank {sorted(banks)[index]} and its {halo} um halo")
intruders = [name for name, component in components.items()
             if component["master"] != sram and component["status"] != "UNPLACED"
             and any(overlap(box_of(component), box) for box in halo_boxes)]
if intruders:
    miss(f"keep-outs: {len(intruders)} cells inside a bank's halo, such as {intruders[0]}")
unplaced = [name for name, component in components.items() if component["status"] == "UNPLACED"]
if unplaced:
    miss(f"placement: {len(unplaced)} cells unplaced, such as {unplaced[0]}")
if not [text for text in misses if text.startswith(("keep-outs", "placement"))]:
    good(f"keep-outs: every bank and its {halo:g} um halo blocked and free of cells")

# Utilization of the area outside macros and halos
cell_area = sum(size_of(component)[0] * size_of(component)[1] for component in components.values()
                if component["master"] != sram and not component["master"].startswith(("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap")))
free_area = (core[2] - core[0]) * (core[3] - core[1]) - sum((c - a) * (d - b) for a, b, c, d in halo_boxes)
utilization = cell_area / free_area if free_area > 0 else 1.0
# Spares are counted apart. Taps and placement's repair added 11.6 points in run 13 and 11.9 once the spares were
# in, so a placement more than 13 points over its start has repair that ran away.
spare_area = sum(size_of(component)[0] * size_of(component)[1] for name, component in components.items()
                 if spare_cell(name))
spare_share = spare_area / free_area if free_area > 0 else 0.0
start = number("PLACE_UTILIZATION")
low, high = start - 0.05, start + 0.13
if not low <= utilization - spare_share <= high:
    miss(f"utilization: {100 * utilization:.1f}% of the area outside macros and halos, {100 * (utilization - spare_share):.1f}% "
         f"without the spares, outside {100 * low:.0f} to {100 * high:.0f}%")
else:
    good(f"utilization: {100 * utilization:.1f}% of the area outside macros and halos (start {100 * start:.0f}%, "
         f"{100 * spare_share:.1f} points of spares, {100 * (utilization - spare_share - start):.1f} of taps and repair, "
         f"at most {100 * (high - start):.0f})")

# Pins
SIDES = [
    ("west", r"rcv_.*|rx_clk|rx_rst_n|wave_in_.*"),
    ("east", r"st_.*|wave_out_.*"),
    ("north", r"ahb_.*|hclk|hresetn|fire_.*|core_clk|core_rst_n"),
    ("south", r"scan_.*"),
]
LAYERS = {"west": settings["PIN_LAYER_WEST_EAST"], "east": settings["PIN_LAYER_WEST_EAST"],
          "north": settings["PIN_LAYER_NORTH_SOUTH"], "south": settings["PIN_LAYER_NORTH_SOUTH"]}


def side_of(pin):
    distances = {"west": pin["x"] - die[0], "east": die[2] - pin["x"], "south": pin["y"] - die[1], "north": die[3] - pin["y"]}
    return min(distances, key=distances.get)


wrong_side = []
wrong_layer = []
for name, pin in pins.items():
    if name in ("VDD", "VSS"):
        continue
    wanted = next((side for side, pattern in SIDES if re.fullmatch(pattern, re.sub(r"\[\d+\]$", "", name))), None)
    if wanted is None:
        miss(f"pins: {name} belongs to no edge of the plan")
        continue
    if pin["x"] is None:
        miss(f"pins: {name} is not placed")
        continue
    if side_of(pin) != wanted:
        wrong_side.append(f"{name} on {side_of(pin)}")
    if pin["layer"] != LAYERS[wanted]:
        wrong_layer.append(f"{name} on {pin['layer']}")
if wrong_side:
    miss(f"pins: {len(wrong_side)} on the wrong edge, such as {wrong_side[0]}")
PLANNED = {"west": 731, "east": 388, "north": 183, "south": 51}
for side, count in PLANNED.items():
    found = sum(1 for name, pin in pins.items() if name not in ("VDD", "VSS") and pin["x"] is not None and side_of(pin) == side)
    if found != count:
        miss(f"pins: {found} on the {side} edge, the plan has {count}")
if wrong_layer:
    miss(f"pins: {len(wrong_layer)} on the wrong layer, such as {wrong_layer[0]}")
ports = [[pins.get(f"rcv_data[{48 * port + bit}]") for bit in range(48)] for port in range(12)]
if all(all(pin and pin["y"] is not None for pin in group) for group in ports):
    heights = [sum(pin["y"] for pin in group) / 48 for group in ports]
    if any(later >= earlier for earlier, later in zip(heights, heights[1:])):
        miss("pins: receiver ports do not run from 0 in the north to 11 in the south")
clock = pins.get("core_clk")
if clock and clock["x"] is not None and abs(clock["x"] - (die[0] + die[2]) / 2) > 5.0:
    miss(f"pins: core_clk at x = {clock['x']:.1f} um, not at the middle of the north edge")
if not [text for text in misses if text.startswith("pins")]:
    good(f"pins: {len(pins) - 2} on their edges and layers, receiver ports in order, core_clk at mid north")

# Routing layers
layer_order = ["li1", "met1", "met2", "met3", "met4", "met5"]
low_layer, high_layer = settings["MIN_ROUTING_LAYER"], settings["MAX_ROUTING_LAYER"]
if (low_layer, high_layer) != ("met1", "met4"):
    miss(f"routing: signal layers set to {low_layer} to {high_layer}, not met1 to met4")
above = [name for name, net in nets.items() if any(layer in net["layers"] for layer in layer_order[layer_order.index(high_layer) + 1:])]
if above:
    miss(f"routing: {len(above)} signal nets above {high_layer}, such as {above[0]}")
pins_above = [name for name, pin in pins.items() if name not in ("VDD", "VSS") and pin["layer"] in ("met5",)]
if pins_above:
    miss(f"routing: {len(pins_above)} signal pins on met5")
if not [text for text in misses if text.startswith("routing")]:
    good(f"routing: signals on {low_layer} to {high_layer}")

# Scan chains
OUTPUTS = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
driver = {}
loads = collections.defaultdict(list)
net_of = {}
for name, net in nets.items():
    for inst, pin in net["terms"]:
        net_of[(inst, pin)] = name
        if inst == "PIN":
            continue
        if pin in OUTPUTS or re.match(r"dout\d", pin):
            driver[name] = (inst, pin)
        else:
            loads[name].append((inst, pin))
port_net = {name: pin["net"] for name, pin in pins.items()}
flops = {name for name, component in components.items()
         if re.match(r"sky130_fd_sc_hd__sdf", component["master"]) and not spare_cell(name)}


def domain_of(flop):
    pin = "CLK_N" if (flop, "CLK_N") in net_of else "CLK"
    net = net_of.get((flop, pin))
    for _ in range(64):
        if net is None:
            return None
        inputs = [name for name, pin in pins.items() if pin["net"] == net and name in port_clocks]
        if inputs:
            return inputs[0]
        if net not in driver:
            return None
        inst, _ = driver[net]
        master = components[inst]["master"]
        follow = "CLK" if "dlclkp" in master else "A0" if "mux2" in master else "A"
        net = net_of.get((inst, follow))
    return None


port_clocks = {"core_clk", "rx_clk", "hclk", "scan_clk"}
synchronizer_first = set()
if args.netlist:
    sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "flow"))
    import netlist as reader
    modules = reader.read(args.netlist)
    for owner, leaves in reader.leaves_under(modules, "pastel_ppf", {"sync_2ff", "reset_sync"}).items():
        members = [path for path, _ in leaves if path in flops]
        q_nets = {net_of.get((path, "Q")): path for path in members}
        for path in members:
            source = q_nets.get(net_of.get((path, "D")))
            if source:
                synchronizer_first.add(source)

BUFFER = re.compile(r"sky130_fd_sc_hd__(buf|bufbuf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
pin_nets = collections.defaultdict(set)
for name, pin in pins.items():
    pin_nets[pin["net"]].add(name)


def port_behind(net):
    """The input port that drives a net through buffers and inverters, and whether it arrives inverted."""
    inverted = False
    for _ in range(64):
        if net is None:
            return None
        ports = [name for name in pin_nets.get(net, set()) if name not in ("VDD", "VSS")]
        if ports:
            return ports[0], inverted
        if net not in driver:
            return None
        inst, _ = driver[net]
        master = components[inst]["master"]
        if not BUFFER.match(master):
            return None
        inverted ^= bool(re.search(r"__(clk)?inv", master))
        net = net_of.get((inst, "A"))
    return None


def reached(net):
    """Scan data inputs and ports that a net reaches, through the buffers and inverters that repair put in."""
    scan_inputs, ports, todo, done = [], set(), [net], set()
    while todo:
        current = todo.pop()
        if current is None or current in done:
            continue
        done.add(current)
        ports |= pin_nets.get(current, set())
        for inst, pin in loads.get(current, []):
            if pin == "SCD":
                scan_inputs.append(inst)
            elif pin == "A" and BUFFER.match(components[inst]["master"]):
                todo.append(net_of.get((inst, "X"), net_of.get((inst, "Y"))))
            elif pin in ("A", "B") and re.match(r"sky130_fd_sc_hd__and2_\d+$", components[inst]["master"]) \
                    and port_behind(net_of.get((inst, "B" if pin == "A" else "A"))) == ("scan_mode", False):
                todo.append(net_of.get((inst, "X")))
    return scan_inputs, ports


chains = []
seen = set()
for index in range(args.chains):
    chain = []
    net = port_net.get(f"scan_in[{index}]")
    ends = False
    while net is not None:
        next_flops, ports = reached(net)
        if chain and f"scan_out[{index}]" in ports:
            ends = True
        if len(next_flops) != 1:
            break
        flop = next_flops[0]
        if flop in seen:
            miss(f"scan: chain {index} runs into {flop} twice")
            break
        seen.add(flop)
        chain.append(flop)
        net = net_of.get((flop, "Q"))
    if not chain or not ends:
        miss(f"scan: chain {index} does not run from scan_in[{index}] to scan_out[{index}]")
    chains.append(chain)
if len(flops - seen):
    miss(f"scan: {len(flops - seen)} scan flip-flops in no chain, such as {sorted(flops - seen)[0]}")
plain_flops = [name for name, component in components.items() if re.match(r"sky130_fd_sc_hd__(df|edf)", component["master"])]
if plain_flops:
    miss(f"scan: {len(plain_flops)} flip-flops without scan, such as {plain_flops[0]}")
lengths = collections.defaultdict(list)
for index, chain in enumerate(chains):
    clocks = {domain_of(flop) for flop in chain}
    if not chain:
        continue
    if len(clocks) != 1 or None in clocks:
        miss(f"scan: chain {index} spans the clocks {sorted(str(clock) for clock in clocks)}")
    elif chain:
        lengths[clocks.pop()].append(len(chain))
    if chain and chain[-1] in synchronizer_first:
        miss(f"scan: chain {index} ends on the synchronizer's first stage {chain[-1]}")
for clock, values in sorted(lengths.items()):
    if (max(values) - min(values)) > 0.10 * max(values):
        miss(f"scan: {clock} chains of {min(values)} to {max(values)} flip-flops, not within 10%")
enable = port_net.get("scan_en")
enable_loads = len(loads.get(enable, [])) if enable else 0
if enable is None or enable_loads > 64:
    miss(f"scan: scan_en drives {enable_loads} pins straight from its port, not a buffer tree")
if not [text for text in misses if text.startswith("scan")]:
    summary = ", ".join(f"{clock} {len(values)} of {min(values)} to {max(values)}" for clock, values in sorted(lengths.items()))
    good(f"scan: {len(chains)} chains ({summary}), scan_en on a tree of {enable_loads} first loads")

# Spare cells
# Every cluster holds its tie cell and the cells of SPARE_CELLS on the grid or of GROUP_SPARE_CELLS beside a group,
# its inputs are tied to its own tie cell (clock pins to a clock), its outputs are open, and every other cell has
# a cluster of either kind within SPARE_REACH um
clusters = spare_groups.clusters_of(components, sizes)


def cluster_kind(cluster):
    return "group" if cluster.group else "grid"


def label_of(cluster):
    return spare_groups.cluster_label(cluster.group, cluster.number)


contents = {}
for kind, setting in (("grid", "SPARE_CELLS"), ("group", "GROUP_SPARE_CELLS")):
    if setting in settings:
        contents[kind] = collections.Counter(settings[setting].split() + [spare_groups.TIE])
    elif any(cluster_kind(cluster) == kind for cluster in clusters.values()):
        miss(f"spares: {args.settings} sets no {setting} for the {kind} clusters")
reach = number("SPARE_REACH")
if not clusters:
    miss("spares: no spare cell clusters")
numbers = collections.defaultdict(list)
for cluster in clusters.values():
    numbers[cluster.number].append(cluster.prefix)
for value, prefixes in sorted(numbers.items()):
    if len(prefixes) > 1:
        miss(f"spares: clusters {' and '.join(sorted(prefixes))} share the number {value}")
ordered = sorted(clusters.values(), key=lambda cluster: (cluster.number, cluster.prefix))
for cluster in ordered:
    wanted = contents.get(cluster_kind(cluster))
    found = collections.Counter(components[name]["master"] for name in cluster.members)
    if wanted is not None and found != wanted:
        lacking = sorted((wanted - found).elements())
        extra = sorted((found - wanted).elements())
        miss(f"spares: cluster {label_of(cluster)} lacks {lacking or 'nothing'} and has {extra or 'nothing'} besides")
    boxes = [box_of(components[name]) for name in cluster.members]
    spread = max(max(abs((box[0] + box[2]) / 2 - cluster.middle[0]), abs((box[1] + box[3]) / 2 - cluster.middle[1]))
                 for box in boxes)
    if spread > 40.0:
        miss(f"spares: cluster {label_of(cluster)} spreads {spread:.1f} um from its middle")
untied = []
driven = []
clocked = set()
for name, net in nets.items():
    for inst, pin in net["terms"]:
        cell = spare_cell(inst)
        if not cell or cell.member == "tie":
            continue
        if pin in OUTPUTS:
            if len(net["terms"]) > 1:
                driven.append(f"{inst}/{pin}")
        elif pin == "CLK":
            if name in driver and not spare_groups.spare_net(name):
                clocked.add(inst)
        elif name not in (f"{cell.prefix}_low", f"{cell.prefix}_high"):
            untied.append(f"{inst}/{pin}")
inputs_tied = collections.Counter()
for name, net in nets.items():
    if spare_groups.spare_net(name):
        prefix = name.rsplit("_", 1)[0]
        inputs_tied[prefix] += sum(1 for inst, pin in net["terms"] if spare_cell(inst) and pin not in OUTPUTS)
for cluster in ordered:
    if inputs_tied[cluster.prefix] == 0:
        untied.append(f"every input of cluster {label_of(cluster)}")
unclocked = sorted(name for cluster in ordered for name in cluster.members
                   if re.match(r"sky130_fd_sc_hd__sdf", components[name]["master"]) and name not in clocked)
if unclocked:
    miss(f"spares: {len(unclocked)} spare flip-flops on no clock, such as {unclocked[0]}")
if untied:
    miss(f"spares: {len(untied)} inputs not tied to their cluster's tie cell, such as {untied[0]}")
if driven:
    miss(f"spares: {len(driven)} outputs of spare cells drive a net, such as {driven[0]}")
far = []
worst = 0.0
physical = ("sky130_fd_sc_hd__fill", "sky130_fd_sc_hd__decap", "sky130_fd_sc_hd__tap")
middles = [cluster.middle for cluster in ordered]
for name, component in components.items():
    if component["master"] == sram or component["master"].startswith(physical) or spare_cell(name) or not middles:
        continue
    x, y = (lambda box: ((box[0] + box[2]) / 2, (box[1] + box[3]) / 2))(box_of(component))
    nearest = min(math.hypot(x - a, y - b) for a, b in middles)
    worst = max(worst, nearest)
    if nearest > reach:
        far.append((nearest, name))
if far:
    distance, name = max(far)
    miss(f"spares: {len(far)} cells farther than {reach:g} um from a cluster, such as {name} at {distance:.0f} um")
if not [text for text in misses if text.startswith("spares")]:
    grid = [cluster.middle for cluster in ordered if not cluster.group]
    beside = [cluster for cluster in ordered if cluster.group]
    pairs = [min(math.hypot(a - c, b - d) for k, (c, d) in enumerate(grid) if k != j)
             for j, (a, b) in enumerate(grid)] if len(grid) > 1 else [0.0]
    size = {kind: sum(wanted.values()) for kind, wanted in contents.items()}
    group_part = (f"{len(beside)} of {size['group']} beside {len({cluster.group for cluster in beside})} groups"
                  if beside else "none beside groups")
    good(f"spares: {len(grid)} clusters of {size.get('grid', 0)} cells on the grid and {group_part} "
         f"({sum(len(cluster.members) for cluster in ordered)} in all), nearest neighbours on the grid {min(pairs):.0f} "
         f"to {max(pairs):.0f} um apart, every cell within {worst:.0f} um of one (at most {reach:g})")

# Spare groups
# Every register of a group has at least its minimum of spare gates, of clusters of either kind, within the
# group's radius of its centre
groups_path = args.groups or settings.get("SPARE_GROUPS")
results = []
try:
    if not groups_path:
        raise InputError(f"{args.settings} sets no SPARE_GROUPS and --groups is not given")
    groups = spare_groups.read_groups(groups_path)
    results = spare_groups.reach(groups, components, sizes)[0]
except InputError as error:
    miss(f"spare groups: {error}")
else:
    defined = {group.name for group in groups}
    for cluster in ordered:
        if cluster.group and cluster.group not in defined:
            miss(f"spare groups: cluster {label_of(cluster)} stands beside {cluster.group}, a group that "
                 f"{groups_path} does not define")
for result in results:
    group = result.group
    for pattern in result.unmatched:
        miss(f"spare groups: {group.name}: {pattern} matches no register")
    for shortfall in result.shortfalls:
        register, count = shortfall.lacking[0]
        miss(f"spare groups: {group.name}: {len(shortfall.lacking)} of {len(result.registers)} registers have fewer "
             f"than {shortfall.term.text} within {group.radius:g} um, such as {register} with {count}")
    if not result.unmatched and not result.shortfalls:
        least = ", ".join(f"{'+'.join(term.kinds)} {result.least(term.kinds)}" for term in group.minimum)
        good(f"spare groups: {group.name}: {len(result.registers)} registers, the least within {group.radius:g} um "
             f"{least} (minimum {' '.join(term.text for term in group.minimum)})")

print(f"{len(misses)} missed" if misses else "floorplan and scan targets met")
sys.exit(1 if misses else 0)
