# Metal-only fix of release 1.3 on the spare cells of the base layers
#
# Run by openroad -python on the routed DEF of the base layers. It finds the five error counters and the read
# data of ID by their registers, builds the saturation and the new revision from the spare gates nearest to
# them and writes the pin changes to FIX_EDITS, which flow/fix.tcl carries out. The changes rest on the shape
# of each counter's logic in the base netlist, so the script stops where that shape is not what it expects.
# The equivalence checks prove the result against the new RTL.

import collections
import os
import random
import re
import sys

import odb
from openroad import Design, Tech

tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDef(os.environ["BASE_DEF"])
block = design.getBlock()
dbu = block.getDbUnitsPerMicron()


def fail(message):
    sys.exit(f"fix patch: {message}")


def plain(name):
    return name.replace("\\", "")


def master_kind(inst):
    match = re.match(r"sky130_fd_sc_hd__(\w+?)_\d+$", inst.getMaster().getName())
    return match.group(1) if match else inst.getMaster().getName()


def is_register(inst):
    return re.match(r"s?df|s?edf|dl", master_kind(inst)) is not None


def place(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) / 2 / dbu, (box.yMin() + box.yMax()) / 2 / dbu)


def driver_of(net):
    for term in net.getITerms():
        if term.isOutputSignal():
            return term
    return None


def inputs_of(inst):
    return [term for term in inst.getITerms() if term.isInputSignal() and term.getNet() is not None]


def distance(a, b):
    return abs(a[0] - b[0]) + abs(a[1] - b[1])


def centre(points):
    points = list(points)
    return (sum(x for x, _ in points) / len(points), sum(y for _, y in points) / len(points))


def registers(pattern):
    found = {}
    for inst in block.getInsts():
        match = re.match(pattern, plain(inst.getName()))
        if match:
            found[int(match.group(1))] = inst
    if sorted(found) != list(range(len(found))) or not found:
        fail(f"registers of {pattern} are {sorted(found)}")
    return [found[bit] for bit in sorted(found)]


# Nets equal to a net, or its complement, through buffers, delay cells and inverters
FOLLOWED = re.compile(r"(clk)?buf|(clk)?inv|dlygate\w*|clkdlybuf\w*|dlymetal\w*")


def copies(net):
    found = {net.getName(): (net, False)}
    todo = [(net, False)]
    while todo:
        current, inverted = todo.pop()
        for term in current.getITerms():
            if not term.isInputSignal():
                continue
            inst = term.getInst()
            kind = master_kind(inst)
            if not FOLLOWED.fullmatch(kind):
                continue
            output = [t for t in inst.getITerms() if t.isOutputSignal()][0].getNet()
            if output is None or output.getName() in found or output.getSigType() == "CLOCK":
                continue
            flipped = inverted ^ ("inv" in kind)
            found[output.getName()] = (output, flipped)
            todo.append((output, flipped))
    return list(found.values())


# Spare gates by cluster
spares = collections.defaultdict(list)
ties = {}
for inst in block.getInsts():
    match = re.match(r"spare_(\d+)_(\w+)$", inst.getName())
    if not match:
        continue
    cluster = int(match.group(1))
    if match.group(2) == "tie":
        ties[cluster] = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.isOutputSignal()}
    else:
        spares[master_kind(inst)].append(inst)
used = set()


# The gates on the counters' longest paths come first: near those places, the trees leave the gates that
# give a result in one stage to them
critical_places = []
KEPT = ("and2", "or2", "mux2", "xor2")


def cluster_of(inst):
    return int(re.match(r"spare_(\d+)_", inst.getName()).group(1))


# Clusters that each change's trees may take, claimed once the gates on the longest paths are taken
regions = {}
in_tree = False


def take(kinds, near, critical=False, label=None):
    if not critical and in_tree and regions.get(label):
        inside = [kind for kind in kinds if any(inst.getName() not in used and cluster_of(inst) in regions[label]
                                                for inst in spares[kind])]
        if inside:
            return take_from(kinds, near, critical, regions[label])
    return take_from(kinds, near, critical, None)


def take_from(kinds, near, critical, clusters):
    best = None
    for kind in kinds:
        for inst in spares[kind]:
            if inst.getName() in used or (clusters is not None and cluster_of(inst) not in clusters):
                continue
            span = distance(place(inst), near)
            if not critical and kind in KEPT and any(distance(place(inst), spot) < 300 for spot in critical_places):
                span += 400
            if best is None or span < best[0]:
                best = (span, inst)
    if best is None:
        fail(f"no spare {'/'.join(kinds)} is left")
    used.add(best[1].getName())
    return best[1]


