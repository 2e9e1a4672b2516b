# pastel_ppf implementation flow
#
# Each stage keeps its database in build/flow/<stage>/ and is run again only when the content of one of
# its inputs or settings changes; flow/stamp.py keeps a hash of them for make to compare dates with. The cell
# LEF is an input of every layout stage, since each database keeps the cells as the LEF gave them.

include flow/settings.mk
include tools/tools.mk
include tb/bench.mk
include model/murphi/model.mk

PYTHON := python3
FLOW_DIR := flow
RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py)

export THREADS DESIGN PLATFORM_DIR TECH_LEF CELL_LEF RC_SETTINGS SLOW_LIB FAST_LIB SRAM SRAM_LIB SRAM_LEF
export FUNC_SDC SHIFT_SDC DONT_USE KEEP_MODULES RESETS FLOW_DIR
export PLACE_UTILIZATION MAX_ASPECT FROZEN_CORE_WIDTH FROZEN_CORE_HEIGHT WEST_BAND EAST_BAND NORTH_STRIP SOUTH_STRIP CHANNEL CENTRE_BAND COLUMN_GAP
export MACRO_HALO CORE_MARGIN TAP_CELL TAP_DISTANCE PIN_LAYER_WEST_EAST PIN_LAYER_NORTH_SOUTH
export MET5_WIDTH MET5_PITCH MET5_OFFSET MET4_WIDTH MET4_PITCH MET4_OFFSET MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY PLACE_PADDING PLACE_SEED SLEW_MARGIN CAP_MARGIN PLACE_SETUP_MARGIN DONT_USE_PLACE SPARE_PITCH SPARE_CELLS \
	SPARE_GROUPS SPARE_GROUP_MARGIN GROUP_SPARE_CELLS
export TYPICAL_LIB SRAM_POWER_W SUPPLY_VOLTS
export CLOCK_LAYERS CLOCK_LAYERS_NDR CORE_CLOCK_MUX TRUNK_BUFFER TRUNK_INVERTER TRUNK_STEP TAP_SINKS TAP_REACH LEAF_SINKS LEAF_REACH LEAF_BUFFER BRANCH_LOADS FAN_LOADS TRUNK_LOADS RESET_LOADS RESET_REACH RESET_STEP TREE_BUFFERS TREE_MAX_SLEW TREE_MAX_SKEW
export BALANCE_CELLS BALANCE_COARSE BALANCE_FINE BALANCE_ROUNDS BALANCE_ROUTED_ROUNDS CLOCK_SETUP_MARGIN HOLD_MARGIN
export SKEW_CELL SKEW_STEP SKEW_HOLD_SHARE SKEW_TARGET SKEW_KEEP SKEW_MAX SKEW_SINKS SKEW_LATEST SKEW_REGION_SPREAD SKEW_DOMAIN_SPREAD
export ROUTE_ADJUSTMENTS ECO_ROUNDS ECO_SETUP_MARGIN ECO_HOLD_MARGIN ECO_SLEW_MARGIN SHIFT_HOLD_MARGIN DIODE_CELL ANTENNA_MARGIN ROUTE_ITERATIONS SRAM_NET_LAYERS DRIVE_BUFFER DECAP_CELLS FILL_CELLS RCX_RULES_SLOW RCX_RULES_TYPICAL RCX_RULES_FAST VIA_OHMS
export FINAL_SETUP_MARGIN FINAL_HOLD_MARGIN FINAL_CLOCK_LATEST FINAL_REGION_SPREAD FINAL_DOMAIN_SPREAD FINAL_CLOCK_MARGIN \
	FINAL_SKEW_CELL FINAL_SKEW_DELAY FINAL_SKEW_AIM FINAL_SKEW_KEEP FINAL_EARLY_LEAST FINAL_EARLY_ENDS \
	FINAL_SWAP_CELLS FINAL_SWAP_REACH

FLOOR_SETTINGS := $(PLACE_UTILIZATION) $(MAX_ASPECT) $(FROZEN_CORE_WIDTH) $(FROZEN_CORE_HEIGHT) $(WEST_BAND) $(EAST_BAND) $(NORTH_STRIP) $(SOUTH_STRIP) \
	$(CHANNEL) $(CENTRE_BAND) $(COLUMN_GAP) $(MACRO_HALO) $(CORE_MARGIN) $(TAP_CELL) $(TAP_DISTANCE) \
	$(PIN_LAYER_WEST_EAST) $(PIN_LAYER_NORTH_SOUTH) $(MET5_WIDTH) $(MET5_PITCH) $(MET5_OFFSET) \
	$(MET4_WIDTH) $(MET4_PITCH) $(MET4_OFFSET)

.PHONY: all macro-views synth counts floorplan place cts global-route route final gds picture routed-picture congestion-map clock-report check-clock-report-fails pin-order \
	ir-estimate check-floorplan \
	check-floorplan-fails check-pins check-pins-fails check-route check-route-fails check-bench-fails early ci FORCE
all: gds

# Run-time views of the SRAM and the cells for the flow
VIEWS_DIR := $(BUILD)/views
macro-views: $(SRAM_LIB) $(CELL_LEF)

$(VIEWS_DIR)/inputs.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/macro_views.py flow/cell_views.py $(KIT_SRAM_LIB) $(KIT_SRAM_LEF) $(KIT_CELL_LEF) \
		$(KIT_CELL_GDS)

$(SRAM_LIB) $(SRAM_LEF) $(CELL_LEF) &: $(VIEWS_DIR)/inputs.sha
	$(PYTHON) flow/macro_views.py --lib $(KIT_SRAM_LIB) --lef $(KIT_SRAM_LEF) --out $(VIEWS_DIR)
	$(PYTHON) flow/cell_views.py --lef $(KIT_CELL_LEF) --gds $(KIT_CELL_GDS) --out $(VIEWS_DIR)

# Release 1.2's RTL
# rtl/ with the change of release 1.3 taken back, checked against release 1.2's checksums, on which the counter
# proofs and the saturation runs must fail
BASE_RTL_DIR := $(BUILD)/base_rtl
BASE_PATCH := flow/release-1.2-rtl.patch
BASE_SUMS := flow/release-1.2-rtl.sha256
BASE_RTL_FILES := $(addprefix $(BASE_RTL_DIR)/,$(RTL_FILES))
.PHONY: base-rtl
base-rtl: $(BASE_RTL_DIR)/rtl.done

$(BASE_RTL_DIR)/rtl.done: $(RTL_FILES) $(BASE_PATCH) $(BASE_SUMS)
	rm -rf $(BASE_RTL_DIR)
	mkdir -p $(BASE_RTL_DIR)
	cp -r rtl $(BASE_RTL_DIR)/
	patch -s -p0 -d $(BASE_RTL_DIR) < $(BASE_PATCH)
	grep -v '^#' $(BASE_SUMS) | (cd $(BASE_RTL_DIR) && sha256sum --quiet --strict -c -)
	touch $@

