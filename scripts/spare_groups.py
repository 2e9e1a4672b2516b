"""Spare cells of pastel_ppf and the groups of registers that want spare gates within reach."""

import collections
import fnmatch
import math
import os
import re

KIT_PREFIX = "sky130_fd_sc_hd__"
TIE = "sky130_fd_sc_hd__conb_1"
GATE_KINDS = ("inv", "buf", "nand2", "nor2", "and2", "or2", "xor2", "mux2")
REGISTER_MASTER = "sky130_fd_sc_hd__*df*"

# Spare names
# Uniform clusters are spare_<N>_..., group clusters spare_<group>_<N>_...; N runs on over both kinds
SPARE_CELL = re.compile(r"spare_(?:([a-z]+)_)?(\d+)_(tie|\d+)$")
SPARE_NET = re.compile(r"spare_(?:([a-z]+)_)?(\d+)_(low|high)$")
GROUP_NAME = re.compile(r"[a-z]+$")
TERM = re.compile(r"([a-z0-9]+(?:\+[a-z0-9]+)*)=(\d+)$")


class InputError(Exception):
    """A file that is missing or that holds a line the checks cannot read."""


SpareCell = collections.namedtuple("SpareCell", "group cluster member prefix")


def spare_cell(name):
    """The group (None on the grid), cluster number, member (tie or k) and name prefix of a spare cell."""
    found = SPARE_CELL.match(name)
    if not found:
        return None
    group, cluster, member = found.groups()
    return SpareCell(group, int(cluster), member, name[:found.start(3) - 1])


def spare_net(name):
    """The group, cluster number and level (low or high) of a spare cluster's tie net."""
    found = SPARE_NET.match(name)
    if not found:
        return None
    group, cluster, level = found.groups()
    return group, int(cluster), level


def cluster_label(group, cluster):
    return f"{cluster} ({group})" if group else f"{cluster}"


def kind_of(master):
    """The cell name without the kit's prefix and drive: sky130_fd_sc_hd__nand2_2 is nand2."""
    name = master[len(KIT_PREFIX):] if master.startswith(KIT_PREFIX) else master
    return re.sub(r"_\d+$", "", name)


def is_gate(master):
    kind = kind_of(master)
    return master.startswith(KIT_PREFIX) and kind != "conb" and not kind.startswith("sdf")


# Files
def read_text(path):
    if not os.path.isfile(path):
        raise InputError(f"no such file: {path}")
    with open(path) as handle:
        return handle.read()


def read_settings(path):
    """Make variables of a settings file, over the environment, with $(NAME) references expanded."""
    values = dict(os.environ)
    text = read_text(path).replace("\\\n", " ")
    for line in text.splitlines():
        match = re.match(r"^([A-Z_0-9]+)\s*:?=\s*(.*)$", line)
        if match:
            values[match.group(1)] = match.group(2).strip()

    def expand(value, depth=0):
        if depth > 10:
            return value
        return re.sub(r"\$\((\w+)\)", lambda found: expand(values.get(found.group(1), ""), depth + 1), value)

    return {name: expand(value) for name, value in values.items()}


def lef_sizes(path):
    sizes = {}
    current = None
    for line in read_text(path).splitlines():
        match = re.match(r"\s*MACRO\s+(\S+)", line)
        if match:
            current = match.group(1)
        match = re.match(r"\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)", line)
        if match and current:
            sizes[current] = (float(match.group(1)), float(match.group(2)))
    return sizes


# DEF
def def_units(text, path):
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise InputError(f"{path} has no UNITS DISTANCE MICRONS")
    return int(found.group(1))


def section(text, name):
    match = re.search(rf"^{name} \d+ ;(.*?)^END {name}", text, re.S | re.M)
    return match.group(1) if match else ""


def statements(body):
    return [part.strip() for part in body.split(";") if part.strip().startswith("-")]


def read_components(text, units, path):
    """Components by name with DEF escapes removed: master, status, lower left corner in um and orientation."""
    body = section(text, "COMPONENTS")
    if not body.strip():
        raise InputError(f"{path} has no COMPONENTS")
    components = {}
    for statement in statements(body):
        match = re.match(r"- (\S+) (\S+)(.*)", statement, re.S)
        if not match:
            raise InputError(f"{path}: cannot read the component {statement[:80]!r}")
        name, master, rest = match.groups()
        place = re.search(r"\+ (PLACED|FIXED|FIRM|COVER) \( (-?\d+) (-?\d+) \) (\w+)", rest)
        if place:
            status, x, y, orient = place.group(1), int(place.group(2)) / units, int(place.group(3)) / units, place.group(4)
        else:
            status, x, y, orient = "UNPLACED", 0.0, 0.0, "N"
        components[name.replace("\\", "")] = {"master": master, "status": status, "x": x, "y": y, "orient": orient}
    return components


def size_of(component, sizes):
    width, height = sizes.get(component["master"], (0.0, 0.0))
    if component["orient"] in ("E", "W", "FE", "FW"):
        width, height = height, width
    return width, height


def box_of(component, sizes):
    width, height = size_of(component, sizes)
    return [component["x"], component["y"], component["x"] + width, component["y"] + height]


def centre_of(name, component, sizes):
    # A cell without a size would count from its corner, a few um off, so it stops the count instead
    if component["master"] not in sizes:
        raise InputError(f"no size of {component['master']} ({name}) in the LEF files")
    box = box_of(component, sizes)
    return (box[0] + box[2]) / 2, (box[1] + box[3]) / 2


# Clusters
Cluster = collections.namedtuple("Cluster", "group number prefix members middle")