def tie(inst, level):
    return ties[int(re.match(r"spare_(\d+)_", inst.getName()).group(1))][level]


# Edits: spare outputs on new nets, spare inputs on their nets, loads moved to new nets
edits = []
nets_made = 0
gates = []


class Signal:
    """A literal, carried by a net either as it is or as its complement."""

    def __init__(self, net, inverted, where):
        self.net, self.inverted, self.where = net, inverted, where

    def flipped(self):
        return Signal(self.net, not self.inverted, self.where)


def gate(kinds, near, connect, label, inst=None):
    global nets_made
    inst = inst or take(kinds, near, label=label)
    kind = master_kind(inst)
    nets_made += 1
    output = f"fix_{label}_{nets_made}"
    pins = connect(kind, inst)
    made[output] = inst
    edits.append(("output", inst.getName(), "X" if kind in ("buf", "and2", "or2", "xor2", "mux2") else "Y", output))
    for pin, net in pins.items():
        edits.append(("input", inst.getName(), pin, net))
    gates.append((label, inst.getName(), kind, near))
    return output, kind, place(inst)


def invert(signal, label):
    def connect(kind, inst):
        if kind == "inv":
            return {"A": signal.net}
        if kind == "xor2":
            return {"A": signal.net, "B": tie(inst, "HI").getName()}
        return {"A": signal.net, "B": signal.net}
    net, _, where = gate(["inv", "nand2", "nor2", "xor2"], signal.where, connect, label)
    return Signal(net, not signal.inverted, where)


def positive(signal, label):
    return invert(signal, label) if signal.inverted else signal


def options_for(inverted):
    return {"nor2": False, "or2": True, "mux2": True} if inverted else {"and2": False, "mux2": False, "nand2": True}


# A spare gate's output is weak on a long wire (a nor2_2 rose in 3 ns over 0.2 pF at ss), so an input that comes
# from farther than this takes a spare buffer beside its source
LONG_UM = 200


# How far a net's driver can drive a wire within the slew limit at ss, by what was seen on the global routes: a
# flip-flop or a cell of size 1 about 120 um, a spare nor2_2, whose rise is slow, 150 um
made = {}
missed = []


def reach(signal):
    inst = made.get(signal.net) or driver_of(block.findNet(signal.net)).getInst()
    kind = master_kind(inst)
    size = int(re.search(r"_(\d+)$", inst.getMaster().getName()).group(1))
    if kind == "nor2":
        return 150
    if is_register(inst):
        return {1: 120, 2: 200}.get(size, 300)
    if kind == "buf" and size == 2:
        return 400
    return {1: 120, 2: 280, 4: 400}.get(size, 600)


def within(inst, signals):
    return all(distance(place(inst), signal.where) <= reach(signal) for signal in signals)


def reachable(kinds, signals, near, label):
    """The nearest free spare of the kinds that every input reaches, in the change's region if one there does."""
    found = []
    for kind in kinds:
        for inst in spares[kind]:
            if inst.getName() not in used and within(inst, signals):
                inside = not in_tree or not regions.get(label) or cluster_of(inst) in regions[label]
                found.append((not inside, distance(place(inst), near), inst.getName(), inst))
    if not found:
        return None
    inst = min(found)[3]
    used.add(inst.getName())
    return inst


def repeat(signal, toward, label):
    """A spare buffer that the signal reaches, as near the target as it can be."""
    found = [(distance(place(inst), toward), inst.getName(), inst) for inst in spares["buf"]
             if inst.getName() not in used and distance(place(inst), signal.where) <= reach(signal)
             and distance(place(inst), toward) < distance(signal.where, toward)]
    if not found:
        return None
    inst = min(found)[2]
    used.add(inst.getName())
    net, _, where = gate(["buf"], place(inst), lambda kind, spare: {"A": signal.net}, label, inst)
    return Signal(net, signal.inverted, where)


def driven(signal, at, label):
    if distance(signal.where, at) <= LONG_UM or not signal.net.startswith("fix_"):
        return signal
    beside = [inst for inst in spares["buf"] if inst.getName() not in used and distance(place(inst), signal.where) < 60]
    if not beside:
        return signal

    def connect(kind, inst):
        return {"A": signal.net}
    net, _, where = gate(["buf"], signal.where, connect, label)
    return Signal(net, signal.inverted, where)


