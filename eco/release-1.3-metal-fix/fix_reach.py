# Reach of the error counters' bits over the spare cells of the base layers
#
# Run by openroad -python on the routed DEF of the base layers. For each bit of the five error counters that the
# flags' compares read (all 16 of the counters that add one, bits 15 to 4 of the late and invalid counts), it takes
# the strongest net that carries the bit (the register's output or a buffered or inverted copy of it) and finds the
# spare gates that a new load on that net can reach within the slew limit at ss. The assumptions are the kindest
# that the layout allows, so that a bit shown out of reach of a cluster is out of it:
# - the limit is 0.75 ns at ss, from Liberty's transition tables at an input slew of 0.1 ns;
# - the net already carries 0.235 fF a micron of its routed wire (as run 15's sign-off parasitics give it) and
#   2 fF a pin; the new load adds 0.20 fF a micron of the distance from the nearest pin the net already has, and
#   2 fF.
# It prints each bit that reaches three clusters or fewer, and for each such cluster how many bits rely on it, how
# many logic gates it holds, and how many of them the fix given by --edits takes for other work than the
# compares' first gates. The last figure is a matching: how many bits can each take an input of a distinct gate in
# reach at once, counting two inputs a gate and one a buffer or inverter.

import argparse
import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

parser = argparse.ArgumentParser()
parser.add_argument("--edits", required=True, help="the fix's pin changes, as flow/fix_patch.py writes them")
parser.add_argument("--out", required=True)
args = parser.parse_args()

SLEW_NS, INPUT_SLEW_NS, NEW_FF, ROUTED_FF, PIN_FF = 0.75, 0.1, 0.20, 0.235, 2.0
COUNTERS = [("late", r"u_commit/late_count_q\[(\d+)\]", 4), ("forced", r"u_commit/forced_count_q\[(\d+)\]", 0),
            ("fire_drop", r"u_commit/fire_drop_count_q\[(\d+)\]", 0),
            ("timeout", r"u_commit/timeout_count_q\[(\d+)\]", 0), ("invalid", r"invalid_count\[(\d+)\]", 4)]
SLOTS = {"nand2": 2, "nor2": 2, "and2": 2, "or2": 2, "mux2": 2, "inv": 1, "buf": 1}
LOGIC = ("nand2", "nor2", "and2", "or2", "mux2", "xor2", "inv")


def fail(message):
    sys.exit(f"fix reach: {message}")


tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["BASE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()
with open(os.environ["SLOW_LIB"]) as liberty:
    LIBERTY = liberty.read()
limits = {}


def load_limit(master):
    """The load in fF at which the cell's output slews in SLEW_NS, at an input slew of INPUT_SLEW_NS."""
    if master not in limits:
        start = LIBERTY.find(f'cell ("{master}")')
        if start < 0:
            fail(f"no Liberty cell {master}")
        body = LIBERTY[start:LIBERTY.find("\n    cell (", start + 10)]
        worst = None
        for match in re.finditer(r'(rise|fall)_transition \("\w+"\) \{\s*index_1\("([^"]*)"\);\s*index_2\("([^"]*)"\);'
                                 r'\s*values\((.*?)\);', body, re.S):
            slews = [float(x) for x in match.group(2).split(",")]
            loads = [float(x) for x in match.group(3).split(",")]
            rows = [[float(x) for x in row.split(",")] for row in re.findall(r'"([^"]*)"', match.group(4))]
            k = max(i for i in range(len(slews) - 1) if slews[i] <= INPUT_SLEW_NS)
            t = (INPUT_SLEW_NS - slews[k]) / (slews[k + 1] - slews[k])
            row = [rows[k][i] * (1 - t) + rows[k + 1][i] * t for i in range(len(loads))]
            limit = 0.0 if row[0] > SLEW_NS else loads[-1]
            for i in range(len(loads) - 1):
                if row[i] <= SLEW_NS <= row[i + 1]:
                    limit = loads[i] + (SLEW_NS - row[i]) * (loads[i + 1] - loads[i]) / (row[i + 1] - row[i])
                    break
            worst = limit if worst is None else min(worst, limit)
        if worst is None:
            fail(f"no transition tables for {master}")
        limits[master] = worst * 1000
    return limits[master]


def place(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def driver_of(net):
    return next((term for term in net.getITerms() if term.isOutputSignal()), None)


FOLLOWED = re.compile(r"sky130_fd_sc_hd__(clk)?(buf|inv)_\d+$")


def copies(net):
    found, todo = [net], [net]
    while todo:
        current = todo.pop()
        for term in current.getITerms():
            if term.isInputSignal() and FOLLOWED.match(term.getInst().getMaster().getName()):
                output = next(t for t in term.getInst().getITerms() if t.isOutputSignal()).getNet()
                if output is not None and output.getName() not in {n.getName() for n in found}:
                    found.append(output)
                    todo.append(output)
    return found


# Spare gates with their input slots
slots, logic = [], collections.Counter()
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_\d+$", inst.getName())
    if not match:
        continue
    kind = re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", inst.getMaster().getName())
    cluster = int(match.group(1))
    if kind in LOGIC:
        logic[cluster] += 1
    for slot in range(SLOTS.get(kind, 0)):
        slots.append((inst.getName(), cluster, place(inst)))
if not slots:
    fail("the layout has no spare gates")

# The spare gates that the fix takes, and for what: a gate whose inputs include a counter bit's net is a
# compare's first gate
bit_nets, rows = {}, []
for label, pattern, low in COUNTERS:
    found = {}
    for inst in block.getInsts():
        match = re.fullmatch(pattern + r"\S*", inst.getName().replace("\\", ""))
        if match:
            found[int(match.group(1))] = inst
    if sorted(found) != list(range(16)):
        fail(f"{label}: registers {sorted(found)}")
    for bit in range(low, 16):
        sources = []
        for net in copies(found[bit].findITerm("Q").getNet()):
            bit_nets[net.getName()] = (label, bit)
            terms = [term for term in net.getITerms() if not term.getInst().getMaster().isBlock()]
            wire = net.getWire()
            if wire is None:
                fail(f"{net.getName()} has no routed wire")
            load = PIN_FF * (len(terms) - 1) + ROUTED_FF * wire.getLength() / dbu
            budget = load_limit(driver_of(net).getInst().getMaster().getName()) - load - PIN_FF
            sources.append(([place(term.getInst()) for term in terms], budget))
        reach = [index for index, (_, _, where) in enumerate(slots)
                 if any(budget > 0 and NEW_FF * min(distance(point, where) for point in points) <= budget
                        for points, budget in sources)]
        radius = max(budget for _, budget in sources) / NEW_FF
        rows.append((label, bit, radius, reach))

taken, first = set(), set()
with open(args.edits) as edits:
    for line in edits:
        if line.startswith("#") or not line.strip():
            continue
        kind, inst, pin, net = line.rstrip("\n").split("\t")
        if inst.startswith("spare_") and kind in ("input", "output"):
            taken.add(inst)
            if kind == "input" and net in bit_nets:
                first.add(inst)
if not taken:
    fail(f"{args.edits} takes no spare cell")
other = collections.Counter(int(re.match(r"spare_(\d+)_", inst).group(1)) for inst in taken - first
                            if re.sub(r"^sky130_fd_sc_hd__|_\d+$", "", block.findInst(inst).getMaster().getName())
                            in LOGIC)

# Bits that can take distinct inputs at once (augmenting paths)
owner = {}


def augment(row, seen):
    for index in rows[row][3]:
        if index not in seen:
            seen.add(index)
            if index not in owner or augment(owner[index], seen):
                owner[index] = row
                return True
    return False


matched = sum(augment(row, set()) for row in range(len(rows)))

with open(args.out, "w") as out:
    out.write("# Generated by scripts/fix_reach.py from the base layers' routed DEF and the fix's pin changes\n")
    out.write(f"fix reach: slew {SLEW_NS} ns at ss from an input slew of {INPUT_SLEW_NS} ns; {ROUTED_FF} fF/um of "
              f"routed wire, {NEW_FF} fF/um new, {PIN_FF} fF a pin\n")
    relied = collections.Counter()
    for label, bit, radius, reach in rows:
        clusters = sorted({slots[index][1] for index in reach})
        if len(clusters) <= 3:
            relied.update(clusters)
            out.write(f"fix reach: {label}[{bit}] reaches {radius:.0f} um, clusters {clusters}\n")
    for cluster in sorted(relied):
        out.write(f"fix reach: cluster {cluster}: {relied[cluster]} bits reach it and at most two other clusters; "
                  f"{logic[cluster]} logic gates, of which the fix takes {other[cluster]} for other work than "
                  f"the compares' first gates\n")
    out.write(f"fix reach: {len(rows)} bits, {matched} of them can take distinct gate inputs in reach at once\n")
print(open(args.out).read(), end="")
