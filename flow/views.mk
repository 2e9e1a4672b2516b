# Hand-off views of the routed pastel_ppf, each read back by the tool that takes it

HANDOFF_DIR := $(BUILD)/handoff
HANDOFF_WORK := $(BUILD)/handoff_work
ROUTED_DB := $(FINAL_DB)
STA := sta
TIMER = $(STA) -no_splash -threads $(THREADS) -exit

# Corners and modes
# A corner is named as its cell library and is extracted with the kit's max, nom or min rules
VIEW_MODES := func shift
CORNER_NAME = $(patsubst sky130_fd_sc_hd__%.lib,%,$(notdir $(1)))
SLOW_CORNER := $(call CORNER_NAME,$(SLOW_LIB))
TYPICAL_CORNER := $(call CORNER_NAME,$(TYPICAL_LIB))
FAST_CORNER := $(call CORNER_NAME,$(FAST_LIB))
VIEW_CORNERS := $(SLOW_CORNER) $(TYPICAL_CORNER) $(FAST_CORNER)
LIB_$(SLOW_CORNER) := $(SLOW_LIB)
LIB_$(TYPICAL_CORNER) := $(TYPICAL_LIB)
LIB_$(FAST_CORNER) := $(FAST_LIB)
RC_$(SLOW_CORNER) := max
RC_$(TYPICAL_CORNER) := nom
RC_$(FAST_CORNER) := min
PHYSICAL_CELLS := sky130_fd_sc_hd__fill_* sky130_fd_sc_hd__tapvpwrvgnd_1 sky130_fd_sc_hd__decap_*

SPEF_OF = $(HANDOFF_DIR)/$(DESIGN)_$(1).$(RC_$(1)).spef
HANDOFF_GDS := $(HANDOFF_DIR)/$(DESIGN).gds
HANDOFF_DB := $(HANDOFF_DIR)/$(DESIGN).odb
HANDOFF_DEF := $(HANDOFF_DIR)/$(DESIGN).def
HANDOFF_LEF := $(HANDOFF_DIR)/$(DESIGN).lef
LVS_NETLIST := $(HANDOFF_DIR)/$(DESIGN)_lvs.v
TIMING_NETLIST := $(HANDOFF_DIR)/$(DESIGN).v
SPARE_LIST := $(HANDOFF_DIR)/$(DESIGN)_spares.tsv
HANDOFF_SDC := $(foreach mode,$(VIEW_MODES),$(HANDOFF_DIR)/$(DESIGN)_$(mode).sdc)
HANDOFF_SPEF := $(foreach corner,$(VIEW_CORNERS),$(call SPEF_OF,$(corner)))
HANDOFF_LIB := $(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_DIR)/$(DESIGN)_$(mode)_$(corner).lib))
VIEW_CHECKS := $(addprefix $(HANDOFF_WORK)/,gds.ok database.ok lef.ok netlist_lvs.ok netlist_timing.ok) \
	$(foreach mode,$(VIEW_MODES),$(foreach corner,$(VIEW_CORNERS),$(HANDOFF_WORK)/timing_$(mode)_$(corner).ok \
	$(HANDOFF_WORK)/model_$(mode)_$(corner).ok))

# Lines of a log that mean a view was not read whole. Cells with no timing (fill, taps, diodes) have no Liberty.
VIEW_FAULTS := ^(\[(ERROR|WARNING) |Error|Warning)
VIEW_FAULTS_ALLOWED := ORD-2011\] LEF master sky130_fd_sc_hd__(fill_[0-9]+|tapvpwrvgnd_1|diode_2) has no liberty cell
CHECK_LOG = ! grep -E '$(VIEW_FAULTS)' $(1) | grep -v -E '$(VIEW_FAULTS_ALLOWED)'

VIEW_ENV = DESIGN=$(DESIGN) DATABASE=$(ROUTED_DB) ROUTED_DEF=$(FINAL_DEF)

