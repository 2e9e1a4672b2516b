#!/usr/bin/env python3
"""Chain lengths for the scan shift bench from the stitch's table, and copies of a netlist with a chain made
shorter or cut."""

import argparse
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_groups import spare_cell  # noqa: E402

COLUMNS = ["chain", "clock", "edge", "length", "first", "last"]
SCAN_FLOP = re.compile(r"sky130_fd_sc_hd__sdf\w+$")
REPEATER = re.compile(r"sky130_fd_sc_hd__(buf|bufinv|clkbuf|inv|clkinv|clkinvlp|dlygate\w*|dlymetal\w*"
                      r"|clkdlybuf\w*)_\d+$")
STATEMENT = re.compile(r"^\s*(sky130_\w+)\s+(\\\S+|[A-Za-z_]\w*)\s*\((.*?)\);", re.S | re.M)
CONNECTION = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")


def fail(message):
    sys.exit(f"scan chains: {message}")


def read_table(path):
    """Rows of the stitch's table, in chain order, with the length as a number."""
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    if not lines or lines[0].split("\t") != COLUMNS:
        fail(f"{path} does not start with the columns {' '.join(COLUMNS)}")
    rows = []
    for number, line in enumerate(lines[1:], start=2):
        fields = line.split("\t")
        if len(fields) != len(COLUMNS) or not fields[0].isdigit() or not fields[3].isdigit():
            fail(f"{path} line {number} is not a chain: {line!r}")
        row = dict(zip(COLUMNS, fields))
        row["chain"], row["length"] = int(row["chain"]), int(row["length"])
        if row["chain"] != len(rows):
            fail(f"{path} line {number} is chain {row['chain']}, expected {len(rows)}")
        if row["length"] < 1:
            fail(f"{path} line {number} has an empty chain")
        rows.append(row)
    if not rows:
        fail(f"{path} holds no chains")
    return rows


def read_cells(path):
    """Cells of a flat gate-level netlist: name to (cell, pin connections, span of the statement)."""
    try:
        text = open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error.strerror}")
    cells = {}
    for statement in STATEMENT.finditer(text):
        pins = dict(CONNECTION.findall(statement.group(3)))
        cells[statement.group(2).lstrip("\\")] = (statement.group(1), pins, statement.span())
    if not cells:
        fail(f"{path} holds no cells of the kit")
    return text, cells


def chain_flops(cells):
    return {name for name, (cell, _, _) in cells.items() if SCAN_FLOP.match(cell) and not spare_cell(name)}


def lengths(args):
    rows = read_table(args.table)
    _, cells = read_cells(args.netlist)
    flops = chain_flops(cells)
    spares = sum(1 for name, (cell, _, _) in cells.items() if SCAN_FLOP.match(cell) and spare_cell(name))
    for row in rows:
        for end in ("first", "last"):
            if row[end] not in flops:
                fail(f"the {end} flip-flop of chain {row['chain']}, {row[end]}, is no scan flip-flop of {args.netlist}")
    total = sum(row["length"] for row in rows)
    if total != len(flops):
        fail(f"the chains of {args.table} hold {total} flip-flops, {args.netlist} has {len(flops)} scan flip-flops "
             f"outside the spares")
    with open(args.out, "w") as out:
        for row in rows:
            out.write(f"{row['chain']} {row['length']}\n")
    print(f"scan chains: {len(rows)} chains of {total} flip-flops, as many as the netlist's scan flip-flops "
          f"outside its {spares} spares")


def bypass(args):
    """Connects the SCD of the flip-flop that follows the given one in its chain to that flip-flop's own SCD,
    or with --cut leaves it open."""
    rows = read_table(args.table)
    if not 0 <= args.chain < len(rows):
        fail(f"no chain {args.chain} in {args.table}")
    row = rows[args.chain]
    if not 0 <= args.position < row["length"] - 1:
        fail(f"chain {args.chain} has no flip-flop after position {args.position}")
    text, cells = read_cells(args.netlist)

    # Loads of each net: scan inputs, and the buffers and inverter pairs that the repair put into the chain
    scan_loads = {}
    repeater_loads = {}
    for name, (cell, pins, _) in cells.items():
        if SCAN_FLOP.match(cell) and "SCD" in pins:
            scan_loads.setdefault(pins["SCD"], []).append(name)
        elif REPEATER.match(cell) and "A" in pins:
            repeater_loads.setdefault(pins["A"], []).append(pins.get("X", pins.get("Y")))

    def successor(name):
        found, nets, seen = [], [cells[name][1].get("Q")], set()
        while nets:
            net = nets.pop()
            if net is None or net in seen:
                continue
            seen.add(net)
            found += scan_loads.get(net, [])
            nets += repeater_loads.get(net, [])
        if len(found) != 1:
            fail(f"{name} in chain {args.chain} reaches {len(found)} scan inputs, not one")
        return found[0]

    flop = row["first"]
    for _ in range(args.position):
        flop = successor(flop)
    after = successor(flop)
    _, after_pins, (start, end) = cells[after]
    source = "" if args.cut else cells[flop][1]["SCD"] + " "
    statement = text[start:end]
    pattern = r"\.SCD\(\s*" + re.escape(after_pins["SCD"]) + r"\s*\)"
    edited, count = re.subn(pattern, lambda _: f".SCD({source})", statement)
    if count != 1:
        fail(f"no single SCD connection of {after} to edit")
    sys.stdout.write(text[:start] + edited + text[end:])
    if args.cut:
        print(f"scan chains: chain {args.chain} cut after {flop} at position {args.position}; the SCD of {after} "
              f"is open", file=sys.stderr)
    else:
        net = source.strip().lstrip("\\")
        print(f"scan chains: {flop} at position {args.position} of chain {args.chain} taken out; the SCD of {after} "
              f"is now on {net}, chain {args.chain} holds {row['length'] - 1} flip-flops", file=sys.stderr)


parser = argparse.ArgumentParser()
commands = parser.add_subparsers(dest="command", required=True)
command = commands.add_parser("lengths", help="lengths file for the bench, after a count of the netlist's scan flip-flops")
command.add_argument("--table", required=True, help="the scan stitch's table of chains")
command.add_argument("--netlist", required=True)
command.add_argument("--out", required=True)
command.set_defaults(run=lengths)
command = commands.add_parser("bypass", help="copy of the netlist with one flip-flop taken out of its chain, or the "
                              "chain cut after it")
command.add_argument("--table", required=True)
command.add_argument("--netlist", required=True)
command.add_argument("--chain", type=int, required=True)
command.add_argument("--position", type=int, required=True, help="place of the flip-flop in its chain, 0 at scan_in")
command.add_argument("--cut", action="store_true", help="leave the next flip-flop's SCD open instead")
command.set_defaults(run=bypass)
args = parser.parse_args()
args.run(args)