def conjoin(first, second, label, inst=None):
    """The AND of two literals, from whichever spare gate is nearest, or from the one given."""
    if first.inverted != second.inverted:
        second = invert(second, label)
    near = centre([first.where, second.where])
    options = options_for(first.inverted)
    if inst is None:
        inst = reachable(list(options), [first, second], near, label)
    while inst is None:
        weaker = min((first, second), key=lambda signal: reach(signal) - distance(signal.where, near))
        buffered = repeat(weaker, near, label)
        if buffered is None:
            inst = take(list(options), near, label=label)
            missed.append(label)
            break
        first, second = (buffered, second) if weaker is first else (first, buffered)
        near = centre([first.where, second.where])
        inst = reachable(list(options), [first, second], near, label)

    def connect(kind, inst):
        if kind == "mux2" and not first.inverted:
            return {"S": first.net, "A1": second.net}
        if kind == "mux2":
            return {"S": first.net, "A0": second.net, "A1": tie(inst, "HI").getName()}
        return {"A": first.net, "B": second.net}
    net, kind, where = gate(list(options), near, connect, label, inst)
    return Signal(net, options[kind], where)


def conjoin_level(signals, label):
    """One level of an AND tree: the nearest pairs of like form joined, an odd one carried up."""
    signals, joined = list(signals), []
    while len(signals) > 1:
        pairs = [(a.inverted != b.inverted, distance(a.where, b.where), i, j)
                 for i, a in enumerate(signals) for j, b in enumerate(signals) if i < j]
        unlike, _, i, j = min(pairs)
        if unlike and joined:
            break
        joined.append(conjoin(signals[i], signals[j], label))
        signals = [s for k, s in enumerate(signals) if k not in (i, j)]
    return joined + signals


def conjoin_all(signals, label):
    """An AND tree built a level at a time; each level yields, so that the trees of all changes grow together
    and none takes every spare near the counters for its first level."""
    global in_tree
    signals = list(signals)
    while len(signals) > 1:
        in_tree = True
        signals = conjoin_level(signals, label)
        in_tree = False
        yield
    return signals[0]


def disjoin(first, second, label, inst=None):
    return conjoin(first.flipped(), second.flipped(), label, inst).flipped()


class Both:
    """A literal, with its net's complement made once when first asked for."""

    def __init__(self, signal, label):
        self.forms, self.label = {signal.inverted: signal}, label

    def form(self, inverted):
        if inverted not in self.forms:
            self.forms[inverted] = invert(self.forms[not inverted], self.label)
        return self.forms[inverted]


def move(term, net):
    edits.append(("load", term.getInst().getName(), term.getMTerm().getName(), net))


def drive(net):
    """The drive strength of a net's driver; a flip-flop's output counts as the weakest."""
    inst = driver_of(net).getInst()
    if is_register(inst):
        return 1
    match = re.search(r"_(\d+)$", inst.getMaster().getName())
    return int(match.group(1)) if match else 1


def nearest_copy(net, where):
    choices = []
    for copy, inverted in copies(net):
        source = driver_of(copy)
        if not re.fullmatch(r"(clk)?buf|(clk)?inv|sdf\w*", master_kind(source.getInst())):
            continue
        weak = 150 if drive(copy) < 2 else 0
        choices.append((distance(place(source.getInst()), where) + weak, copy.getName(), inverted,
                        place(source.getInst())))
    _, name, inverted, at = min(choices)
    return Signal(name, inverted, at)


def cone(nets, leaves):
    """Cells behind the nets up to the leaves, and the registers and ports reached outside them."""
    cells, outside, todo, seen = set(), set(), list(nets), set()
    while todo:
        net = todo.pop()
        if net.getName() in seen or net.getName() in leaves:
            continue
        seen.add(net.getName())
        source = driver_of(net)
        if source is None:
            outside.add(net.getName())
            continue
        inst = source.getInst()
        if is_register(inst):
            outside.add(inst.getName())
            continue
        cells.add(inst.getName())
        todo.extend(term.getNet() for term in inputs_of(inst))
    return cells, outside


def counter_nets(flops):
    own = set()
    for flop in flops:
        own.update(copy.getName() for copy, _ in copies(flop.findITerm("Q").getNet()))
    return own


def retarget(net_name, cells, new_net):
    net = block.findNet(net_name)
    moved = [term for term in net.getITerms() if term.isInputSignal() and term.getInst().getName() in cells]
    for term in moved:
        move(term, new_net)
    return len(moved)


report = []