# Release 1.3's RTL, as signed off before the three mends, on which their runs and proof must fail
RELEASE13_RTL_DIR := $(BUILD)/release_1.3_rtl
RELEASE13_PATCH := flow/release-1.3-rtl.patch
RELEASE13_SUMS := flow/release-1.3-rtl.sha256
RELEASE13_RTL_FILES := $(addprefix $(RELEASE13_RTL_DIR)/,$(RTL_FILES))

$(RELEASE13_RTL_DIR)/rtl.done: $(RTL_FILES) $(RELEASE13_PATCH) $(RELEASE13_SUMS)
	rm -rf $(RELEASE13_RTL_DIR)
	mkdir -p $(RELEASE13_RTL_DIR)
	cp -r rtl $(RELEASE13_RTL_DIR)/
	patch -s -p0 -d $(RELEASE13_RTL_DIR) < $(RELEASE13_PATCH)
	grep -v '^#' $(RELEASE13_SUMS) | (cd $(RELEASE13_RTL_DIR) && sha256sum --quiet --strict -c -)
	touch $@

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
synth: $(SYNTH_NETLIST)
counts: $(SYNTH_DIR)/unit_cells.rst

$(SYNTH_DIR)/inputs.sha: $(SRAM_LIB) FORCE
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF) \
		--value "$(THREADS) $(DONT_USE) $(KEEP_MODULES) $(RESETS) $(SLOW_LIB) $(TECH_LEF) $(KIT_CELL_LEF)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/rtl.list
	SYNTH_OUT=$(SYNTH_DIR) RTL_LIST=$(SYNTH_DIR)/rtl.list TOP=$(DESIGN) SDC=$(FUNC_SDC) CELL_LEF=$(KIT_CELL_LEF) \
		$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/unit_cells.rst: $(SYNTH_NETLIST) flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py $(SYNTH_NETLIST) --top $(DESIGN) --out $@

# Floorplan, pins, taps and power grid, then the swap to scan flip-flops
FLOOR_DIR := $(BUILD)/floorplan
floorplan: $(FLOOR_DIR)/1_scan.def

$(FLOOR_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/pins.tcl \
		flow/power_grid.tcl flow/supplies.tcl flow/scan_swap.py $(SRAM_LEF) $(CELL_LEF) --value "$(FLOOR_SETTINGS)"

$(FLOOR_DIR)/1_scan.def: $(FLOOR_DIR)/inputs.sha
	mkdir -p $(FLOOR_DIR)
	STAGE_DIR=$(FLOOR_DIR) NETLIST=$(SYNTH_NETLIST) $(PNR) $(PNR_LOG) $(FLOOR_DIR)/floorplan.log flow/floorplan.tcl \
		> /dev/null || { tail -30 $(FLOOR_DIR)/floorplan.log; exit 1; }
	STAGE_DIR=$(FLOOR_DIR) $(ODB_PYTHON) flow/scan_swap.py > $(FLOOR_DIR)/scan_swap.log 2>&1 \
		|| { tail -30 $(FLOOR_DIR)/scan_swap.log; exit 1; }
	grep -h -E "^(floorplan|scan swap):" $(FLOOR_DIR)/floorplan.log $(FLOOR_DIR)/scan_swap.log

# Seed of the first global placement: that of release 1.3's RTL, as signed off before the three mends, made by
# this flow in a build of its own (flow/place_seed.tcl). PLACE_SEED_DEF= (empty) places without a seed.
SEED_BUILD := $(BUILD)/seed
SEED_DEF := $(SEED_BUILD)/place/2_1_global.def
PLACE_SEED_DEF ?= $(SEED_DEF)
export PLACE_SEED_DEF
.PHONY: place-seed
place-seed: $(SEED_DEF)

$(SEED_DEF): $(RELEASE13_RTL_DIR)/rtl.done FORCE
	$(MAKE) --no-print-directory BUILD=$(SEED_BUILD) RTL_FILES="$(RELEASE13_RTL_FILES)" PLACE_SEED_DEF= \
		$(SEED_BUILD)/place/2_place.def

# Placement: global, scan stitch by location, then repair and detailed placement
PLACE_DIR := $(BUILD)/place
PLACE_SETTINGS := $(PLACE_DENSITY) $(PLACE_PADDING) $(PLACE_SEED) $(SPARE_PITCH) $(SPARE_CELLS) $(SPARE_GROUP_MARGIN) $(GROUP_SPARE_CELLS) $(SLEW_MARGIN) $(CAP_MARGIN) $(PLACE_SETUP_MARGIN) $(DONT_USE_PLACE) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
place: $(PLACE_DIR)/2_place.def

$(PLACE_DIR)/inputs.sha: $(FLOOR_DIR)/1_scan.def $(PLACE_SEED_DEF) FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOOR_DIR)/1_scan.def $(SYNTH_NETLIST) $(FUNC_SDC) $(CELL_LEF) flow/place.tcl flow/anchors.tcl \
		flow/place_seed.tcl $(PLACE_SEED_DEF) \
		flow/scan_stitch.py flow/spares.tcl $(SPARE_GROUPS) $(REPAIR_HOOKS) flow/netlist.py flow/place_timing.tcl flow/paths_by_unit.py --value "$(PLACE_SETTINGS)"

$(PLACE_DIR)/2_place.def: $(PLACE_DIR)/inputs.sha
	mkdir -p $(PLACE_DIR)
	STAGE_DIR=$(PLACE_DIR) FLOOR_DIR=$(FLOOR_DIR) PLACE_STEP=global \
		$(PNR) $(PNR_LOG) $(PLACE_DIR)/global.log flow/place.tcl > /dev/null \
		|| { tail -30 $(PLACE_DIR)/global.log; exit 1; }
	STAGE_DIR=$(PLACE_DIR) NETLIST=$(SYNTH_NETLIST) $(ODB_PYTHON) flow/scan_stitch.py > $(PLACE_DIR)/scan_stitch.log 2>&1 \
		|| { tail -30 $(PLACE_DIR)/scan_stitch.log; exit 1; }
	STAGE_DIR=$(PLACE_DIR) FLOOR_DIR=$(FLOOR_DIR) PLACE_STEP=detail \
		$(PNR) $(PNR_LOG) $(PLACE_DIR)/detail.log flow/place.tcl > /dev/null \
		|| { tail -30 $(PLACE_DIR)/detail.log; exit 1; }
	STAGE_DIR=$(PLACE_DIR) $(PNR) $(PNR_LOG) $(PLACE_DIR)/timing.log flow/place_timing.tcl > /dev/null \
		|| { tail -30 $(PLACE_DIR)/timing.log; exit 1; }
	$(PYTHON) flow/paths_by_unit.py $(PLACE_DIR)/setup_worst.txt > $(PLACE_DIR)/paths_by_unit.txt
	grep -h "^scan stitch:" $(PLACE_DIR)/scan_stitch.log
	cat $(PLACE_DIR)/place.json

