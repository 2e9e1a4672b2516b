# Scan shift of the routed netlist in Poppy, four-state, through every chain at once
#
# The chain lengths come from the scan stitch's table, not from the netlist, so that a chain that the layout
# made shorter or longer fails. scripts/scan_chains.py also counts the netlist's scan flip-flops against them.

POPPY ?= poppy
SCAN_SHIFT_DIR = $(BUILD)/scan_shift
SCAN_SHIFT_NETLIST ?= $(FINAL_NETLIST)
SCAN_CHAINS_TABLE = $(PLACE_DIR)/scan_chains.tsv
SCAN_SHIFT_TB := tb/scan_shift_tb.sv
SCAN_SHIFT_THREADS := 4
SCAN_SHIFT_SEED := 1

# The kit's flip-flops take one unit of delay and its gates none, so that a flip-flop whose clock passes more
# buffers than its neighbour's still takes the data of before the edge.
SCAN_SHIFT_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=\#1

# $(call scan_shift_run,netlist,folder): the run leaves its exit code in folder/status and its log in folder/sim.log
define scan_shift_run
	mkdir -p $(2)
	$(PYTHON) scripts/scan_chains.py lengths --table $(SCAN_CHAINS_TABLE) --netlist $(1) --out $(2)/chains.txt
	printf '%s\n' rtl/pastel_pkg.sv $(SCAN_SHIFT_TB) $(1) $(BENCH_SRAM_MODEL) $(addprefix -v ,$(BENCH_CELL_MODELS)) \
		> $(2)/files.f
	start=$$(date +%s); \
	$(POPPY) sim -f $(2)/files.f $(SCAN_SHIFT_DEFINES) --timescale 1ns/1ps --top scan_shift_tb -nospecify \
		--threads $(SCAN_SHIFT_THREADS) --seed $(SCAN_SHIFT_SEED) --cache $(2)/cache +chains=$(2)/chains.txt \
		> $(2)/sim.log 2>&1; \
	echo $$? > $(2)/status; \
	echo "scan shift: simulator exit $$(cat $(2)/status) after $$(( $$(date +%s) - start )) s"
endef

.PHONY: scan-shift check-scan-shift-fails
scan-shift: $(SCAN_SHIFT_NETLIST)
	rm -rf $(SCAN_SHIFT_DIR)
	$(call scan_shift_run,$(SCAN_SHIFT_NETLIST),$(SCAN_SHIFT_DIR))
	@grep -h "scan shift: " $(SCAN_SHIFT_DIR)/sim.log
	@test "$$(cat $(SCAN_SHIFT_DIR)/status)" -eq 0 && grep -q "^scan shift: pass, " $(SCAN_SHIFT_DIR)/sim.log \
		&& ! grep -q "FAIL" $(SCAN_SHIFT_DIR)/sim.log

# The same run on three bad inputs: a copy of the netlist with one flip-flop taken out of a chain, one with a
# chain cut, and the table with a chain one flip-flop short, which the count must refuse
SCAN_SHIFT_FAILS_DIR = $(BUILD)/scan_shift_fails
SCAN_SHORT_CHAIN := 7
SCAN_SHORT_POSITION := 450
SCAN_CUT_CHAIN := 19
SCAN_CUT_POSITION := 0
check-scan-shift-fails: $(SCAN_SHIFT_NETLIST)
	rm -rf $(SCAN_SHIFT_FAILS_DIR)
	mkdir -p $(SCAN_SHIFT_FAILS_DIR)/short $(SCAN_SHIFT_FAILS_DIR)/cut

# One flip-flop out of a chain
	$(PYTHON) scripts/scan_chains.py bypass --table $(SCAN_CHAINS_TABLE) --netlist $(SCAN_SHIFT_NETLIST) \
		--chain $(SCAN_SHORT_CHAIN) --position $(SCAN_SHORT_POSITION) > $(SCAN_SHIFT_FAILS_DIR)/short/netlist.v \
		2> $(SCAN_SHIFT_FAILS_DIR)/short/bypass.txt || { cat $(SCAN_SHIFT_FAILS_DIR)/short/bypass.txt; exit 1; }
	cat $(SCAN_SHIFT_FAILS_DIR)/short/bypass.txt
	$(call scan_shift_run,$(SCAN_SHIFT_FAILS_DIR)/short/netlist.v,$(SCAN_SHIFT_FAILS_DIR)/short)
	test "$$(cat $(SCAN_SHIFT_FAILS_DIR)/short/status)" -eq 1
	length=$$(awk -F'\t' '$$1 == $(SCAN_SHORT_CHAIN) { print $$4 }' $(SCAN_CHAINS_TABLE)); \
		grep -F "scan shift: chain $(SCAN_SHORT_CHAIN), $$length flip-flops: FAIL" $(SCAN_SHIFT_FAILS_DIR)/short/sim.log \
		| grep -F "the pattern came out after $$((length - 1)) shifts"
	grep -F "scan shift: FAIL, 1 of 24 chains" $(SCAN_SHIFT_FAILS_DIR)/short/sim.log

# A chain cut
	$(PYTHON) scripts/scan_chains.py bypass --cut --table $(SCAN_CHAINS_TABLE) --netlist $(SCAN_SHIFT_NETLIST) \
		--chain $(SCAN_CUT_CHAIN) --position $(SCAN_CUT_POSITION) > $(SCAN_SHIFT_FAILS_DIR)/cut/netlist.v \
		2> $(SCAN_SHIFT_FAILS_DIR)/cut/bypass.txt || { cat $(SCAN_SHIFT_FAILS_DIR)/cut/bypass.txt; exit 1; }
	cat $(SCAN_SHIFT_FAILS_DIR)/cut/bypass.txt
	$(call scan_shift_run,$(SCAN_SHIFT_FAILS_DIR)/cut/netlist.v,$(SCAN_SHIFT_FAILS_DIR)/cut)
	test "$$(cat $(SCAN_SHIFT_FAILS_DIR)/cut/status)" -eq 1
	length=$$(awk -F'\t' '$$1 == $(SCAN_CUT_CHAIN) { print $$4 }' $(SCAN_CHAINS_TABLE)); \
		grep -E "scan shift: chain $(SCAN_CUT_CHAIN), $$length flip-flops: FAIL, ([0-9]+) of \1 bits differ, the first at bit 0 \(read x, expected 0\); the pattern came out after no shifts" \
		$(SCAN_SHIFT_FAILS_DIR)/cut/sim.log
	grep -F "scan shift: FAIL, 1 of 24 chains" $(SCAN_SHIFT_FAILS_DIR)/cut/sim.log

# A table one flip-flop short
	awk -F'\t' 'BEGIN { OFS = "\t" } $$1 == $(SCAN_SHORT_CHAIN) { $$4 -= 1 } { print }' $(SCAN_CHAINS_TABLE) \
		> $(SCAN_SHIFT_FAILS_DIR)/short_table.tsv
	$(PYTHON) scripts/scan_chains.py lengths --table $(SCAN_SHIFT_FAILS_DIR)/short_table.tsv \
		--netlist $(SCAN_SHIFT_NETLIST) --out $(SCAN_SHIFT_FAILS_DIR)/short_table.txt \
		2> $(SCAN_SHIFT_FAILS_DIR)/short_table.log; test $$? -eq 1
	grep -E "scan chains: the chains of .* hold [0-9]+ flip-flops, .* has [0-9]+ scan flip-flops outside the spares" \
		$(SCAN_SHIFT_FAILS_DIR)/short_table.log
