# Scan swap: every flip-flop of the floorplan becomes its scan twin (sky130_fd_sc_hd__sdf*)
#
# Run by openroad -python on the floorplan's DEF. The twin takes the flip-flop's name, place and
# connections, and its scan enable goes to scan_en. The scan data inputs stay open until the chains are
# stitched after the first global placement. Clock gates that synthesis added get scan_en on their test
# enable too, so that every gate is open in shift mode.

import os
import re
import sys

import odb
from openroad import Design, Tech

stage = os.environ["STAGE_DIR"]
tech = Tech()
for lef in (os.environ["TECH_LEF"], os.environ["CELL_LEF"], os.environ["SRAM_LEF"]):
    tech.readLef(lef)
design = Design(tech)
design.readDef(f"{stage}/1_floorplan.def")
block = design.getBlock()
db = tech.getDB()

scan_enable = block.findBTerm("scan_en").getNet()
if scan_enable is None:
    sys.exit("scan swap: scan_en has no net")

# Flip-flops
swapped = 0
for inst in list(block.getInsts()):
    master = inst.getMaster()
    flop = re.fullmatch(r"sky130_fd_sc_hd__(df\w+)", master.getName())
    if not flop:
        continue
    twin = db.findMaster(f"sky130_fd_sc_hd__s{flop.group(1)}")
    if twin is None:
        sys.exit(f"scan swap: {master.getName()} of {inst.getName()} has no scan twin")

    name = inst.getName()
    connections = {term.getMTerm().getName(): term.getNet() for term in inst.getITerms() if term.getNet()}
    odb.dbInst.destroy(inst)
    scan_flop = odb.dbInst.create(block, twin, name)
    for pin, net in connections.items():
        term = scan_flop.findITerm(pin)
        term.connect(net)
        if net.isSpecial():
            term.setSpecial()
    scan_flop.findITerm("SCE").connect(scan_enable)
    swapped += 1

# Clock gates
# A gate whose test enable is tied or open gets scan_en; the tie cell goes when nothing else reads it
opened = 0
for inst in block.getInsts():
    if not re.fullmatch(r"sky130_fd_sc_hd__sdlclkp_\d+", inst.getMaster().getName()):
        continue
    test = inst.findITerm("SCE")
    net = test.getNet()
    if net is not None and net.getName() == scan_enable.getName():
        continue
    test.disconnect()
    test.connect(scan_enable)
    opened += 1
    if net is None:
        continue
    loads = [term for term in net.getITerms() if term.isInputSignal()]
    drivers = [term for term in net.getITerms() if term.isOutputSignal()]
    if not loads and not net.getBTerms():
        for driver in drivers:
            if driver.getInst().getMaster().getName().startswith("sky130_fd_sc_hd__conb_"):
                tie = driver.getInst()
                driver.disconnect()
                if not any(term.getNet() for term in tie.getITerms() if term.isOutputSignal()):
                    odb.dbInst.destroy(tie)
        odb.dbNet.destroy(net)

print(f"scan swap: {swapped} flip-flops swapped for scan twins, {opened} clock gates given scan_en")
design.writeDef(f"{stage}/1_scan.def")