# Clock structure: muxes, trunk, taps and trees, the scan clock lined up in shift, then repair at both corners
CTS_DIR := $(BUILD)/cts
CTS_SETTINGS := $(CLOCK_LAYERS) $(CLOCK_LAYERS_NDR) $(CORE_CLOCK_MUX) $(TRUNK_BUFFER) $(TRUNK_INVERTER) $(TRUNK_STEP) $(TAP_SINKS) $(TAP_REACH) $(LEAF_SINKS) $(LEAF_REACH) $(LEAF_BUFFER) \
	$(BRANCH_LOADS) $(FAN_LOADS) $(TRUNK_LOADS) $(RESET_LOADS) $(RESET_REACH) $(RESET_STEP) $(TREE_BUFFERS) \
	$(TREE_MAX_SLEW) $(TREE_MAX_SKEW) $(BALANCE_CELLS) $(BALANCE_COARSE) $(BALANCE_FINE) $(BALANCE_ROUNDS) \
	$(CLOCK_SETUP_MARGIN) $(HOLD_MARGIN) $(SLEW_MARGIN) $(CAP_MARGIN) $(DONT_USE_PLACE)
cts: $(CTS_DIR)/3_cts.def

$(CTS_DIR)/inputs.sha: $(PLACE_DIR)/2_place.def FORCE
	@$(PYTHON) flow/stamp.py $@ $(PLACE_DIR)/2_place.def $(FUNC_SDC) $(SHIFT_SDC) $(CELL_LEF) flow/clock_trunk.tcl \
		flow/clock_repair.tcl flow/shift_repair.tcl flow/supplies.tcl $(REPAIR_HOOKS) --value "$(CTS_SETTINGS)"

$(CTS_DIR)/3_cts.def: $(CTS_DIR)/inputs.sha
	mkdir -p $(CTS_DIR)
	STAGE_DIR=$(CTS_DIR) PLACE_DIR=$(PLACE_DIR) CLOCK_STEP=tree $(PNR) $(PNR_LOG) $(CTS_DIR)/tree.log \
		flow/clock_trunk.tcl > /dev/null || { tail -30 $(CTS_DIR)/tree.log; exit 1; }
	STAGE_DIR=$(CTS_DIR) PLACE_DIR=$(PLACE_DIR) CLOCK_STEP=scan $(PNR) $(PNR_LOG) $(CTS_DIR)/scan.log \
		flow/clock_trunk.tcl > /dev/null || { tail -30 $(CTS_DIR)/scan.log; exit 1; }
	STAGE_DIR=$(CTS_DIR) $(PNR) $(PNR_LOG) $(CTS_DIR)/repair.log flow/clock_repair.tcl > /dev/null \
		|| { tail -30 $(CTS_DIR)/repair.log; exit 1; }
	STAGE_DIR=$(CTS_DIR) $(PNR) $(PNR_LOG) $(CTS_DIR)/shift.log flow/shift_repair.tcl > /dev/null \
		|| { tail -30 $(CTS_DIR)/shift.log; exit 1; }
	grep -h -E "^(clock trunk|scan clock|balance):" $(CTS_DIR)/tree.log $(CTS_DIR)/scan.log
	cat $(CTS_DIR)/cts.json $(CTS_DIR)/shift.json

# Routing: global route and antenna repair, then detailed route, filler cells and extracted timing
ROUTE_DIR := $(BUILD)/route
ROUTE_SETTINGS := $(BALANCE_CELLS) $(BALANCE_COARSE) $(BALANCE_FINE) $(BALANCE_ROUTED_ROUNDS) $(ROUTE_ADJUSTMENTS) $(HOLD_MARGIN) $(DIODE_CELL) $(ANTENNA_MARGIN) $(ROUTE_ITERATIONS) $(SRAM_NET_LAYERS) $(DRIVE_BUFFER) $(DECAP_CELLS) $(FILL_CELLS) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) $(CLOCK_LAYERS) $(SKEW_CELL) $(SKEW_STEP) $(SKEW_HOLD_SHARE) $(SKEW_TARGET) $(SKEW_KEEP) $(SKEW_MAX) $(SKEW_SINKS) $(SKEW_LATEST) $(SKEW_REGION_SPREAD) $(SKEW_DOMAIN_SPREAD) $(ECO_ROUNDS) $(ECO_SETUP_MARGIN) $(ECO_HOLD_MARGIN) $(ECO_SLEW_MARGIN) $(SHIFT_CORNERS) $(SHIFT_HOLD_MARGIN)
ROUTED_DEF := $(ROUTE_DIR)/4_3_fill.def
route: $(ROUTED_DEF)

$(ROUTE_DIR)/inputs.sha: $(CTS_DIR)/3_cts.def FORCE
	@$(PYTHON) flow/stamp.py $@ $(CTS_DIR)/3_cts.def $(FUNC_SDC) $(SHIFT_SDC) flow/route.tcl flow/clock_balance.tcl flow/clock_skew.tcl $(ECO_SCRIPT) flow/supplies.tcl \
		$(SRAM_LEF) $(CELL_LEF) $(RCX_RULES_SLOW) $(RCX_RULES_TYPICAL) $(RCX_RULES_FAST) \
		--value "$(ROUTE_SETTINGS)"

GLOBAL_ROUTE := $(ROUTE_DIR)/4_1_global.odb
global-route: $(GLOBAL_ROUTE)

$(GLOBAL_ROUTE): $(ROUTE_DIR)/inputs.sha
	mkdir -p $(ROUTE_DIR)
	STAGE_DIR=$(ROUTE_DIR) CTS_DIR=$(CTS_DIR) ROUTE_STEP=global $(PNR) $(PNR_LOG) $(ROUTE_DIR)/global.log \
		flow/route.tcl > /dev/null || { tail -30 $(ROUTE_DIR)/global.log; exit 1; }
	$(PYTHON) flow/route_figures.py --global-log $(ROUTE_DIR)/global.log --out $(ROUTE_DIR)/global.json
	cat $(ROUTE_DIR)/global.json

