#!/usr/bin/env python3
"""Writes tests/cases/spare_groups_short.def, the planted spare-group shortfall for the spare checks."""

import os
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.dirname(os.path.dirname(HERE))
sys.path.insert(0, os.path.join(ROOT, "scripts"))

import spare_groups  # noqa: E402

UNITS = 1000
SRAM = "sky130_sram_2kbyte_1rw1r_32x512_8"
INPUTS = {"inv": ["A"], "buf": ["A"], "nand2": ["A", "B"], "nor2": ["A", "B"], "and2": ["A", "B"], "or2": ["A", "B"],
          "xor2": ["A", "B"], "mux2": ["A0", "A1", "S"], "sdfxtp": ["CLK", "D", "SCD", "SCE"],
          "sdfrtp": ["CLK", "D", "RESET_B", "SCD", "SCE"], "sdfstp": ["CLK", "D", "SCD", "SCE", "SET_B"]}
CLOCK_NET = "u_core_clk_mux/clk_out"

HEADER = """\
# Written by tests/cases/spare_groups_short.py; run it again to change this file, not an editor.
# The floorplan of run 17 with a few registers and three spare clusters, for the spare checks alone (the other
# floorplan and scan checks miss here): grid cluster 1 is whole; cluster 2 beside the late counter lacks its mux2,
# has its flip-flop on no clock, and leaves late_count_q[1] short of its minimum in
# tests/cases/spare_groups_short.tsv; cluster 3 beside the commit rows has an inverter tied to cluster 1's tie cell
# but holds the commit group's minimum.
"""

BANKS = [(233680, 2047560, "FS"), (1006940, 2047560, "FS"), (1779740, 2047560, "FS"),
         (233680, 1502460, "FS"), (1006940, 1502460, "FS"), (1779740, 1502460, "FS"),
         (233680, 639960, "N"), (1006940, 639960, "N"), (1779740, 639960, "N"),
         (233680, 101760, "N"), (1006940, 101760, "N"), (1779740, 101760, "N")]

REGISTERS = [("u_commit/late_count_q\\[0\\]$_DFFE_PN0P_", 1330.0, 1205.0),
             ("u_commit/late_count_q\\[1\\]$_DFFE_PN0P_", 1250.0, 1200.0),
             ("u_commit/row_q\\[0\\]$_DFFE_PN0P_", 1790.0, 1305.0),
             ("u_commit/row_q\\[1\\]$_DFFE_PN0P_", 1810.0, 1295.0)]


def dbu(value):
    return round(value * UNITS)


def cluster(prefix, masters, x, y, widths, leave_out=(), on_no_clock=(), foreign_tie=None):
    """Components and pin ties of one cluster laid out as flow/spares.tcl does, in rows of about 30 um."""
    components, ties = [], {"low": [(f"{prefix}_tie", "LO")], "high": [(f"{prefix}_tie", "HI")]}
    cells = [(f"{prefix}_tie", spare_groups.TIE)] + [(f"{prefix}_{k}", master) for k, master in enumerate(masters, 1)]
    offset, row = 0.0, 0
    for name, master in cells:
        if name in leave_out:
            continue
        components.append(f"    - {name} {master} + PLACED ( {dbu(x - 15.0 + offset)} {dbu(y + row * 2.72)} ) N ;")
        offset += widths[master][0]
        if offset > 30.0:
            offset, row = 0.0, row + 1
        if master == spare_groups.TIE:
            continue
        for pin in INPUTS[spare_groups.kind_of(master)]:
            if pin == "CLK":
                if name not in on_no_clock:
                    ties.setdefault("clock", []).append((name, pin))
            elif (name, pin) == foreign_tie:
                ties.setdefault("foreign", []).append((name, pin))
            else:
                ties["high" if pin in ("RESET_B", "SET_B") else "low"].append((name, pin))
    return components, ties


def terms(pins):
    return " ".join(f"( {inst} {pin} )" for inst, pin in pins)


def main():
    settings = spare_groups.read_settings(os.path.join(ROOT, "flow", "settings.mk"))
    grid_cells = settings["SPARE_CELLS"].split()
    group_cells = settings["GROUP_SPARE_CELLS"].split()
    widths = spare_groups.lef_sizes(settings["KIT_CELL_LEF"])
    missing_mux = f"spare_late_2_{group_cells.index('sky130_fd_sc_hd__mux2_2') + 1}"
    late_flop = f"spare_late_2_{len(group_cells)}"

    components = [f"    - g_port\\[{index}\\].u_bank/u_sram {SRAM} + FIXED ( {x} {y} ) {orient} ;"
                  for index, (x, y, orient) in enumerate(BANKS)]
    components += [f"    - {name} sky130_fd_sc_hd__sdfrtp_1 + PLACED ( {dbu(x - 5.75)} {dbu(y - 1.36)} ) N ;"
                   for name, x, y in REGISTERS]
    components.append(f"    - u_core_clk_mux/u_mux sky130_fd_sc_hd__mux2_1 + PLACED ( {dbu(1500.0)} {dbu(1250.0)} ) N ;")
    nets = []
    clocked = []
    foreign = []
    for prefix, masters, x, y, options in [
            ("spare_1", grid_cells, 1360.0, 1200.0, {}),
            ("spare_late_2", group_cells, 1300.0, 1200.0, {"leave_out": {missing_mux}, "on_no_clock": {late_flop}}),
            ("spare_commit_3", group_cells, 1800.0, 1300.0, {"foreign_tie": ("spare_commit_3_1", "A")})]:
        placed, ties = cluster(prefix, masters, x, y, widths, **options)
        components += placed
        nets.append(f"    - {prefix}_low {terms(ties['low'])} + USE SIGNAL ;")
        nets.append(f"    - {prefix}_high {terms(ties['high'])} + USE SIGNAL ;")
        clocked += ties.get("clock", [])
        foreign += ties.get("foreign", [])
    nets[0] = nets[0].replace(" + USE SIGNAL ;", f" {terms(foreign)} + USE SIGNAL ;")
    nets.append(f"    - {CLOCK_NET} ( u_core_clk_mux/u_mux X ) "
                f"{terms([(name, 'CLK') for name, _, _ in REGISTERS] + clocked)} + USE CLOCK ;")

    lines = [HEADER.rstrip("\n"), "VERSION 5.8 ;", 'DIVIDERCHAR "/" ;', 'BUSBITCHARS "[]" ;', "DESIGN pastel_ppf ;",
             f"UNITS DISTANCE MICRONS {UNITS} ;", "DIEAREA ( 0 0 ) ( 2640400 2581280 ) ;",
             "ROW ROW_0 unithd 10120 10880 N DO 5696 BY 1 STEP 460 0 ;",
             "ROW ROW_1 unithd 10120 2567680 FS DO 5696 BY 1 STEP 460 0 ;",
             f"COMPONENTS {len(components)} ;", *components, "END COMPONENTS",
             f"NETS {len(nets)} ;", *nets, "END NETS", "END DESIGN"]
    with open(os.path.join(HERE, "spare_groups_short.def"), "w") as out:
        out.write("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
