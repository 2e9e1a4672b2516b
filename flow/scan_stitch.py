# Scan stitch: 24 chains by location, one clock domain and edge to a chain
#
# Run by openroad -python on the DEF of the first global placement. Each flip-flop's domain is the
# functional clock port that its clock pin traces back to, through buffers, clock gates and the A0 side of
# the clock muxes. A domain gets chains in proportion to its flip-flops. Its flip-flops are sorted into
# twice as many columns as it has chains and read as a snake, up one column and down the next, and the
# snake is cut into chains of equal length, so that each chain starts and ends near the south edge.
# The two stages of a synchronizer stay next to each other in their chain, so that the first stage
# feeds only the second and no chain ends on a first stage.

import collections
import os
import re
import sys

import odb
from openroad import Design, Tech

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import netlist  # noqa: E402

CHAINS = int(os.environ.get("SCAN_CHAINS", "24"))
stage = os.environ["STAGE_DIR"]

tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stage}/2_1_global.def")
block = design.getBlock()


def plain(name):
    return name.replace("\\", "")


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


# Clock domains
FOLLOW = [
    (r"sky130_fd_sc_hd__s?dlclkp_\d+", "CLK", False),
    (r"sky130_fd_sc_hd__mux2i?_\d+", "A0", None),
    (r"sky130_fd_sc_hd__(clk)?buf_\d+|sky130_fd_sc_hd__clkdlybuf\w+|sky130_fd_sc_hd__dlygate\w+", "A", False),
    (r"sky130_fd_sc_hd__(clk)?inv_\d+", "A", True),
]


net_domains = {}


def domain_of(flop):
    clock_pin = flop.findITerm("CLK")
    inverted = False
    if clock_pin is None:
        clock_pin = flop.findITerm("CLK_N")
        inverted = True
    net = clock_pin.getNet()
    if net is None:
        sys.exit(f"scan stitch: clock of {flop.getName()} is open")
    if net.getId() not in net_domains:
        net_domains[net.getId()] = trace_clock(net)
    port, edge = net_domains[net.getId()]
    return port, ("fall" if edge == "rise" else "rise") if inverted else edge


def trace_clock(net):
    """The input port behind a clock net, and the edge of that port which reaches the net as a rise."""
    inverted = False
    for _ in range(64):
        if net is None:
            break
        for port in net.getBTerms():
            if port.getIoType() == "INPUT":
                return port.getName(), "fall" if inverted else "rise"
        driver = driver_of(net)
        if driver is None:
            break
        master = driver.getInst().getMaster().getName()
        for pattern, pin, inverts in FOLLOW:
            if re.fullmatch(pattern, master):
                if master.startswith("sky130_fd_sc_hd__mux2i"):
                    inverts = True
                inverted ^= bool(inverts)
                net = driver.getInst().findITerm(pin).getNet()
                break
        else:
            sys.exit(f"scan stitch: clock net {net.getName()} is driven by {master}, which the trace does not follow")
    sys.exit(f"scan stitch: clock net {net.getName()} reaches no input port")


flops = [inst for inst in block.getInsts() if inst.findITerm("SCD") is not None]
by_name = {plain(inst.getName()): inst for inst in flops}
domains = {inst.getName(): domain_of(inst) for inst in flops}

# Synchronizers, found by their modules in the synthesized netlist
modules = netlist.read(os.environ["NETLIST"])
synchronizers = netlist.leaves_under(modules, os.environ["DESIGN"], {"sync_2ff", "reset_sync"})
follower = {}
in_group = set()
for owner, leaves in synchronizers.items():
    members = [by_name[path] for path, _ in leaves if path in by_name]
    q_nets = {inst.findITerm("Q").getNet().getId(): inst for inst in members if inst.findITerm("Q").getNet()}
    for inst in members:
        data = inst.findITerm("D").getNet()
        if data is not None and data.getId() in q_nets:
            follower[q_nets[data.getId()].getName()] = inst
            in_group.add(inst.getName())
        in_group.add(inst.getName())

# Units: a lone flip-flop, or a synchronizer's stages in order
units = []
followed = {inst.getName() for inst in follower.values()}
for inst in flops:
    if inst.getName() in followed:
        continue
    unit = [inst]
    while unit[-1].getName() in follower:
        unit.append(follower[unit[-1].getName()])
    units.append(unit)
if sum(len(unit) for unit in units) != len(flops):
    sys.exit("scan stitch: synchronizer stages form a loop")

groups = collections.defaultdict(list)
for unit in units:
    groups[domains[unit[0].getName()]].append(unit)
for unit in units:
    if len({domains[inst.getName()] for inst in unit}) != 1:
        sys.exit(f"scan stitch: synchronizer {unit[0].getName()} spans two domains")

# Chains per domain, in proportion to its flip-flops, at least one each
sizes = {key: sum(len(unit) for unit in group) for key, group in groups.items()}
if len(sizes) > CHAINS:
    sys.exit(f"scan stitch: {len(sizes)} domains for {CHAINS} chains")
shares = {key: max(1, int(CHAINS * size / len(flops))) for key, size in sizes.items()}
while sum(shares.values()) < CHAINS:
    key = max(sizes, key=lambda key: sizes[key] / shares[key])
    shares[key] += 1
while sum(shares.values()) > CHAINS:
    key = min((key for key in shares if shares[key] > 1), key=lambda key: sizes[key] / (shares[key] - 1))
    shares[key] -= 1


def location(inst):
    x, y = inst.getLocation()
    return x, y