$(ROUTED_DEF): $(GLOBAL_ROUTE)
	STAGE_DIR=$(ROUTE_DIR) ROUTE_STEP=detail $(PNR) $(PNR_LOG) $(ROUTE_DIR)/detail.log flow/route.tcl > /dev/null \
		|| { tail -30 $(ROUTE_DIR)/detail.log; exit 1; }
	STAGE_DIR=$(ROUTE_DIR) ROUTE_STEP=balance $(PNR) $(PNR_LOG) $(ROUTE_DIR)/balance.log flow/route.tcl > /dev/null \
		|| { tail -30 $(ROUTE_DIR)/balance.log; exit 1; }
	grep -h "^clock balance:" $(ROUTE_DIR)/balance.log
	STAGE_DIR=$(ROUTE_DIR) ROUTE_STEP=eco $(PNR) $(PNR_LOG) $(ROUTE_DIR)/eco.log flow/route.tcl > /dev/null \
		|| { tail -30 $(ROUTE_DIR)/eco.log; exit 1; }
	rm -f $(ROUTE_DIR)/4_2_shift.odb
	for corner in $(SHIFT_CORNERS); do \
		STAGE_DIR=$(ROUTE_DIR) ROUTE_STEP=shift SHIFT_CORNER=$$corner $(PNR) $(PNR_LOG) $(ROUTE_DIR)/shift_$$corner.log \
			flow/route.tcl > /dev/null || { tail -30 $(ROUTE_DIR)/shift_$$corner.log; exit 1; }; \
	done
	STAGE_DIR=$(ROUTE_DIR) ROUTE_STEP=fill $(PNR) $(PNR_LOG) $(ROUTE_DIR)/fill.log flow/route.tcl > /dev/null \
		|| { tail -30 $(ROUTE_DIR)/fill.log; exit 1; }
	cat $(ROUTE_DIR)/global.json $(foreach corner,$(SHIFT_CORNERS),$(ROUTE_DIR)/shift_$(corner).json) $(ROUTE_DIR)/route.json

# The final layout: the last ECO on parasitics extracted as sign-off extracts them (flow/route_final.tcl)
# The parasitics of each corner come from flow/view_spef.tcl, in the open tool that the hand-off views use.
FINAL_DIR := $(ROUTE_DIR)/final
FINAL_DB := $(ROUTE_DIR)/4_4_final.odb
FINAL_DEF := $(ROUTE_DIR)/4_4_final.def
FINAL_SETTINGS := $(FINAL_SETUP_MARGIN) $(FINAL_HOLD_MARGIN) $(FINAL_CLOCK_LATEST) $(FINAL_REGION_SPREAD) $(FINAL_DOMAIN_SPREAD) \
	$(FINAL_CLOCK_MARGIN) $(FINAL_SKEW_CELL) $(FINAL_SKEW_DELAY) $(FINAL_SKEW_AIM) $(FINAL_SKEW_KEEP) $(FINAL_EARLY_LEAST) $(FINAL_EARLY_ENDS) $(FINAL_SWAP_CELLS) $(FINAL_SWAP_REACH) $(SKEW_HOLD_SHARE) $(ROUTE_ITERATIONS) $(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER) \
	$(CLOCK_LAYERS) $(SRAM_NET_LAYERS) $(DECAP_CELLS) $(FILL_CELLS) $(VIA_OHMS) $(DONT_USE_PLACE)
final: $(FINAL_DEF)

# FINAL_PARASITICS(def, slow spef, fast spef): both corners' parasitics of a routed DEF, side by side
FINAL_PARASITICS = \
	ROUTED_DEF=$(1) VIA_OHMS="$(VIA_OHMS)" RCX_CORNER=max RCX_CORNER_RULES=$(KIT_RCX_RULES).max.calibre SPEF_OUT=$(2) \
		$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/view_spef.tcl > $(2).log 2>&1 & slow=$$!; \
	ROUTED_DEF=$(1) VIA_OHMS="$(VIA_OHMS)" RCX_CORNER=min RCX_CORNER_RULES=$(KIT_RCX_RULES).min.calibre SPEF_OUT=$(3) \
		$(OPENROAD) -no_splash -threads $(THREADS) -exit flow/view_spef.tcl > $(3).log 2>&1 & fast=$$!; \
	wait $$slow || { tail -20 $(2).log; exit 1; }; wait $$fast || { tail -20 $(3).log; exit 1; }

FINAL_ENV = STAGE_DIR=$(FINAL_DIR)

$(FINAL_DIR)/inputs.sha: $(ROUTED_DEF) FORCE
	@$(PYTHON) flow/stamp.py $@ $(ROUTED_DEF) $(ROUTE_DIR)/4_3_fill.odb $(FUNC_SDC) flow/route_final.tcl flow/clock_final.tcl flow/fill_rows.tcl \
		flow/view_spef.tcl flow/supplies.tcl $(ECO_SCRIPT) $(SRAM_LEF) $(CELL_LEF) $(SRAM_LIB) \
		--value "$(FINAL_SETTINGS)"

$(FINAL_DEF): $(FINAL_DIR)/inputs.sha
	mkdir -p $(FINAL_DIR)
	$(call FINAL_PARASITICS,$(ROUTED_DEF),$(FINAL_DIR)/fill_slow.spef,$(FINAL_DIR)/fill_fast.spef)
	$(FINAL_ENV) FINAL_STEP=clock FINAL_INPUT_DB=$(ROUTE_DIR)/4_3_fill.odb SPEF_SLOW=$(FINAL_DIR)/fill_slow.spef \
		SPEF_FAST=$(FINAL_DIR)/fill_fast.spef $(PNR) $(PNR_LOG) $(FINAL_DIR)/clock.log flow/route_final.tcl > /dev/null \
		|| { tail -30 $(FINAL_DIR)/clock.log; exit 1; }
	rm -f $(FINAL_DIR)/fill_slow.spef $(FINAL_DIR)/fill_fast.spef
	$(call FINAL_PARASITICS,$(ROUTE_DIR)/4_4_clock.def,$(FINAL_DIR)/clock_slow.spef,$(FINAL_DIR)/clock_fast.spef)
	$(FINAL_ENV) FINAL_STEP=repair FINAL_INPUT_DB=$(ROUTE_DIR)/4_4_clock.odb SPEF_SLOW=$(FINAL_DIR)/clock_slow.spef \
		SPEF_FAST=$(FINAL_DIR)/clock_fast.spef $(PNR) $(PNR_LOG) $(FINAL_DIR)/repair.log flow/route_final.tcl > /dev/null \
		|| { tail -30 $(FINAL_DIR)/repair.log; exit 1; }
	rm -f $(FINAL_DIR)/clock_slow.spef $(FINAL_DIR)/clock_fast.spef
	$(call FINAL_PARASITICS,$(ROUTE_DIR)/4_4_repair.def,$(FINAL_DIR)/repair_slow.spef,$(FINAL_DIR)/repair_fast.spef)
	$(FINAL_ENV) FINAL_STEP=slew FINAL_INPUT_DB=$(ROUTE_DIR)/4_4_repair.odb SPEF_SLOW=$(FINAL_DIR)/repair_slow.spef \
		SPEF_FAST=$(FINAL_DIR)/repair_fast.spef $(PNR) $(PNR_LOG) $(FINAL_DIR)/slew.log flow/route_final.tcl > /dev/null \
		|| { tail -30 $(FINAL_DIR)/slew.log; exit 1; }
	rm -f $(FINAL_DIR)/repair_slow.spef $(FINAL_DIR)/repair_fast.spef
	$(call FINAL_PARASITICS,$(FINAL_DEF),$(FINAL_DIR)/final_slow.spef,$(FINAL_DIR)/final_fast.spef)
	$(FINAL_ENV) FINAL_STEP=report FINAL_INPUT_DB=$(FINAL_DB) SPEF_SLOW=$(FINAL_DIR)/final_slow.spef \
		SPEF_FAST=$(FINAL_DIR)/final_fast.spef $(PNR) $(PNR_LOG) $(FINAL_DIR)/report.log flow/route_final.tcl > /dev/null \
		|| { tail -30 $(FINAL_DIR)/report.log; exit 1; }
	rm -f $(FINAL_DIR)/final_slow.spef $(FINAL_DIR)/final_fast.spef
	grep -h "^final" $(FINAL_DIR)/clock.log $(FINAL_DIR)/repair.log $(FINAL_DIR)/slew.log $(FINAL_DIR)/report.log
	cat $(FINAL_DIR)/clock.json $(FINAL_DIR)/repair.json $(FINAL_DIR)/slew.json $(FINAL_DIR)/final.json

