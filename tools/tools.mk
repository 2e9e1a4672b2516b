# Tool commands of the flow
#
# Synthesis runs gatesyn and the layout runs laypnr. Pictures and the odb Python steps run in openroad,
# which cannot read laypnr's databases, so layouts pass between them as DEF.

GATESYN := gatesyn
LAYPNR := laypnr
OPENROAD := openroad

SYNTHESIZE = $(GATESYN) tools/synth.tcl
PNR = $(LAYPNR) -no_splash -threads $(THREADS) -exit
PNR_LOG = -log
ODB_PYTHON = $(OPENROAD) -no_splash -threads $(THREADS) -exit -python
PICTURE = QT_QPA_PLATFORM=offscreen $(OPENROAD) -no_splash -exit
KLAYOUT := klayout

# Repair rounds on the routed layout, in laypnr's own commands, sourced by flow/route.tcl, and its setting for
# the repairs of placement and the clock tree, sourced by flow/place.tcl and flow/clock_repair.tcl
ECO_SCRIPT := tools/eco.tcl
REPAIR_HOOKS := tools/repair_hooks.tcl
export ECO_SCRIPT REPAIR_HOOKS