def pin_location(bterm, inset=10.0):
    """Point inside the core nearest the middle of a pin, inset um from the core's edge."""
    box = bterm.getBBox()
    core = block.getCoreArea()
    margin = int(inset * block.getDbUnitsPerMicron())
    x = min(max((box.xMin() + box.xMax()) // 2, core.xMin() + margin), core.xMax() - margin)
    y = min(max((box.yMin() + box.yMax()) // 2, core.yMin() + margin), core.yMax() - margin)
    return x, y


chains = []
for key, group in sorted(groups.items()):
    count = shares[key]
    columns = 2 * count
    group.sort(key=lambda unit: location(unit[0])[0])
    snake = []
    for column in range(columns):
        part = group[column * len(group) // columns:(column + 1) * len(group) // columns]
        part.sort(key=lambda unit: location(unit[0])[1], reverse=column % 2 == 1)
        snake.extend(part)

    # Cut at unit boundaries, as near as possible to equal lengths
    total = sizes[key]
    chain, done, cut = [], 0, 1
    for unit in snake:
        chain.extend(unit)
        done += len(unit)
        if cut < count and done >= cut * total / count:
            chains.append((key, chain))
            chain, cut = [], cut + 1
    chains.append((key, chain))

# Scan ports in order of each chain's start from west to east, as the pins run along the south edge
chains.sort(key=lambda item: location(item[1][0])[0])


def net_of(term, name):
    net = term.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        term.connect(net)
    return net


def untie(port):
    """Takes the tie cell and the buffers or inverters behind it off a scan output, and returns the cells that went."""
    removed = []
    net = port.getNet()
    port.disconnect()
    while net is not None:
        if net.getBTerms() or any(term.isInputSignal() for term in net.getITerms()):
            break
        driver = driver_of(net)
        odb.dbNet.destroy(net)
        if driver is None:
            break
        inst = driver.getInst()
        master = inst.getMaster().getName()
        if not re.match(r"sky130_fd_sc_hd__(conb|buf|bufbuf|clkbuf|inv|clkinv)_", master):
            sys.exit(f"scan stitch: {port.getName()} is driven by {master}, not by a tie cell")
        upstream = inst.findITerm("A").getNet() if inst.findITerm("A") else None
        if any(term.getNet() for term in inst.getITerms() if term.isOutputSignal()):
            break
        removed.append(inst.getName())
        odb.dbInst.destroy(inst)
        net = upstream
    return removed


scan_mode = block.findBTerm("scan_mode").getNet()
gate_master = tech.getDB().findMaster("sky130_fd_sc_hd__and2_2")
buffer_master = tech.getDB().findMaster("sky130_fd_sc_hd__buf_4")
if scan_mode is None or gate_master is None or buffer_master is None:
    sys.exit("scan stitch: scan_mode has no net, or the kit has no and2_2 or buf_4")

report = []
removed = []
for index, (key, chain) in enumerate(chains):
    scan_in = block.findBTerm(f"scan_in[{index}]")
    scan_out = block.findBTerm(f"scan_out[{index}]")
    if scan_in is None or scan_out is None:
        sys.exit(f"scan stitch: no scan_in[{index}] or scan_out[{index}]")
    previous = scan_in.getNet()
    if previous is None:
        previous = odb.dbNet.create(block, f"scan_in_{index}")
        scan_in.connect(previous)
    for inst in chain:
        inst.findITerm("SCD").connect(previous)
        previous = net_of(inst.findITerm("Q"), f"scan_q_{plain(inst.getName())}")
    removed += untie(scan_out)

    # The interface keeps scan_out at 0 in functional mode, so each chain leaves through an AND with scan_mode.
    # Port buffering leaves out ports that case analysis holds, so the gate gets its port buffer here. Gate and
    # buffer sit at the pin: in the functional mode their nets are constant and no repair sees their slew, while
    # the wire from the chain's last flip-flop to the gate is timed and repaired in both modes. A buffer left at
    # the flip-flop drove 740 um of wire to its pin at 0.85 ns of slew at ss.
    gate = odb.dbInst.create(block, gate_master, f"scan_out_gate_{index}")
    gate.setLocation(*pin_location(scan_out))
    gate.setPlacementStatus("PLACED")
    gate.findITerm("A").connect(previous)
    gate.findITerm("B").connect(scan_mode)
    gated = odb.dbNet.create(block, f"scan_out_gated_{index}")
    gate.findITerm("X").connect(gated)
    buffer = odb.dbInst.create(block, buffer_master, f"scan_out_buffer_{index}")
    buffer.setLocation(*pin_location(scan_out))
    buffer.setPlacementStatus("PLACED")
    buffer.findITerm("A").connect(gated)
    output = odb.dbNet.create(block, f"scan_out_{index}")
    buffer.findITerm("X").connect(output)
    scan_out.connect(output)
    if chain[-1].getName() in follower:
        sys.exit(f"scan stitch: chain {index} ends on the first stage {chain[-1].getName()}")
    report.append((index, key[0], key[1], len(chain), plain(chain[0].getName()), plain(chain[-1].getName())))

with open(f"{stage}/scan_chains.tsv", "w") as table:
    table.write("chain\tclock\tedge\tlength\tfirst\tlast\n")
    for row in report:
        table.write("\t".join(str(field) for field in row) + "\n")

for key in sorted(groups):
    lengths = [row[3] for row in report if (row[1], row[2]) == key]
    print(f"scan stitch: {key[0]} {key[1]}: {len(lengths)} chains of {min(lengths)} to {max(lengths)} flip-flops")
print(f"scan stitch: {len(flops)} flip-flops in {len(chains)} chains, {len(in_group)} synchronizer stages "
      f"kept in order, {len(removed)} tie cells and buffers taken off the scan outputs")
design.writeDef(f"{stage}/2_2_stitched.def")