# GDS: the final DEF streamed with the layouts of the kit's cells and the SRAM
GDS_DIR := $(BUILD)/gds
GDS := $(GDS_DIR)/$(DESIGN).gds
gds: $(GDS)

$(GDS): $(FINAL_DEF) flow/gds.py
	mkdir -p $(GDS_DIR)
	$(KLAYOUT) -zz -rd def=$(abspath $(FINAL_DEF)) -rd out=$(abspath $@) -rd tech=$(LAYER_TECH) \
		-rd lefs="$(abspath $(TECH_LEF)) $(abspath $(CELL_LEF)) $(abspath $(SRAM_LEF))" \
		-rd gds="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" -r flow/gds.py > $(GDS_DIR)/gds.log 2>&1 \
		|| { tail -20 $(GDS_DIR)/gds.log; exit 1; }
	grep "^gds:" $(GDS_DIR)/gds.log

# Overflow of the global route over the die
congestion-map: $(ROUTE_DIR)/congestion.png

$(ROUTE_DIR)/congestion.png: $(ROUTED_DEF) flow/congestion_map.py
	$(PYTHON) flow/congestion_map.py --def $(ROUTE_DIR)/4_1_global.def --lef $(SRAM_LEF) \
		--report $(ROUTE_DIR)/congestion.rpt --out $(ROUTE_DIR)/congestion.ppm
	convert $(ROUTE_DIR)/congestion.ppm -scale 400% -strip $@

# Netlist of the final layout
FINAL_NETLIST := $(ROUTE_DIR)/$(DESIGN).v
$(FINAL_NETLIST): $(FINAL_DEF) flow/write_netlist.tcl
	DATABASE=$(FINAL_DB) NETLIST_OUT=$@ $(PNR) $(PNR_LOG) $(ROUTE_DIR)/netlist.log flow/write_netlist.tcl \
		> /dev/null || { tail -20 $(ROUTE_DIR)/netlist.log; exit 1; }

# Clock report of the routed design at every corner and mode, for hand-off
CLOCK_REPORT_ARGS = --func-sdc $(FUNC_SDC) --shift-sdc $(SHIFT_SDC) --corner slow=$(SLOW_LIB) \
	--corner typical=$(TYPICAL_LIB) --corner fast=$(FAST_LIB)
# The parasitics are the hand-off's, extracted as sign-off extracts them (flow/view_spef.tcl)
clock-report: $(FINAL_DEF) scripts/clock_report.py scripts/clock_report.tcl
	$(MAKE) --no-print-directory $(HANDOFF_SPEF)
	$(PYTHON) scripts/clock_report.py --tool "$(PNR) $(PNR_LOG)" --database $(FINAL_DB) \
		--work $(ROUTE_DIR)/clock_report $(CLOCK_REPORT_ARGS) --spef slow=$(call SPEF_OF,$(SLOW_CORNER)) \
		--spef typical=$(call SPEF_OF,$(TYPICAL_CORNER)) --spef fast=$(call SPEF_OF,$(FAST_CORNER)) \
		--out runs/clock_report.txt

# Spare gates within reach of each group of registers in SPARE_GROUPS on the final layout, against the groups'
# minimums; it fails and names the groups that miss theirs. SPARE_REACH_RUN names the run in the report.
SPARE_REACH_RUN := the current build
.PHONY: spare-reach
spare-reach: $(FINAL_DEF) $(SPARE_GROUPS) scripts/spare_reach.py scripts/spare_groups.py
	$(PYTHON) scripts/spare_reach.py --def $(FINAL_DEF) --settings flow/settings.mk --lef $(KIT_CELL_LEF) \
		--lef $(KIT_SRAM_LEF) --run "$(SPARE_REACH_RUN)" --out runs/spare_reach.txt

# The same report on figures that miss their targets: it must fail and name the misses
check-clock-report-fails:
	$(PYTHON) scripts/clock_report.py --tool unused --database unused --work $(BUILD)/clock_report_fails \
		$(CLOCK_REPORT_ARGS) --figures tests/cases/clock_report_misses --out $(BUILD)/clock_report_fails.txt \
		> /dev/null; test $$? -eq 1
	grep "gated share % 80.0" $(BUILD)/clock_report_fails.txt
	grep "func slow: ingress insertion 4.700" $(BUILD)/clock_report_fails.txt
	grep "shift fast: commit skew 0.550" $(BUILD)/clock_report_fails.txt
	grep "func typical: core_clk domain skew 0.650" $(BUILD)/clock_report_fails.txt
	grep "func slow: rx_clk skew 0.700" $(BUILD)/clock_report_fails.txt

# Clock paths stage by stage, to the latest and earliest sink of each region and of rx_clk, at the slow and typical
# corners with the sign-off parasitics. The database and the SPEFs have no rule here, so this never runs the flow
# or the sign-off again, and it runs on four threads to leave room for other work.
PARASITICS_DIR := build/signoff/$(DESIGN)/parasitics
CLOCK_STAGES := $(ROUTE_DIR)/clock_stages.txt
.PHONY: clock-stages
clock-stages: $(CLOCK_STAGES)

$(CLOCK_STAGES): THREADS := 4
$(CLOCK_STAGES): $(FINAL_DB) $(PARASITICS_DIR)/ss_100C_1v60.spef $(PARASITICS_DIR)/tt_025C_1v80.spef \
		scripts/clock_stages.py scripts/clock_stages.tcl
	$(PYTHON) scripts/clock_stages.py --tool "$(PNR) $(PNR_LOG)" --database $(FINAL_DB) --sdc $(FUNC_SDC) \
		--work $(ROUTE_DIR)/clock_stages --corner slow=$(SLOW_LIB)=$(PARASITICS_DIR)/ss_100C_1v60.spef \
		--corner typical=$(TYPICAL_LIB)=$(PARASITICS_DIR)/tt_025C_1v80.spef --out $@