# Cell functions from Liberty, evaluated on 0 and 1
def parse_function(text):
    tokens = re.findall(r"[A-Za-z_]\w*|[!&|^()]|[01]", text)
    position = [0]

    def peek():
        return tokens[position[0]] if position[0] < len(tokens) else None

    def take_token():
        position[0] += 1
        return tokens[position[0] - 1]

    def factor():
        token = take_token()
        if token == "!":
            return f"(1^{factor()})"
        if token == "(":
            inner = either()
            take_token()
            return f"({inner})"
        return token if token in "01" else f"v['{token}']"

    def both():
        terms = [factor()]
        while peek() not in (None, "|", "^", ")"):
            if peek() == "&":
                take_token()
            terms.append(factor())
        return "&".join(terms)

    def exclusive():
        terms = [both()]
        while peek() == "^":
            take_token()
            terms.append(both())
        return "^".join(terms)

    def either():
        terms = [exclusive()]
        while peek() == "|":
            take_token()
            terms.append(exclusive())
        return "|".join(terms)

    return eval(f"lambda v: {either()}")


functions = {}
with open(os.environ["SLOW_LIB"]) as liberty:
    cell = pin = None
    for line in liberty:
        match = re.match(r'\s*cell\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            cell, pin = match.group(1), None
            continue
        match = re.match(r'\s*pin\s*\(\s*"?(\w+)"?\s*\)', line)
        if match:
            pin = match.group(1)
            continue
        match = re.match(r'\s*function\s*:\s*"([^"]*)"', line)
        if match and cell and pin:
            functions[(cell, pin)] = parse_function(match.group(1))


def evaluate(cells, known):
    values = dict(known)

    def value(net):
        if net not in values:
            source = driver_of(block.findNet(net))
            if source is None or source.getInst().getName() not in cells:
                fail(f"no value for {plain(net)}")
            inst = source.getInst()
            pins = {term.getMTerm().getName(): value(term.getNet().getName()) for term in inputs_of(inst)}
            values[net] = functions[(inst.getMaster().getName(), source.getMTerm().getName())](pins)
        return values[net]
    return value


def depends(flops):
    """For each net behind the flops' data pins, whether it depends on the flops' own outputs."""
    own = {}
    for flop in flops:
        for copy, inverted in copies(flop.findITerm("Q").getNet()):
            own[copy.getName()] = inverted
    memo = {}

    def on_own(net):
        name = net.getName()
        if name in own:
            return True
        if name not in memo:
            memo[name] = False
            source = driver_of(net)
            if source is not None and not is_register(source.getInst()):
                memo[name] = any(on_own(term.getNet()) for term in inputs_of(source.getInst()))
        return memo[name]
    return own, on_own


def from_register(net):
    """Whether the net is a register's output, through buffers and inverters at most."""
    while True:
        source = driver_of(net)
        if source is None:
            return False
        inst = source.getInst()
        if is_register(inst):
            return True
        if not FOLLOWED.fullmatch(master_kind(inst)):
            return False
        net = inputs_of(inst)[0].getNet()


# Products of the counter's own bits that its logic already forms, such as the group terms of a carry
# lookahead, so that the all-ones tree needs fewer spare gates. Each is proved to be the AND (or NAND) of its
# bits by evaluating it on every value of them.
def products(flops, bits, where):
    own = {}
    for bit, flop in enumerate(flops):
        for copy, inverted in copies(flop.findITerm("Q").getNet()):
            own[copy.getName()] = (bit, inverted)
    cells, _ = cone([flop.findITerm("D").getNet() for flop in flops], set(own))
    pure = {}

    def is_pure(net):
        name = net.getName()
        if name in own:
            return True
        if name not in pure:
            pure[name] = False
            source = driver_of(net)
            if source is not None and source.getInst().getName() in cells:
                pure[name] = all(is_pure(term.getNet()) for term in inputs_of(source.getInst()))
        return pure[name]

    def value_of(net, word):
        known = {name: (word >> bit & 1) ^ inverted for name, (bit, inverted) in own.items()}
        return evaluate(cells, known)(net)

    found = []
    ones = (1 << len(flops)) - 1
    for name in cells:
        output = [term for term in block.findInst(name).getITerms() if term.isOutputSignal()][0].getNet()
        if output.getName() in own or not is_pure(output):
            continue
        top = value_of(output.getName(), ones)
        support = [bit for bit in range(len(flops)) if value_of(output.getName(), ones & ~(1 << bit)) != top]
        if not support or not set(support) <= set(bits) or len(support) > 12:
            continue
        exact = all(value_of(output.getName(), ones & ~sum(1 << support[i] for i in range(len(support)) if low >> i & 1))
                    == (top if low == 0 else 1 - top) for low in range(1 << len(support)))
        if exact:
            source = driver_of(output).getInst()
            found.append((set(support), Signal(output.getName(), top == 0, place(source))))
    leaves, left = [], set(bits)
    while left:
        terms = [(len(support & left), -distance(signal.where, where), i) for i, (support, signal) in enumerate(found)
                 if len(support & left) > 1]
        if not terms:
            break
        _, _, index = max(terms)
        support, signal = found[index]
        leaves.append(signal)
        left -= support
    for bit in sorted(left):
        leaves.append(nearest_copy(flops[bit].findITerm("Q").getNet(), where))
    return leaves


# Flags: a spare flip-flop beside the counter takes the register of the new RTL that says the counter (or its
# bits 15 to 4) has reached all ones. It gets that register's name, the counter's reset and clock, and its next
# value; its scan input stays tied, so it is in no chain.
def synthesized_name(path):
    """The name that the flattened layout gives a register of the new netlist, which keeps the units as modules."""
    unit, _, local = path.rpartition("/")
    with open(os.environ["FIX_SYNTH"]) as netlist:
        found = sorted(set(re.findall(r"^\s*sky130_fd_sc_hd__\w+\s+\\?(" + re.escape(local) + r"\$\S*)\s*\(",
                                      netlist.read(), re.M)))
    if len(found) != 1:
        fail(f"the new netlist has {found} for {path}")
    return f"{unit}/{found[0]}" if unit else found[0]


def flag(label, register, near, clock_net, reset_net):
    spare = take(["sdfrtp"], near, critical=True)
    edits.append(("rename", spare.getName(), "-", synthesized_name(register)))
    edits.append(("input", spare.getName(), "RESET_B", reset_net.getName()))
    family = re.sub(r"(_\d+)+$", "", spare.findITerm("CLK").getNet().getName())
    if family != re.sub(r"(_\d+)+$", "", clock_net.getName()):
        edits.append(("input", spare.getName(), "CLK", clock_net.getName()))
    gates.append((label, spare.getName(), "sdfrtp", near))
    return spare


def flag_output(label, spare):
    global nets_made
    nets_made += 1
    net = f"fix_{label}_{nets_made}"
    edits.append(("output", spare.getName(), "Q", net))
    return net


# Gates on the longest paths: AND, OR or AND NOT of two positive nets, from one spare gate (and2, or2, mux2) or,
# where none is near, from a nand2 or nor2 and an inverter of one cluster. They are taken before the trees.
SINGLE = {"and": ["and2", "mux2"], "or": ["or2", "mux2"], "and_not": ["mux2"], "not_and": ["mux2"]}
PAIR = {"and": ("nand2", "after"), "or": ("nor2", "after"), "and_not": ("nor2", "before"),
        "not_and": ("nor2", "second")}
INVERTERS = ["inv", "xor2"]
reservations = []


def reserve(function, near):
    """A reservation for a fast function near a place: the single gate unless a pair in one cluster is nearer
    by more than the second stage costs."""
    free = lambda kinds: [inst for kind in kinds for inst in spares[kind] if inst.getName() not in used]
    singles = sorted(free(SINGLE[function]), key=lambda inst: distance(place(inst), near))
    pairs = []
    kinds = [PAIR[function][0]] + (["and2"] if function == "and_not" else [])
    for first in free(kinds):
        mates = [inst for inst in free(INVERTERS) if cluster_of(inst) == cluster_of(first)]
        if mates:
            pairs.append((distance(place(first), near) + 60, first, mates[0]))
    best = (distance(place(singles[0]), near), singles[0], None) if singles else None
    if pairs and (best is None or min(pairs, key=lambda pair: pair[0])[0] < best[0]):
        best = min(pairs, key=lambda pair: pair[0])
    if best is None:
        fail(f"no spare for {function} near {near}")
    used.add(best[1].getName())
    if best[2] is not None:
        used.add(best[2].getName())
    reservations.append((function, near, best[1].getName() + ("+" + best[2].getName() if best[2] is not None else ""), distance(place(best[1]), near)))
    return function, best[1], best[2]


def inverter_pins(kind, inst, net):
    return {"A": net} if kind == "inv" else {"A": net, "B": tie(inst, "HI").getName()}


def apply(reservation, first, second, label):
    """The reserved function of two positive signals, as a positive signal."""
    function, spare, mate = reservation
    kind = master_kind(spare)
    if mate is None:
        def connect(kind, inst):
            if kind != "mux2":
                return {"A": first.net, "B": second.net}
            if function == "and":
                return {"S": first.net, "A1": second.net}
            if function == "or":
                return {"S": second.net, "A0": first.net, "A1": tie(inst, "HI").getName()}
            if function == "not_and":
                return {"S": first.net, "A0": second.net}
            return {"S": second.net, "A0": first.net}
        net, _, where = gate([kind], place(spare), connect, label, spare)
        return Signal(net, False, where)
    if PAIR[function][1] in ("before", "second"):
        flipped, kept = (first, second) if PAIR[function][1] == "before" and kind == "nor2" else (second, first)
        inverted, _, _ = gate([master_kind(mate)], place(mate),
                              lambda kind, inst: inverter_pins(kind, inst, flipped.net), label, mate)
        net, _, where = gate([kind], place(spare), lambda kind, inst: {"A": inverted, "B": kept.net}, label, spare)
        return Signal(net, False, where)
    inner, _, _ = gate([kind], place(spare), lambda kind, inst: {"A": first.net, "B": second.net}, label, spare)
    net, _, where = gate([master_kind(mate)], place(mate), lambda kind, inst: inverter_pins(kind, inst, inner),
                         label, mate)
    return Signal(net, False, where)


def next_flag(full, trigger, terms, label, near, spares=(None, None)):
    """flag OR (trigger AND all terms), the trigger joined last since it comes latest."""
    compare = positive((yield from conjoin_all(terms, label)), label)
    both = apply(spares[0], trigger, compare, label)
    return apply(spares[1], both, full, label)


def clocking(flops, near):
    flop = min(flops, key=lambda inst: distance(place(inst), near))
    return flop.findITerm("CLK").getNet(), flop.findITerm("RESET_B").getNet()


# Counters that add one: the enable is gated by the flag. The cut is taken only where the enable alone enters
# the count.
def gate_enable(label, flops, where, register, tight):
    own = counter_nets(flops)
    first = driver_of(flops[0].findITerm("D").getNet()).getInst()
    free = [term.getNet() for term in inputs_of(first) if term.getNet().getName() not in own]
    free_names = {net.getName() for net in free}
    enables = []
    for net in free:
        source = driver_of(net)
        inner = source is not None and not is_register(source.getInst()) and all(
            term.getNet().getName() in own | free_names for term in inputs_of(source.getInst()))
        if not inner:
            enables.append(net)
    if len(enables) != 1:
        fail(f"{label}: bit 0 has the enables {[plain(net.getName()) for net in enables]}")
    enable = enables[0]
    cells, outside = cone([flop.findITerm("D").getNet() for flop in flops], own | {enable.getName()})
    if outside:
        fail(f"{label}: the count reads {[plain(name) for name in sorted(outside)[:3]]} besides its enable")
    loads = [term for term in enable.getITerms() if term.isInputSignal() and term.getInst().getName() in cells]
    at = centre(place(term.getInst()) for term in loads)

    source = driver_of(enable).getInst()
    stop = reserve("and_not", at)
    yield

    # The flag's own gates have the rest of the cycle after the enable comes
    clock, reset = clocking(flops, at)
    full_spare = flag(label, register, at, clock, reset)
    flag_gates = (reserve("and", place(full_spare)), reserve("or", place(full_spare)))
    yield
    full = Signal(flag_output(label, full_spare), False, place(full_spare))
    enabled = Signal(enable.getName(), False, place(source))
    gated = apply(stop, enabled, full, label)
    for term in loads:
        move(term, gated.net)
    terms = products(flops, range(1, len(flops)), where) + [nearest_copy(flops[0].findITerm("Q").getNet(), where).flipped()]
    value = yield from next_flag(full, enabled, terms, label, place(full_spare), flag_gates)
    edits.append(("input", full_spare.getName(), "D", value.net))
    report.append(f"{label}: enable {plain(enable.getName())} stopped by the flag at {len(loads)} loads; "
                  f"the flag's compare from {len(terms)} terms")


# Counters that add up to 15 a cycle. While the flag is set, the inputs of bits 15 to 4 that do not depend on those
# bits are held at values under which the bits keep their state, whatever the rest do, and bits 3 to 0 are set
# when the carry out of bit 3 comes. The values are found by evaluating the cells on random states of the bits.
def hold_upper(label, flops, where, register, tight):
    split = 4
    own, on_own = depends(flops[split:])
    cells, _ = cone([flop.findITerm("D").getNet() for flop in flops[split:]], set(own))
    cells = {name for name in cells
             if on_own([t for t in block.findInst(name).getITerms() if t.isOutputSignal()][0].getNet())}
    entries = {}
    for name in cells:
        for term in inputs_of(block.findInst(name)):
            net = term.getNet()
            if net.getName() not in own and not on_own(net):
                entries[net.getName()] = 1 if from_register(net) else 10
    if len(entries) > 10:
        fail(f"{label}: bits 15 to {split} have {len(entries)} inputs of their own")
    names = sorted(entries)
    outputs = [flop.findITerm("D").getNet().getName() for flop in flops[split:]]
    bit_of = {}
    for bit, flop in enumerate(flops[split:]):
        for copy, inverted in copies(flop.findITerm("Q").getNet()):
            bit_of[copy.getName()] = (bit, inverted)
    width = len(flops) - split
    draw = random.Random(width)
    states = [(1 << width) - 1, 0] + [draw.getrandbits(width) for _ in range(30)]

    def keeps(hold, free):
        for state in states:
            known = {name: (state >> bit & 1) ^ inverted for name, (bit, inverted) in bit_of.items()}
            for rest in range(1 << len(free)):
                value = evaluate(cells, {**known, **hold, **{name: rest >> bit & 1 for bit, name in enumerate(free)}})
                if any(value(out) != state >> bit & 1 for bit, out in enumerate(outputs)):
                    return False
        return True
    best = None
    for mask in range(1 << len(names)):
        held = [name for bit, name in enumerate(names) if mask >> bit & 1]
        cost = sum(entries[name] for name in held)
        if best is not None and cost >= best[0]:
            continue
        free = [name for name in names if name not in held]
        for levels in range(1 << len(held)):
            hold = {name: levels >> bit & 1 for bit, name in enumerate(held)}
            if keeps(hold, free):
                best = (cost, hold)
                break
    if best is None:
        fail(f"{label}: no values of {[plain(name) for name in names]} hold bits 15 to {split}")
    adder = driver_of(flops[split - 1].findITerm("D").getNet()).getInst()
    if not master_kind(adder).startswith("fa"):
        fail(f"{label}: bit {split - 1} comes from {adder.getMaster().getName()}, not a full adder")
    carry = Signal(adder.findITerm("COUT").getNet().getName(), False, place(adder))

    # Fast gates for the held inputs that are not registers, the overflow and the low bits, and the flag
    # Held inputs that come from registers are early and wait for the second round; so do the overflow gates of a
    # count whose carry out of bit 3 is not its latest signal
    holds = {}

    def hold_gates(early):
        for name, level in sorted(best[1].items()):
            if (entries[name] == 1) == early:
                net = block.findNet(name)
                loads = [term.getInst() for term in net.getITerms()
                         if term.isInputSignal() and term.getInst().getName() in cells]
                holds[name] = reserve("or" if level else "and_not", centre(place(inst) for inst in loads))

    def overflow_gates():
        clock, reset = clocking(flops, place(adder))
        spare = flag(label, register, place(adder), clock, reset)
        return (reserve("and", place(adder)), [reserve("or", place(flop)) for flop in flops[:split]], spare,
                (reserve("and", place(adder)), reserve("or", place(adder))))
    hold_gates(False)
    if tight:
        overflow_gate, or_gates, full_spare, flag_gates = overflow_gates()
    yield
    hold_gates(True)
    if not tight:
        overflow_gate, or_gates, full_spare, flag_gates = overflow_gates()
    yield

    full = Both(Signal(flag_output(label, full_spare), False, place(full_spare)), label)
    for name, level in sorted(best[1].items()):
        net = block.findNet(name)
        entry = Signal(name, False, place(driver_of(net).getInst()))
        retarget(name, cells, apply(holds[name], entry, full.form(False), label).net)

    overflow = apply(overflow_gate, carry, full.form(False), label)
    for flop, spare in zip(flops[:split], or_gates):
        term = flop.findITerm("D")
        source = driver_of(term.getNet()).getInst()
        move(term, apply(spare, Signal(term.getNet().getName(), False, place(source)), overflow, label).net)
    terms = products(flops, range(split + 1, len(flops)), where) + \
        [nearest_copy(flops[split].findITerm("Q").getNet(), where).flipped()]
    value = yield from next_flag(full.form(False), carry, terms, label, place(full_spare), flag_gates)
    edits.append(("input", full_spare.getName(), "D", value.net))
    held = ", ".join(f"{plain(name)}={level}" for name, level in sorted(best[1].items()))
    report.append(f"{label}: bits 15 to {split} held by {held} while the flag is set; bits {split - 1} to 0 set on "
                  f"overflow; the flag's compare from {len(terms)} terms")


def saturate(label, pattern, by_one, register, tight):
    flops = registers(pattern)
    where = centre(place(flop) for flop in flops)
    if by_one:
        yield from gate_enable(label, flops, where, register, tight)
    else:
        yield from hold_upper(label, flops, where, register, tight)


# In the order of their slack in the base layers, least first, since the nearest spares go to the first
# The late count's carry out of bit 3 comes last of all (0.61 ns of slack in release 1.2's sign-off), so its
# overflow gates are tight and come in the first round
COUNTERS = [
    ("late", r"u_commit/late_count_q\[(\d+)\]", False, r"u_commit/late_high_full_q", True),
    ("forced", r"u_commit/forced_count_q\[(\d+)\]", True, r"u_commit/forced_full_q", False),
    ("drop", r"u_commit/fire_drop_count_q\[(\d+)\]", True, r"u_commit/fire_drop_full_q", False),
    ("timeout", r"u_commit/timeout_count_q\[(\d+)\]", True, r"u_commit/timeout_full_q", False),
    ("invalid", r"invalid_count\[(\d+)\]", False, r"invalid_high_full_q", False),
]
for _, pattern, _, _, _ in COUNTERS:
    critical_places.append(centre(place(flop) for flop in registers(pattern)))
READ_PORTS = [block.findBTerm(f"ahb_hrdata[{bit}]") for bit in (0, 1)]
if None in READ_PORTS:
    fail("no ports ahb_hrdata[1:0]")
critical_places.extend(place(driver_of(port.getNet()).getInst()) for port in READ_PORTS)


# Revision 0x02: bits 1 and 0 of the read data flip while ID is read, that is while the data phase's word is 0
def revision():
    words = registers(r"u_regs/data_word\[(\d+)\]")
    drivers = [driver_of(port.getNet()).getInst() for port in READ_PORTS]
    where = centre(place(inst) for inst in drivers)
    flips = [take(["xor2"], place(inst), critical=True) for inst in drivers]
    yield
    words = [nearest_copy(word.findITerm("Q").getNet(), where).flipped() for word in words]
    selected = positive((yield from conjoin_all(words, "id")), "id")
    for inst, flip in zip(drivers, flips):
        data = inst.findITerm("A")

        def connect(kind, spare, data=data):
            return {"A": data.getNet().getName(), "B": selected.net}
        net, _, _ = gate(["xor2"], place(inst), connect, "id", flip)
        move(data, net)
    report.append("id: read data bits 1 and 0 flipped while the word is 0")


# The gates on the longest paths are taken first, then the trees of the counters that add one, whose result
# must come before their enable, then the rest
plans = [saturate(*counter) for counter in COUNTERS] + [revision()]
for plan in plans:
    next(plan)
for plan in plans[:len(COUNTERS)]:
    next(plan)

# The trees grow a level a round, first for the counters whose bits are driven weakest, since their first gates
# must stand nearest
def weakness(counter):
    flops = registers(counter[1])
    return -sum(1 for flop in flops if max(drive(copy) for copy, _ in copies(flop.findITerm("Q").getNet())) < 2)


order = sorted(range(len(COUNTERS)), key=lambda index: weakness(COUNTERS[index]))
plans = [plans[index] for index in order] + plans[len(COUNTERS):]

# Each counter claims the nearest clusters whose free gates can hold its compare: one gate a bit and a few
# inverters
LOGIC = ("nand2", "nor2", "and2", "or2", "mux2", "inv", "xor2")
free = collections.Counter(cluster_of(inst) for kind in LOGIC for inst in spares[kind] if inst.getName() not in used)
places = {}
for kind in LOGIC:
    for inst in spares[kind]:
        places.setdefault(cluster_of(inst), []).append(place(inst))
claimed = set()
for index in order:
    label, pattern = COUNTERS[index][0], COUNTERS[index][1]
    flops = registers(pattern)
    at = centre(place(flop) for flop in flops)
    demand, regions[label] = len(flops) + 3, set()
    for cluster in sorted(free, key=lambda number: distance(centre(places[number]), at)):
        if cluster in claimed or not free[cluster]:
            continue
        regions[label].add(cluster)
        claimed.add(cluster)
        demand -= free[cluster]
        if demand <= 0:
            break
    report.append(f"{label}: trees in clusters {sorted(regions[label])}")
while plans:
    for plan in list(plans):
        if next(plan, StopIteration) is StopIteration:
            plans.remove(plan)


# Edits and a summary
with open(os.environ["FIX_EDITS"], "w") as out:
    out.write("# Generated by flow/fix_patch.py from the base layers' routed DEF: kind, instance, pin, net\n")
    for kind, inst, pin, net in edits:
        out.write(f"{kind}\t{inst}\t{pin}\t{net}\n")
for line in report:
    print(f"fix patch: {line}")
for function, near, name, span in reservations:
    print(f"fix patch: {function} for ({near[0]:.0f}, {near[1]:.0f}) from {name}, {span:.0f} um off")
clusters = {re.match(r"spare_(\d+)_", name).group(1) for name in used}
far = max(distance(place(block.findInst(name)), near) for _, name, _, near in gates)
print(f"fix patch: {len(used)} spare gates from {len(clusters)} clusters, farthest {far:.0f} um from its inputs, "
      f"{len(edits)} pin changes, {len(missed)} gates beyond their inputs' reach ({collections.Counter(missed)})")