def clusters_of(components, sizes):
    """Spare clusters by name prefix, with their members and the middle of their cells."""
    members = collections.defaultdict(list)
    for name in components:
        cell = spare_cell(name)
        if cell:
            members[cell.prefix].append(name)
    clusters = {}
    for prefix, names in members.items():
        cell = spare_cell(names[0])
        boxes = [box_of(components[name], sizes) for name in names]
        middle = (sum(box[0] + box[2] for box in boxes) / (2 * len(boxes)),
                  sum(box[1] + box[3] for box in boxes) / (2 * len(boxes)))
        clusters[prefix] = Cluster(cell.group, cell.cluster, prefix, sorted(names), middle)
    return clusters


class SpareGates:
    """The spare gates of every cluster, uniform or group, bucketed by place for counts within a radius."""

    BUCKET = 100.0

    def __init__(self, components, sizes):
        self.buckets = collections.defaultdict(list)
        self.total = 0
        for name, component in components.items():
            if spare_cell(name) and is_gate(component["master"]):
                x, y = centre_of(name, component, sizes)
                self.buckets[self.bucket(x, y)].append((kind_of(component["master"]), x, y))
                self.total += 1

    def bucket(self, x, y):
        return int(math.floor(x / self.BUCKET)), int(math.floor(y / self.BUCKET))

    def count(self, x, y, radius):
        """Spare gates by kind whose centre lies within radius um of x, y."""
        found = collections.Counter()
        low_i, low_j = self.bucket(x - radius, y - radius)
        high_i, high_j = self.bucket(x + radius, y + radius)
        for i in range(low_i, high_i + 1):
            for j in range(low_j, high_j + 1):
                for kind, gate_x, gate_y in self.buckets.get((i, j), ()):
                    if math.hypot(gate_x - x, gate_y - y) <= radius:
                        found[kind] += 1
        return found


# Groups
Term = collections.namedtuple("Term", "text kinds wanted")
Group = collections.namedtuple("Group", "name radius minimum patterns")


def read_groups(path):
    """The groups of a tab-separated file of group, radius, minimum and register patterns."""
    groups = []
    for number, line in enumerate(read_text(path).splitlines(), 1):
        line = line.rstrip("\r")
        if not line.strip() or line.startswith("#"):
            continue
        where = f"{path}:{number}"
        fields = line.split("\t")
        if len(fields) != 4:
            raise InputError(f"{where}: expected group, radius, minimum and registers apart by tabs, "
                             f"found {len(fields)} fields")
        name, radius, minimum, patterns = (field.strip() for field in fields)
        if not GROUP_NAME.match(name):
            raise InputError(f"{where}: group {name!r} is not a lowercase word without digits or underscores")
        if name in (group.name for group in groups):
            raise InputError(f"{where}: group {name} comes twice")
        try:
            radius = float(radius)
        except ValueError:
            raise InputError(f"{where}: radius {radius!r} is not a number") from None
        if radius <= 0:
            raise InputError(f"{where}: radius {radius:g} is not positive")
        terms = []
        for text in minimum.split():
            found = TERM.match(text)
            if not found:
                raise InputError(f"{where}: minimum term {text!r} is not kinds=count")
            kinds = tuple(found.group(1).split("+"))
            unknown = [kind for kind in kinds if kind not in GATE_KINDS and kind != "logic"]
            if unknown:
                raise InputError(f"{where}: minimum term {text} names {', '.join(unknown)}, not a kind of spare gate")
            terms.append(Term(text, kinds, int(found.group(2))))
        if not terms:
            raise InputError(f"{where}: group {name} has no minimum")
        if not patterns.split():
            raise InputError(f"{where}: group {name} has no register patterns")
        groups.append(Group(name, radius, terms, patterns.split()))
    if not groups:
        raise InputError(f"{path} defines no group")
    return groups


def have(counts, kinds):
    """Gates of the given kinds in counts; logic is every kind but buf."""
    names = set()
    for kind in kinds:
        names |= {name for name in counts if name != "buf"} if kind == "logic" else {kind}
    return sum(counts.get(name, 0) for name in names)


def registers_of(components, sizes):
    """Centres of the flip-flops that are not spare cells."""
    return {name: centre_of(name, component, sizes) for name, component in components.items()
            if fnmatch.fnmatchcase(component["master"], REGISTER_MASTER) and not spare_cell(name)}


Shortfall = collections.namedtuple("Shortfall", "term lacking")


class GroupReach:
    """One group's registers, the spare gates by kind within its radius of each, and its shortfalls."""

    def __init__(self, group, registers, gates):
        self.group = group
        self.unmatched = []
        self.registers = {}
        for pattern in group.patterns:
            matches = re.compile(fnmatch.translate(pattern)).match
            matched = {name: place for name, place in registers.items() if matches(name)}
            if not matched:
                self.unmatched.append(pattern)
            self.registers.update(matched)
        self.counts = {name: gates.count(x, y, group.radius) for name, (x, y) in sorted(self.registers.items())}
        self.shortfalls = []
        for term in group.minimum:
            found = ((have(counts, term.kinds), name) for name, counts in self.counts.items())
            lacking = sorted((count, name) for count, name in found if count < term.wanted)
            if lacking:
                self.shortfalls.append(Shortfall(term, [(name, count) for count, name in lacking]))

    def least(self, kinds):
        return min((have(counts, kinds) for counts in self.counts.values()), default=0)


def reach(groups, components, sizes):
    registers = registers_of(components, sizes)
    gates = SpareGates(components, sizes)
    return [GroupReach(group, registers, gates) for group in groups], registers, gates