# Decap budget by floorplan area: the switching charge of a clock edge at tt, on the hand-off SPEF and at
# sign-off's workload activity, against the decap cells that the row gaps of the routed layout can take. The
# database, SPEF and activity have no rule here, so this never runs the flow or sign-off. BUILD and DECAP_RUN
# point it at an earlier build.
DECAP_RUN := the current build
DECAP_ACTIVITY = $(dir $(BUILD))signoff/$(DESIGN)/activity/activity.tcl
DECAP_BUDGET_ARGS = --tool "$(PNR) $(PNR_LOG)" --liberty $(TYPICAL_LIB) --liberty $(KIT_SRAM_LIB) \
	--clock core_clk --clock rx_clk --clock hclk $(addprefix --decap ,$(DECAP_CELLS)) \
	--cell-spice $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/spice/sky130_fd_sc_hd.spice \
	--models $(PDK_ROOT)/sky130A/libs.tech/ngspice
.PHONY: decap-budget check-decap-budget-fails
decap-budget:
	$(PYTHON) scripts/decap_budget.py $(DECAP_BUDGET_ARGS) --database $(ROUTED_DB) \
		--spef $(call SPEF_OF,$(TYPICAL_CORNER)) --activity $(DECAP_ACTIVITY) --run "$(DECAP_RUN)" \
		--work build/decap_budget --out runs/decap_budget.txt

# The same budget on a database that does not exist, then on a small layout with rows in the south strip alone:
# it must fail on both and name the cause
check-decap-budget-fails:
	mkdir -p build/decap_budget_fails
	$(PYTHON) scripts/decap_budget.py $(DECAP_BUDGET_ARGS) --database build/decap_budget_fails/missing.odb \
		--spef /dev/null --activity /dev/null --run "no database" --work build/decap_budget_fails \
		--out build/decap_budget_fails/missing.txt 2> build/decap_budget_fails/missing.log; test $$? -eq 1
	grep "no such input: build/decap_budget_fails/missing.odb" build/decap_budget_fails/missing.log
	$(PYTHON) scripts/decap_budget.py $(DECAP_BUDGET_ARGS) --database tests/cases/floorplan_misses.def \
		--lef $(TECH_LEF) --lef $(KIT_CELL_LEF) --lef $(KIT_SRAM_LEF) --spef /dev/null --activity /dev/null \
		--run "planted misses" --work build/decap_budget_fails --out build/decap_budget_fails/rows.txt \
		2> build/decap_budget_fails/rows.log; test $$? -eq 1
	grep "no rows in the north strip, centre band, south channel 1, south channel 2" build/decap_budget_fails/rows.log

routed-picture: $(ROUTE_DIR)/routed.png

$(ROUTE_DIR)/routed.png: $(FINAL_DEF) flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(ROUTE_DIR)/routed_large.png) PICTURE_WIDTH=$(PICTURE_RENDER_WIDTH) \
		$(PICTURE) flow/picture.tcl > $(ROUTE_DIR)/picture.log 2>&1 || { tail -10 $(ROUTE_DIR)/picture.log; exit 1; }
	convert $(ROUTE_DIR)/routed_large.png -resize $(PICTURE_WIDTH)x -colors 64 -strip $@

picture: $(PLACE_DIR)/placed.png

# The renderer leaves out cells that come out under a pixel, so the picture is drawn large and scaled down
$(PLACE_DIR)/placed.png: $(PLACE_DIR)/2_place.def flow/picture.tcl
	PICTURE_DEF=$< PICTURE_PNG=$(abspath $(PLACE_DIR)/placed_large.png) PICTURE_WIDTH=$(PICTURE_RENDER_WIDTH) \
		$(PICTURE) flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 || { tail -10 $(PLACE_DIR)/picture.log; exit 1; }
	convert $(PLACE_DIR)/placed_large.png -resize $(PICTURE_WIDTH)x -colors 64 -strip $@

# Static drop of the grid on the placed design, with the SRAMs at the power the grid is sized for
ir-estimate: $(PLACE_DIR)/2_place.def flow/ir_estimate.tcl flow/power_sources.py
	$(PYTHON) flow/power_sources.py $(FLOOR_DIR)/1_floorplan.def --csv VDD --volts $(SUPPLY_VOLTS) > $(PLACE_DIR)/VDD.vsrc
	$(PYTHON) flow/power_sources.py $(FLOOR_DIR)/1_floorplan.def --csv VSS > $(PLACE_DIR)/VSS.vsrc
	STAGE_DIR=$(PLACE_DIR) $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/ir_estimate.tcl > $(PLACE_DIR)/ir.log 2>&1 \
		|| { tail -20 $(PLACE_DIR)/ir.log; exit 1; }
	grep -E "^(Net|Total power|Worstcase IR drop|Percentage drop)" $(PLACE_DIR)/ir.log

# Pin order for the neighbours, from the floorplan
pin-order: $(FLOOR_DIR)/1_scan.def flow/pin_order.py
	$(PYTHON) flow/pin_order.py $(FLOOR_DIR)/1_scan.def > flow/pin_order.tsv

# Floorplan and scan targets of the placed design
check-floorplan: $(PLACE_DIR)/2_place.def
	$(PYTHON) scripts/check_floorplan.py --def $< --settings flow/settings.mk --netlist $(SYNTH_NETLIST) --chains 24

