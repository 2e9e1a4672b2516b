"""Reader for the hierarchical gate-level netlist that synthesis writes."""

import re

KEYWORDS = {"module", "endmodule", "input", "output", "inout", "wire", "reg", "assign", "supply0", "supply1"}
INSTANCE = re.compile(r"^\s*(\\\S+|[A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\(")


def read(path):
    """Modules, each a list of (cell or module, instance name), with escapes taken off the names."""
    modules = {}
    current = None
    with open(path) as netlist:
        for line in netlist:
            stripped = line.strip()
            if stripped.startswith("module "):
                current = re.match(r"module\s+(\\\S+|[\w$]+)", stripped).group(1)
                modules[current] = []
            elif stripped.startswith("endmodule"):
                current = None
            elif current is not None:
                match = INSTANCE.match(line)
                if match and match.group(1) not in KEYWORDS:
                    modules[current].append((match.group(1), match.group(2).lstrip("\\")))
    return modules


def base_name(module):
    """The module of the RTL behind a variant that synthesis wrote (point_lane$3, sync_2ff__1a2b)."""
    return re.split(r"\$|__[0-9a-f]{4,}$", module)[0]


def leaves_under(modules, top, wanted, separator="/"):
    """For every instance of a module in wanted, the paths of the library cells inside it."""
    found = {}

    def walk(module, prefix, owner):
        for cell, name in modules.get(module, []):
            path = prefix + name
            if cell in modules:
                inner_owner = owner
                if owner is None and base_name(cell) in wanted:
                    inner_owner = path
                    found[inner_owner] = []
                walk(cell, path + separator, inner_owner)
            elif owner is not None:
                found[owner].append((path, cell))

    walk(top, "", None)
    return found
