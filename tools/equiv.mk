# Equivalence of the routed netlist with the RTL, by eqcheck, in two steps
#
# The routed netlist is proved against the synthesized one, register by register, since both keep the names
# of the RTL's registers. The scan outputs come off both netlists and scan_en is held at 0, so the scan
# flip-flops compare as the plain ones. The synthesized netlist is then proved against the RTL on its kept
# hierarchy by tools/equiv_units.py: the top with its units as boxes, then each module that synthesis built
# for a unit against that unit's RTL. One flat job against the whole RTL ended undecided within its 15-minute
# budget, since the banks' leaf clock gates sit behind the commit gate there and found no partner, and the
# search for a relation among 22,700 free registers ran out of time.
# With several clocks the control rule is off, so glitches and crossings are left to sign-off. eqcheck refuses
# paths through a link and inputs in its working folder, so each job runs in the real build folder with its
# inputs one folder below.

EQCHECK := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(ROUTE_DIR)/$(DESIGN).v
EQUIV_BUDGET_S := 300
EQUIV_CLOCKS := core_clk, rx_clk, hclk, scan_clk
EQUIV_LIBS = '$(SLOW_LIB)', '$(abspath $(SRAM_LIB))'

# Routed against synthesized, also for the check that must fail
EQUIV_LAYOUT_JOB = \
	"input_paths: ['in/synthesized.v', 'in/routed.v']" \
	"verilog_design1_top: '$(DESIGN)'" \
	"verilog_design2_top: '$(DESIGN)'" \
	"liberty_files: [$(EQUIV_LIBS)]" \
	"registers: paired" \
	"clock: [$(EQUIV_CLOCKS)]" \
	"constants: {scan_en: 0}" \
	"control_rule: off" \
	"threads: $(THREADS)" \
	"budget_wall_s: $(EQUIV_BUDGET_S)" \
	"report_json: report.json" \
	"log_file: eqcheck.log"

# Units that the top instantiates. The clock gates and muxes stay in the top's job, because a clock that came
# out of a box would be a free input there.
EQUIV_UNITS := port_front ingress_writer written_map bank_ram firing_table commit_sched squeeze point_lane \
	packer ahb_regs cfg_sync reset_ctrl wave_pipe

.PHONY: equiv check-equiv-fails
equiv: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/layout/in $(EQUIV_DIR)/synthesis/in

# Routed against synthesized
	$(PYTHON) flow/drop_ports.py $(SYNTH_NETLIST) --top $(DESIGN) --port scan_out > $(EQUIV_DIR)/layout/in/synthesized.v
	$(PYTHON) flow/drop_ports.py $(EQUIV_NETLIST) --top $(DESIGN) --port scan_out > $(EQUIV_DIR)/layout/in/routed.v
	printf '%s\n' $(EQUIV_LAYOUT_JOB) > $(EQUIV_DIR)/layout/job.yaml
	cd $(EQUIV_DIR)/layout && $(EQCHECK) --config job.yaml > run.log 2>&1; echo $$? > $(EQUIV_DIR)/layout/status

# Synthesized against the RTL, unit by unit
	cp $(EQUIV_DIR)/layout/in/synthesized.v $(EQUIV_DIR)/synthesis/in/netlist.v
	$(PYTHON) flow/box_units.py $(EQUIV_DIR)/synthesis/in/netlist.v --top $(DESIGN) $(addprefix --unit ,$(EQUIV_UNITS)) \
		--list $(EQUIV_DIR)/synthesis/units.tsv > $(EQUIV_DIR)/synthesis/in/top.v
	$(PYTHON) tools/equiv_units.py --work $(EQUIV_DIR)/synthesis --top $(DESIGN) --top-netlist top.v --netlist netlist.v \
		--units units.tsv --lib $(SLOW_LIB) --lib $(abspath $(SRAM_LIB)) --remove-port scan_out --constant scan_en=0 \
		--threads $(THREADS) --budget $(EQUIV_BUDGET_S) --gatesyn $(GATESYN) --eqcheck $(EQCHECK) $(abspath $(RTL_FILES)) \
		> $(EQUIV_DIR)/synthesis/run.log 2>&1; echo $$? > $(EQUIV_DIR)/synthesis/status

# Verdict
	@grep -h "Verdict:" $(EQUIV_DIR)/layout/run.log || tail -5 $(EQUIV_DIR)/layout/run.log
	@awk '$$2 != 0' $(EQUIV_DIR)/synthesis/run.log
	@layout=$$(cat $(EQUIV_DIR)/layout/status); synthesis=$$(cat $(EQUIV_DIR)/synthesis/status); \
		echo "equiv: routed against synthesized exit $$layout, synthesized against RTL exit $$synthesis"; \
		case "$$layout $$synthesis" in \
		"0 0") \
			echo "equiv: proved"; \
			if grep -q "^equiv_routed " $(CURDIR)/signoff/pending; then echo "equiv: stale row equiv_routed in signoff/pending"; fi ;; \
		"0 2" | "2 0" | "2 2") \
			if grep -q "^equiv_routed " $(CURDIR)/signoff/pending; then \
				echo "equiv: undecided (exit 2), open in signoff/pending"; \
			else \
				echo "equiv: undecided (exit 2)"; exit 1; \
			fi ;; \
		*) \
			echo "equiv: not proved"; exit 1 ;; \
		esac

# The routed netlist with the first NAND of a lane made an AND: the first job must fail on it and name the cell
EQUIV_FAILS_DIR = $(realpath $(BUILD))/equiv_fails
check-equiv-fails: $(EQUIV_NETLIST) $(SYNTH_NETLIST)
	rm -rf $(EQUIV_FAILS_DIR)
	mkdir -p $(EQUIV_FAILS_DIR)/in
	$(PYTHON) flow/swap_cell.py $(EQUIV_NETLIST) --cell sky130_fd_sc_hd__nand2_1 --within 'g_lane[0].u_lane/' \
		--to sky130_fd_sc_hd__and2_1 --pin Y=X > $(EQUIV_FAILS_DIR)/swapped.v 2> $(EQUIV_FAILS_DIR)/swap.txt \
		|| { cat $(EQUIV_FAILS_DIR)/swap.txt; exit 1; }
	$(PYTHON) flow/drop_ports.py $(SYNTH_NETLIST) --top $(DESIGN) --port scan_out > $(EQUIV_FAILS_DIR)/in/synthesized.v
	$(PYTHON) flow/drop_ports.py $(EQUIV_FAILS_DIR)/swapped.v --top $(DESIGN) --port scan_out > $(EQUIV_FAILS_DIR)/in/routed.v
	printf '%s\n' $(EQUIV_LAYOUT_JOB) > $(EQUIV_FAILS_DIR)/job.yaml
	cd $(EQUIV_FAILS_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; test $$? -eq 1
	grep "Verdict: NOT-EQUIVALENT (exit 1)" $(EQUIV_FAILS_DIR)/run.log
	grep -m 1 "Found difference for PO: g_lane\[0\].u_lane" $(EQUIV_FAILS_DIR)/run.log
	grep -F "suspect: $$(awk '{print $$3}' $(EQUIV_FAILS_DIR)/swap.txt) (sky130_fd_sc_hd__and2_1)" $(EQUIV_FAILS_DIR)/run.log