# The same check on a small layout that misses its targets: it must fail, and name the misses planted there
check-floorplan-fails:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/floorplan_misses.def --settings flow/settings.mk \
		--chains 24 > $(BUILD)/check_floorplan_fails.txt; test $$? -eq 1
	grep "bank 4 is N, expected MX" $(BUILD)/check_floorplan_fails.txt
	grep "bank 8 has its top edge" $(BUILD)/check_floorplan_fails.txt
	grep "core_clk on south" $(BUILD)/check_floorplan_fails.txt
	grep "inside a bank's halo" $(BUILD)/check_floorplan_fails.txt
	grep "not under 7 mm2" $(BUILD)/check_floorplan_fails.txt
	grep "without scan" $(BUILD)/check_floorplan_fails.txt
	grep "spares: cluster 1 lacks" $(BUILD)/check_floorplan_fails.txt
	grep "spares: 1 inputs not tied to their cluster's tie cell, such as spare_1_1/A" $(BUILD)/check_floorplan_fails.txt
	grep "spares: 1 spare flip-flops on no clock, such as spare_1_2" $(BUILD)/check_floorplan_fails.txt
	grep "spares: 1 cells farther than 230 um from a cluster, such as u_fire/seq_reg at 1860 um" $(BUILD)/check_floorplan_fails.txt
	grep -F "spare groups: late: u_commit/late_count_q* matches no register" $(BUILD)/check_floorplan_fails.txt
	$(PYTHON) scripts/check_floorplan.py --def tests/cases/spare_groups_short.def --settings flow/settings.mk \
		--groups tests/cases/spare_groups_short.tsv --chains 24 > $(BUILD)/check_spare_groups_fails.txt; test $$? -eq 1
	grep -F "spares: cluster 2 (late) lacks ['sky130_fd_sc_hd__mux2_2'] and has nothing besides" \
		$(BUILD)/check_spare_groups_fails.txt
	grep -F "spares: 1 spare flip-flops on no clock, such as spare_late_2_15" $(BUILD)/check_spare_groups_fails.txt
	grep -F "spares: 1 inputs not tied to their cluster's tie cell, such as spare_commit_3_1/A" \
		$(BUILD)/check_spare_groups_fails.txt
	grep -F 'spare groups: late: 1 of 2 registers have fewer than logic=20 within 80 um, such as u_commit/late_count_q[1]$$_DFFE_PN0P_ with 11' \
		$(BUILD)/check_spare_groups_fails.txt
	grep -F "ok    spare groups: commit: 2 registers" $(BUILD)/check_spare_groups_fails.txt
	$(PYTHON) scripts/spare_reach.py --def tests/cases/spare_groups_short.def --settings flow/settings.mk \
		--groups tests/cases/spare_groups_short.tsv --run "planted shortfall" --out $(BUILD)/spare_reach_fails.txt \
		> $(BUILD)/spare_reach_fails.log 2>&1; test $$? -eq 1
	grep -F "spare reach: late misses its minimum: logic=20 at 1 of 2 registers" $(BUILD)/spare_reach_fails.log
	$(PYTHON) scripts/spare_reach.py --def tests/cases/floorplan_misses.def --settings flow/settings.mk \
		--run "planted misses" --out $(BUILD)/spare_reach_none.txt > $(BUILD)/spare_reach_none.log 2>&1; test $$? -eq 1
	grep -F "spare reach: group late has no registers" $(BUILD)/spare_reach_none.log
	$(PYTHON) scripts/spare_list.py --def tests/cases/floorplan_misses.def --cells "$(SPARE_CELLS)" --halo $(MACRO_HALO) \
		--sram $(SRAM) --sram-lef $(KIT_SRAM_LEF) --out $(BUILD)/spares_fails.tsv > $(BUILD)/spare_list_fails.txt; test $$? -eq 1
	grep "spare list: cluster 1 holds" $(BUILD)/spare_list_fails.txt
	$(PYTHON) scripts/spare_list.py --def tests/cases/spare_groups_short.def --cells "$(SPARE_CELLS)" \
		--group-cells "$(GROUP_SPARE_CELLS)" --halo $(MACRO_HALO) --sram $(SRAM) --sram-lef $(KIT_SRAM_LEF) \
		--out $(BUILD)/spares_groups_fails.tsv > $(BUILD)/spare_list_groups_fails.txt; test $$? -eq 1
	grep -F "spare list: cluster 2 (late) holds" $(BUILD)/spare_list_groups_fails.txt

# The saturation runs on release 1.2's RTL, whose error counters wrap at 2^16, and the runs of the timeout start and
# of writes during a core reset on release 1.3's RTL: each must fail, and on what it is there for
BASE_BENCH_BUILD := $(BUILD)/bench_base
RELEASE13_BENCH_BUILD := $(BUILD)/bench_release_1.3
check-bench-fails: $(BASE_RTL_DIR)/rtl.done $(RELEASE13_RTL_DIR)/rtl.done
	rm -f $(BASE_BENCH_BUILD)/saturate_late.log $(BASE_BENCH_BUILD)/saturate_drop.log
	! $(MAKE) --no-print-directory bench BENCH_RTL="$(BASE_RTL_FILES)" BENCH_BUILD=$(BASE_BENCH_BUILD) \
		BENCH_RUNS="saturate_late saturate_drop"
	grep "BENCH FAIL .*: read of 0x040 gives 0x00000001, expected 0x0000ffff to 0x0000ffff" \
		$(BASE_BENCH_BUILD)/saturate_late.log
	grep "BENCH FAIL .*: payload 1 has LATE_COUNT 1 and FIRE_DROP_COUNT 0, expected 65535 to 65535" \
		$(BASE_BENCH_BUILD)/saturate_late.log
	grep "BENCH FAIL .*: payload 2 has LATE_COUNT 13 and FIRE_DROP_COUNT 0, expected 65535 to 65535" \
		$(BASE_BENCH_BUILD)/saturate_late.log
	grep "BENCH FAIL .*: read of 0x044 gives 0x00000007, expected 0x0000ffff to 0x0000ffff" \
		$(BASE_BENCH_BUILD)/saturate_drop.log
	grep "BENCH FAIL .*: payload 2 has LATE_COUNT 0 and FIRE_DROP_COUNT 7, expected 0 to 0 and 65535 to 65535" \
		$(BASE_BENCH_BUILD)/saturate_drop.log
	rm -f $(addprefix $(RELEASE13_BENCH_BUILD)/,timeout_drop.log timeout_pause.log reset_write.log)
	! $(MAKE) --no-print-directory bench BENCH_RTL="$(RELEASE13_RTL_FILES)" BENCH_BUILD=$(RELEASE13_BENCH_BUILD) \
		BENCH_RUNS="timeout_drop timeout_pause reset_write"
	grep "BENCH FAIL .*: read of 0x04c gives 0x00000000, expected 0x00000001 to 0x00000001" \
		$(RELEASE13_BENCH_BUILD)/timeout_drop.log
	grep "BENCH FAIL .*: read of 0x054 gives 0x0000000b, expected 0x0000000c to 0x0000000c" \
		$(RELEASE13_BENCH_BUILD)/timeout_drop.log
	grep "BENCH FAIL .*: 1 expected blocks never arrived, the next is seq 1011" $(RELEASE13_BENCH_BUILD)/timeout_drop.log
	grep "BENCH FAIL .*: read of 0x04c gives 0x00000000, expected 0x00000001 to 0x00000001" \
		$(RELEASE13_BENCH_BUILD)/timeout_pause.log
	grep "BENCH FAIL .*: 4 expected blocks never arrived, the next is seq 2501" $(RELEASE13_BENCH_BUILD)/timeout_pause.log
	grep "BENCH FAIL .*: write of 0x094 gets a wait state with no update on its way, its address phase 3 hclk cycles" \
		$(RELEASE13_BENCH_BUILD)/reset_write.log
	grep "BENCH FAIL .*: write of 0x09c gets a wait state with no update on its way, its address phase 4 hclk cycles" \
		$(RELEASE13_BENCH_BUILD)/reset_write.log
	! grep -E "BENCH FAIL .*its address phase ([0-25-9]|[0-9][0-9]+) hclk" $(RELEASE13_BENCH_BUILD)/reset_write.log

# Pins of the placed design against the pin order handed to the neighbours
check-pins: $(PLACE_DIR)/2_place.def
	$(PYTHON) scripts/check_pins.py --def $< --order flow/pin_order.tsv

