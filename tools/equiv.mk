# Equivalence of the last netlist with the RTL, by eqcheck
#
# gatesyn writes the RTL as the reference. The scan outputs come off the reference and off a copy of the netlist,
# and scan_en is held at 0, so that the scan flip-flops compare as the RTL's registers. With several clocks the
# control rule is off, so glitches and crossings are left to sign-off. eqcheck refuses paths through a link and
# inputs in its working folder, so it runs in the real build folder with its inputs one folder below.

EQCHECK := eqcheck
EQUIV_DIR = $(realpath $(BUILD))/equiv
EQUIV_NETLIST ?= $(ROUTE_DIR)/$(DESIGN).v
EQUIV_BUDGET_S := 900

.PHONY: equiv
equiv: $(EQUIV_NETLIST)
	rm -rf $(EQUIV_DIR)
	mkdir -p $(EQUIV_DIR)/in
	$(GATESYN) ref --top $(DESIGN) --lib $(SLOW_LIB) --lib $(abspath $(SRAM_LIB)) --remove-port scan_out \
		--findings $(EQUIV_DIR)/in/findings.txt -o $(EQUIV_DIR)/in/ref.v $(abspath $(RTL_FILES)) \
		> $(EQUIV_DIR)/ref.log 2>&1 || { tail -20 $(EQUIV_DIR)/ref.log; exit 1; }
	$(PYTHON) flow/drop_ports.py $(EQUIV_NETLIST) --top $(DESIGN) --port scan_out > $(EQUIV_DIR)/in/netlist.v
	cp -r $(realpath $(SYNTH_DIR))/stages $(EQUIV_DIR)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/netlist.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(DESIGN)'" \
		"verilog_design2_top: '$(DESIGN)'" \
		"liberty_files: ['$(SLOW_LIB)', '$(abspath $(SRAM_LIB))']" \
		"mode: replace" \
		"golden_x: free" \
		"coarse_cells: true" \
		"clock: [core_clk, rx_clk, hclk, scan_clk]" \
		"reset: {core_rst_n: 0, rx_rst_n: 0, hresetn: 0}" \
		"reset_cycles: 4" \
		"clock_gates: as_enables" \
		"constants: {scan_en: 0}" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"threads: $(THREADS)" \
		"budget_wall_s: $(EQUIV_BUDGET_S)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(EQUIV_DIR)/job.yaml
	cd $(EQUIV_DIR) && $(EQCHECK) --config job.yaml > run.log 2>&1; status=$$?; tail -5 $(EQUIV_DIR)/run.log; \
		if [ $$status -eq 0 ]; then \
			echo "equiv: proved"; \
			if grep -q "^equiv_routed " $(CURDIR)/signoff/pending; then echo "equiv: stale row equiv_routed in signoff/pending"; fi; \
		elif [ $$status -eq 2 ] && grep -q "^equiv_routed " $(CURDIR)/signoff/pending; then \
			echo "equiv: undecided (exit 2), open in signoff/pending"; \
		else \
			echo "equiv: not proved (exit $$status)"; exit 1; \
		fi