.PHONY: views check-views-fails
.SECONDARY: $(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/arrival_$(mode).tsv $(HANDOFF_WORK)/model_$(mode).sdc)
views: $(HANDOFF_LIB) $(VIEW_CHECKS) $(SPARE_LIST)
	@grep -h "^view check:" $(HANDOFF_WORK)/*.log

# Spare cells of the routed layout, with their kinds and places
$(SPARE_LIST): $(FINAL_DEF) scripts/spare_list.py scripts/spare_groups.py
	mkdir -p $(HANDOFF_DIR)
	$(PYTHON) scripts/spare_list.py --def $(FINAL_DEF) --cells "$(SPARE_CELLS)" --group-cells "$(GROUP_SPARE_CELLS)" \
		--halo $(MACRO_HALO) --sram $(SRAM) --sram-lef $(KIT_SRAM_LEF) --source "the routed DEF" --out $@

# GDS
# The merged GDS is taken as the gds target left it and is never a prerequisite, because its rule goes by dates
# and would merge it again after every checkout. It must be newer than the routed DEF.
$(HANDOFF_GDS): $(FINAL_DEF) flow/view_gds.py
	test $(GDS) -nt $(FINAL_DEF) || { echo "views: $(GDS) is older than $(FINAL_DEF); run make gds"; exit 1; }
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(KLAYOUT) -zz -rd gds=$(GDS) -rd out=$@ -rd top=$(DESIGN) -r flow/view_gds.py > $(HANDOFF_WORK)/gds_write.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/gds_write.log; exit 1; }

$(HANDOFF_WORK)/gds.ok: $(HANDOFF_GDS) flow/view_check_gds.py
	$(KLAYOUT) -zz -rd gds=$< -rd def=$(FINAL_DEF) -rd top=$(DESIGN) -rd sram=$(SRAM) -r flow/view_check_gds.py \
		> $(HANDOFF_WORK)/gds.log 2>&1 || { tail -20 $(HANDOFF_WORK)/gds.log; exit 1; }
	touch $@

# Routed database and DEF
$(HANDOFF_DB) $(HANDOFF_DEF) &: $(FINAL_DEF)
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	cp $(ROUTED_DB) $(HANDOFF_DB)
	cp $(FINAL_DEF) $(HANDOFF_DEF)

$(HANDOFF_WORK)/database.ok: $(HANDOFF_DB) $(HANDOFF_DEF) flow/view_check_database.tcl
	$(VIEW_ENV) VIEW_DATABASE=$(HANDOFF_DB) $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/database_odb.log \
		flow/view_check_database.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/database_odb.log; exit 1; }
	$(VIEW_ENV) VIEW_DATABASE=$(HANDOFF_DEF) $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/database_def.log \
		flow/view_check_database.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/database_def.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/database_odb.log $(HANDOFF_WORK)/database_def.log)
	touch $@

# Abstract LEF
$(HANDOFF_LEF): $(FINAL_DEF) flow/view_abstract.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(VIEW_ENV) ABSTRACT_LEF=$@ $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/lef_write.log flow/view_abstract.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/lef_write.log; exit 1; }

$(HANDOFF_WORK)/lef.ok: $(HANDOFF_LEF) flow/view_check_lef.tcl flow/pin_order.tsv
	$(VIEW_ENV) ABSTRACT_LEF=$< PIN_ORDER=flow/pin_order.tsv $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/lef.log \
		flow/view_check_lef.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/lef.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/lef.log)
	touch $@

# Netlists for LVS and for timing
$(LVS_NETLIST) $(TIMING_NETLIST) &: $(FINAL_DEF) flow/view_netlists.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(VIEW_ENV) LVS_NETLIST=$(LVS_NETLIST) TIMING_NETLIST=$(TIMING_NETLIST) PHYSICAL_CELLS="$(PHYSICAL_CELLS)" \
		$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/netlist_write.log flow/view_netlists.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/netlist_write.log; exit 1; }

$(HANDOFF_WORK)/netlist_%.ok: $(LVS_NETLIST) $(TIMING_NETLIST) flow/view_check_netlist.tcl
	$(VIEW_ENV) NETLIST=$(if $(filter lvs,$*),$(LVS_NETLIST),$(TIMING_NETLIST)) NETLIST_KIND=$* \
		PHYSICAL_CELLS="$(PHYSICAL_CELLS)" $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/netlist_$*.log \
		flow/view_check_netlist.tcl > /dev/null || { tail -20 $(HANDOFF_WORK)/netlist_$*.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/netlist_$*.log)
	touch $@

# Parasitics at each corner
$(HANDOFF_DIR)/$(DESIGN)_%.spef: $(FINAL_DEF) flow/view_spef.tcl
	mkdir -p $(HANDOFF_DIR) $(HANDOFF_WORK)
	$(VIEW_ENV) VIA_OHMS="$(VIA_OHMS)" RCX_CORNER=$(RC_$(basename $*)) RCX_CORNER_RULES=$(KIT_RCX_RULES).$(RC_$(basename $*)).calibre \
		SPEF_OUT=$@ $(OPENROAD) -no_splash -threads $(THREADS) -exit flow/view_spef.tcl > $(HANDOFF_WORK)/spef_$(basename $*).log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/spef_$(basename $*).log; exit 1; }

# SDC of each mode, with the port budgets tied to registers of the layout
$(HANDOFF_WORK)/arrival_%.tsv: $(FINAL_DEF) $(HANDOFF_SPEF) constraints/$(DESIGN)_%.sdc flow/view_clock_arrival.tcl
	$(VIEW_ENV) SDC=constraints/$(DESIGN)_$*.sdc SPEF_FILES="$(HANDOFF_SPEF)" OUT=$@ \
		$(PNR) $(PNR_LOG) $(HANDOFF_WORK)/arrival_$*.log flow/view_clock_arrival.tcl > /dev/null \
		|| { tail -20 $(HANDOFF_WORK)/arrival_$*.log; exit 1; }

$(HANDOFF_DIR)/$(DESIGN)_%.sdc: constraints/$(DESIGN)_%.sdc $(HANDOFF_WORK)/arrival_%.tsv flow/view_sdc.py
	$(PYTHON) flow/view_sdc.py $< --arrivals $(HANDOFF_WORK)/arrival_$*.tsv --out $@

# The Liberty models are written without the SDC's driving cells, which the model would count into every arc
$(HANDOFF_WORK)/model_%.sdc: $(HANDOFF_DIR)/$(DESIGN)_%.sdc
	grep -v "^set_driving_cell" $< > $@

# Liberty models, one session for each mode and corner
VIEW_MODE = $(firstword $(subst _, ,$*))
VIEW_CORNER = $(patsubst $(VIEW_MODE)_%,%,$*)
$(HANDOFF_DIR)/$(DESIGN)_%.lib: $(FINAL_DEF) $(HANDOFF_SPEF) $(foreach mode,$(VIEW_MODES),$(HANDOFF_WORK)/model_$(mode).sdc) \
		flow/view_timing.tcl
	$(VIEW_ENV) LIBERTY=$(LIB_$(VIEW_CORNER)) SPEF=$(call SPEF_OF,$(VIEW_CORNER)) SDC=$(HANDOFF_WORK)/model_$(VIEW_MODE).sdc \
		MODEL_NAME=$(DESIGN)_$* MODEL_OUT=$@ $(PNR) $(PNR_LOG) $(HANDOFF_WORK)/lib_$*.log flow/view_timing.tcl \
		> /dev/null || { tail -20 $(HANDOFF_WORK)/lib_$*.log; exit 1; }

# Netlist, SPEF and SDC in the timer, at each mode and corner
$(HANDOFF_WORK)/timing_%.ok: $(TIMING_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) flow/view_check_timing.tcl
	DESIGN=$(DESIGN) LIBERTY=$(LIB_$(VIEW_CORNER)) SRAM_LIB=$(SRAM_LIB) NETLIST=$(TIMING_NETLIST) \
		SPEF=$(call SPEF_OF,$(VIEW_CORNER)) SDC=$(HANDOFF_DIR)/$(DESIGN)_$(VIEW_MODE).sdc OUT=$(HANDOFF_WORK)/timing_$* \
		$(TIMER) flow/view_check_timing.tcl > $(HANDOFF_WORK)/timing_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/timing_$*.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/timing_$*.log) | grep -v -F -f $(HANDOFF_WORK)/timing_$*.unconnected
	touch $@

# Each Liberty model in the timer, in a top that holds one instance of the block
$(HANDOFF_WORK)/$(DESIGN)_top.v: $(TIMING_NETLIST) flow/view_top.py
	$(PYTHON) flow/view_top.py $< --block $(DESIGN) --top $(DESIGN)_top > $@

$(HANDOFF_WORK)/model_%.ok: $(HANDOFF_DIR)/$(DESIGN)_%.lib $(HANDOFF_WORK)/$(DESIGN)_top.v $(HANDOFF_SDC) flow/view_check_model.tcl
	MODEL=$< TOP_NETLIST=$(HANDOFF_WORK)/$(DESIGN)_top.v TOP=$(DESIGN)_top SDC=$(HANDOFF_DIR)/$(DESIGN)_$(VIEW_MODE).sdc \
		OUT=$(HANDOFF_WORK)/model_$*.rpt $(TIMER) flow/view_check_model.tcl > $(HANDOFF_WORK)/model_$*.log 2>&1 \
		|| { tail -20 $(HANDOFF_WORK)/model_$*.log; exit 1; }
	$(call CHECK_LOG,$(HANDOFF_WORK)/model_$*.log)
	touch $@

# The load checks on broken views: each must fail
check-views-fails: $(HANDOFF_LEF) $(HANDOFF_GDS) $(TIMING_NETLIST) $(HANDOFF_SPEF) $(HANDOFF_SDC) $(HANDOFF_LIB) \
		$(HANDOFF_WORK)/$(DESIGN)_top.v
	mkdir -p $(BUILD)/views_fails
	head -c 300000 $(HANDOFF_LEF) > $(BUILD)/views_fails/truncated.lef
	$(VIEW_ENV) ABSTRACT_LEF=$(BUILD)/views_fails/truncated.lef PIN_ORDER=flow/pin_order.tsv $(PNR) $(PNR_LOG) \
		$(BUILD)/views_fails/lef.log flow/view_check_lef.tcl > /dev/null; test $$? -ne 0
	grep "ODB-0292" $(BUILD)/views_fails/lef.log
	sed -e '/^  PIN scan_clk$$/,/^  END scan_clk$$/d' $(HANDOFF_LEF) > $(BUILD)/views_fails/pin_missing.lef
	$(VIEW_ENV) ABSTRACT_LEF=$(BUILD)/views_fails/pin_missing.lef PIN_ORDER=flow/pin_order.tsv $(PNR) $(PNR_LOG) \
		$(BUILD)/views_fails/pin.log flow/view_check_lef.tcl > /dev/null; test $$? -ne 0
	grep "no pin scan_clk" $(BUILD)/views_fails/pin.log
	head -c 50000000 $(HANDOFF_GDS) > $(BUILD)/views_fails/truncated.gds
	$(KLAYOUT) -zz -rd gds=$(BUILD)/views_fails/truncated.gds -rd def=$(FINAL_DEF) -rd top=$(DESIGN) -rd sram=$(SRAM) \
		-r flow/view_check_gds.py > $(BUILD)/views_fails/gds.log 2>&1; test $$? -ne 0
	grep "Unexpected end-of-file" $(BUILD)/views_fails/gds.log
	head -c 100000000 $(call SPEF_OF,$(SLOW_CORNER)) > $(BUILD)/views_fails/truncated.spef
	DESIGN=$(DESIGN) LIBERTY=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) NETLIST=$(TIMING_NETLIST) SPEF=$(BUILD)/views_fails/truncated.spef \
		SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc OUT=$(BUILD)/views_fails/spef $(TIMER) flow/view_check_timing.tcl \
		> $(BUILD)/views_fails/spef.log 2>&1; test $$? -ne 0
	grep "syntax error" $(BUILD)/views_fails/spef.log
	sed -e '0,/-reference_pin \[get_pins {\([^}]*\)}\]/s//-reference_pin [get_pins {\1_gone}]/' $(HANDOFF_DIR)/$(DESIGN)_func.sdc \
		> $(BUILD)/views_fails/pin_gone.sdc
	DESIGN=$(DESIGN) LIBERTY=$(SLOW_LIB) SRAM_LIB=$(SRAM_LIB) NETLIST=$(TIMING_NETLIST) SPEF=$(call SPEF_OF,$(SLOW_CORNER)) \
		SDC=$(BUILD)/views_fails/pin_gone.sdc OUT=$(BUILD)/views_fails/sdc $(TIMER) flow/view_check_timing.tcl \
		> $(BUILD)/views_fails/sdc.log 2>&1; test $$? -ne 0
	grep "_gone' not found" $(BUILD)/views_fails/sdc.log
	head -c 1000000 $(HANDOFF_DIR)/$(DESIGN)_func_$(SLOW_CORNER).lib > $(BUILD)/views_fails/truncated.lib
	MODEL=$(BUILD)/views_fails/truncated.lib TOP_NETLIST=$(HANDOFF_WORK)/$(DESIGN)_top.v TOP=$(DESIGN)_top \
		SDC=$(HANDOFF_DIR)/$(DESIGN)_func.sdc OUT=$(BUILD)/views_fails/model.rpt $(TIMER) flow/view_check_model.tcl \
		> $(BUILD)/views_fails/model.log 2>&1; test $$? -ne 0
	grep "truncated.lib line" $(BUILD)/views_fails/model.log