# The same check against an order with a pin on another edge, a pin moved and two pins swapped: it must fail
check-pins-fails: $(PLACE_DIR)/2_place.def
	mkdir -p $(BUILD)
	awk -F'\t' 'BEGIN { OFS = "\t" } /^north\t0\t/ { $$1 = "south" } /^west\t5\t/ { $$6 += 3 } \
		/^east\t7\t/ { $$2 = 8; print; next } /^east\t8\t/ { $$2 = 7 } { print }' flow/pin_order.tsv > $(BUILD)/pin_order_misses.tsv
	$(PYTHON) scripts/check_pins.py --def $< --order $(BUILD)/pin_order_misses.tsv > $(BUILD)/check_pins_fails.txt; \
		test $$? -eq 1
	grep "the pin order has south" $(BUILD)/check_pins_fails.txt
	grep "is at (0.400, .*), the pin order has" $(BUILD)/check_pins_fails.txt
	grep "east edge: pin 7 is" $(BUILD)/check_pins_fails.txt

# The routed design against the flow's bars, with the misses that signoff/pending lists excused
CHECK_ROUTE = $(PYTHON) scripts/check_route.py --checks $(ROUTE_DIR)/route_checks.json --timing $(FINAL_DIR)/final.json \
	--global-route $(ROUTE_DIR)/global.json --drc $(FINAL_DIR)/route_drc.rpt --pending signoff/pending
check-route: $(FINAL_DEF) flow/route_checks.tcl scripts/check_route.py
	DATABASE=$(FINAL_DB) OUT=$(ROUTE_DIR)/route_checks.json $(PNR) $(PNR_LOG) $(ROUTE_DIR)/checks.log \
		flow/route_checks.tcl > /dev/null || { tail -20 $(ROUTE_DIR)/checks.log; exit 1; }
	$(CHECK_ROUTE)

# The same check on planted misses: it must fail on them, whatever the open status, and report a pending row whose
# item is met. A miss that pending lists alone gives the open status (0 unless given), and clean figures give 0.
ROUTE_CLEAN := --checks tests/cases/route_clean/checks.json --timing tests/cases/route_clean/timing.json \
	--drc tests/cases/route_clean/drc.rpt
check-route-fails:
	mkdir -p $(BUILD)
	$(PYTHON) scripts/check_route.py --checks tests/cases/route_misses/checks.json \
		--timing tests/cases/route_misses/timing.json --global-route tests/cases/route_misses/global.json \
		--drc tests/cases/route_misses/drc.rpt --pending tests/cases/route_misses/pending --open-status 2 \
		> $(BUILD)/check_route_fails.txt; test $$? -eq 1
	grep "MISS  illegal_macros: 1" $(BUILD)/check_route_fails.txt
	grep "MISS  unrouted_nets: 3" $(BUILD)/check_route_fails.txt
	grep "MISS  global_overflow: 12" $(BUILD)/check_route_fails.txt
	grep "MISS  setup_slow: -0.2" $(BUILD)/check_route_fails.txt
	grep "open  router_drc: 1 (pending)" $(BUILD)/check_route_fails.txt
	grep "stale hold_fast: 0.05 is met, but signoff/pending still lists it" $(BUILD)/check_route_fails.txt
	$(PYTHON) scripts/check_route.py $(ROUTE_CLEAN) --global-route tests/cases/route_open/global.json \
		--pending tests/cases/route_open/pending --open-status 2 > $(BUILD)/check_route_open.txt; test $$? -eq 2
	grep "open  global_overflow: 3042 (pending)" $(BUILD)/check_route_open.txt
	! grep -E "^(MISS|stale)" $(BUILD)/check_route_open.txt
	$(PYTHON) scripts/check_route.py $(ROUTE_CLEAN) --global-route tests/cases/route_open/global.json \
		--pending tests/cases/route_open/pending > /dev/null
	$(PYTHON) scripts/check_route.py $(ROUTE_CLEAN) --global-route tests/cases/route_clean/global.json \
		--pending tests/cases/route_clean/pending --open-status 2 > $(BUILD)/check_route_clean.txt
	test "$$(grep -c "^ok    " $(BUILD)/check_route_clean.txt)" -eq 9

# Early sign-off of the placed layout: constraints in every mode and corner, and the tap rule
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
early: $(PLACE_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Landing checks: the sign-off groups that need no layout, the counter proofs and their failure on release 1.2's
# RTL, then the flow at full size through detailed routing and GDS with its own checks, each seen to fail on a bad
# input, the early sign-off of the placed layout, the equivalence of the routed netlist with the RTL, the scan
# shift through every chain of the routed netlist and the hand-off views
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j 8
	$(MAKE) check-floorplan-fails check-pins-fails check-route-fails check-clock-report-fails check-decap-budget-fails \
		proofs check-proofs-fail check-bench-fails
	$(MAKE) gds
	$(MAKE) check-floorplan check-pins check-route early equiv check-equiv-fails scan-shift check-scan-shift-fails views \
		check-views-fails

FORCE:

include tools/equiv.mk
include tools/scan_sim.mk
include flow/views.mk
include tests/formal/formal.mk

# The whole build from a clean checkout to GDS, then the sign-off command and the project's own checks. Each
# runs even when an earlier one fails. The recipe ends with 1 if any failed, with 2 if none failed but an item of
# signoff/pending is still open, and with 0 when clean, and its last line says which.
.PHONY: signoff
SIGNOFF_REPORT := build/signoff/$(DESIGN)/report.json

# The checks that sign-off left open after an exit of 0, from its report: none after SIGNOFF PASS
SIGNOFF_OPEN = $(PYTHON) -c 'import json, sys; report = json.load(open(sys.argv[1])); \
	names = [report["name"] + ":" + name for name, check in report["checks"].items() if check["status"] not in ("pass", "n/a")]; \
	print("" if report["verdict"] == "PASS" else " ".join(names) or report["verdict"])' $(SIGNOFF_REPORT)

# Make turns every failed recipe into its own exit of 2, so the route check runs once more for its open status.
# SIGNOFF_ARGS=--record renews runs/signoff.csv from the run
signoff: gds
	status=0; open=; \
	signoff run $(SIGNOFF_CONFIG) -j 8 $(SIGNOFF_ARGS) || status=1; \
	if [ $$status -eq 0 ]; then open=$$($(SIGNOFF_OPEN)) || status=1; fi; \
	$(MAKE) -k clock-report clock-stages check-floorplan spare-reach check-pins check-route equiv scan-shift views \
		|| status=1; \
	routed=$$($(CHECK_ROUTE) --open-status 2); \
	case $$? in \
	0) ;; \
	2) open="$$open $$(printf '%s\n' "$$routed" | sed -n 's/^open  \([a-z_]*\):.*/route_\1/p')" ;; \
	*) status=1 ;; \
	esac; \
	if [ $$status -ne 0 ]; then echo "make signoff: failed"; exit 1; fi; \
	if [ -n "$$(echo $$open)" ]; then echo "make signoff: open items:" $$open; exit 2; fi; \
	echo "make signoff: clean"
