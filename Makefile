# pastel_ppf implementation flow
#
# Each stage keeps its database in build/flow/<stage>/ and is run again only when the content of one of
# its inputs or settings changes; flow/stamp.py keeps a hash of them for make to compare dates with.

include flow/settings.mk
include tools/tools.mk

PYTHON := python3
FLOW_DIR := flow
RTL_FILES := $(shell $(PYTHON) flow/rtl_files.py)

export THREADS DESIGN PLATFORM_DIR TECH_LEF CELL_LEF RC_SETTINGS SLOW_LIB FAST_LIB SRAM SRAM_LIB SRAM_LEF
export FUNC_SDC SHIFT_SDC DONT_USE KEEP_MODULES RESETS FLOW_DIR
export PLACE_UTILIZATION MAX_ASPECT WEST_BAND EAST_BAND NORTH_STRIP SOUTH_STRIP CHANNEL CENTRE_BAND COLUMN_GAP
export MACRO_HALO CORE_MARGIN TAP_CELL TAP_DISTANCE PIN_LAYER_WEST_EAST PIN_LAYER_NORTH_SOUTH
export MET5_WIDTH MET5_PITCH MET5_OFFSET MET4_WIDTH MET4_PITCH MET4_OFFSET MIN_ROUTING_LAYER MAX_ROUTING_LAYER
export PLACE_DENSITY PLACE_SEED SLEW_MARGIN CAP_MARGIN PLACE_SETUP_MARGIN DONT_USE_PLACE
export TYPICAL_LIB SRAM_POWER_W SUPPLY_VOLTS

FLOOR_SETTINGS := $(PLACE_UTILIZATION) $(MAX_ASPECT) $(WEST_BAND) $(EAST_BAND) $(NORTH_STRIP) $(SOUTH_STRIP) \
	$(CHANNEL) $(CENTRE_BAND) $(COLUMN_GAP) $(MACRO_HALO) $(CORE_MARGIN) $(TAP_CELL) $(TAP_DISTANCE) \
	$(PIN_LAYER_WEST_EAST) $(PIN_LAYER_NORTH_SOUTH) $(MET5_WIDTH) $(MET5_PITCH) $(MET5_OFFSET) \
	$(MET4_WIDTH) $(MET4_PITCH) $(MET4_OFFSET)

.PHONY: all views synth counts floorplan place picture pin-order ir-estimate check-floorplan check-floorplan-fails early ci FORCE
all: place

# SRAM views for the flow
VIEWS_DIR := $(BUILD)/views
views: $(SRAM_LIB)

$(VIEWS_DIR)/inputs.sha: FORCE
	@$(PYTHON) flow/stamp.py $@ flow/macro_views.py $(KIT_SRAM_LIB) $(KIT_SRAM_LEF)

$(SRAM_LIB) $(SRAM_LEF) &: $(VIEWS_DIR)/inputs.sha
	$(PYTHON) flow/macro_views.py --lib $(KIT_SRAM_LIB) --lef $(KIT_SRAM_LEF) --out $(VIEWS_DIR)

# Synthesis
SYNTH_DIR := $(BUILD)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(DESIGN).v
synth: $(SYNTH_NETLIST)
counts: $(SYNTH_DIR)/unit_cells.rst

$(SYNTH_DIR)/inputs.sha: $(SRAM_LIB) FORCE
	@$(PYTHON) flow/stamp.py $@ $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl $(SRAM_LIB) $(SRAM_LEF) \
		--value "$(THREADS) $(DONT_USE) $(KEEP_MODULES) $(RESETS) $(SLOW_LIB) $(TECH_LEF) $(CELL_LEF)"

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha
	mkdir -p $(SYNTH_DIR)
	printf '%s\n' $(abspath $(RTL_FILES)) > $(SYNTH_DIR)/rtl.list
	SYNTH_OUT=$(SYNTH_DIR) RTL_LIST=$(SYNTH_DIR)/rtl.list TOP=$(DESIGN) SDC=$(FUNC_SDC) \
		$(SYNTHESIZE) > $(SYNTH_DIR)/synth.log 2>&1 || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	grep -E "FLOW-04[0-2]" $(SYNTH_DIR)/synth.log || true

$(SYNTH_DIR)/unit_cells.rst: $(SYNTH_NETLIST) flow/unit_cells.py
	$(PYTHON) flow/unit_cells.py $(SYNTH_NETLIST) --top $(DESIGN) --out $@

# Floorplan, pins, taps and power grid, then the swap to scan flip-flops
FLOOR_DIR := $(BUILD)/floorplan
floorplan: $(FLOOR_DIR)/1_scan.def

$(FLOOR_DIR)/inputs.sha: $(SYNTH_NETLIST) FORCE
	@$(PYTHON) flow/stamp.py $@ $(SYNTH_NETLIST) $(FUNC_SDC) flow/floorplan.tcl flow/pins.tcl \
		flow/power_grid.tcl flow/scan_swap.py $(SRAM_LEF) --value "$(FLOOR_SETTINGS)"

$(FLOOR_DIR)/1_scan.def: $(FLOOR_DIR)/inputs.sha
	mkdir -p $(FLOOR_DIR)
	STAGE_DIR=$(FLOOR_DIR) NETLIST=$(SYNTH_NETLIST) $(PNR) $(PNR_LOG) $(FLOOR_DIR)/floorplan.log flow/floorplan.tcl \
		> /dev/null || { tail -30 $(FLOOR_DIR)/floorplan.log; exit 1; }
	STAGE_DIR=$(FLOOR_DIR) $(ODB_PYTHON) flow/scan_swap.py > $(FLOOR_DIR)/scan_swap.log 2>&1 \
		|| { tail -30 $(FLOOR_DIR)/scan_swap.log; exit 1; }
	grep -h -E "^(floorplan|scan swap):" $(FLOOR_DIR)/floorplan.log $(FLOOR_DIR)/scan_swap.log

# Placement: global, scan stitch by location, then repair and detailed placement
PLACE_DIR := $(BUILD)/place
PLACE_SETTINGS := $(PLACE_DENSITY) $(PLACE_SEED) $(SLEW_MARGIN) $(CAP_MARGIN) $(PLACE_SETUP_MARGIN) $(DONT_USE_PLACE) \
	$(MIN_ROUTING_LAYER) $(MAX_ROUTING_LAYER)
place: $(PLACE_DIR)/2_place.def

$(PLACE_DIR)/inputs.sha: $(FLOOR_DIR)/1_scan.def FORCE
	@$(PYTHON) flow/stamp.py $@ $(FLOOR_DIR)/1_scan.def $(SYNTH_NETLIST) $(FUNC_SDC) flow/place.tcl \
		flow/scan_stitch.py flow/netlist.py flow/place_timing.tcl flow/paths_by_unit.py --value "$(PLACE_SETTINGS)"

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

# Early sign-off of the placed layout: constraints in every mode and corner, and the tap rule
SIGNOFF_CONFIG := signoff/$(DESIGN).toml
early: $(PLACE_DIR)/2_place.def
	signoff run $(SIGNOFF_CONFIG) --early $<

# Landing checks
ci:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench
	$(MAKE) place check-floorplan check-floorplan-fails early

FORCE:
