# Testbench runs in Verilator, and the cases that the reference model writes for them

BENCH_GOAL := $(.DEFAULT_GOAL)

BENCH_BUILD ?= build/bench
BENCH_RUNS := workload window timeout stall registers config reset_core reset_rx reset_ahb reset_all \
	saturate_late saturate_drop timeout_drop timeout_pause reset_write saturate timeout_records reset_core_write
BENCH_THREADS := 4
BENCH_PERIOD_NS := 9.259
BENCH_TB := tb/pastel_tb.sv
BENCH_RTL := rtl/pastel_pkg.sv $(filter-out rtl/pastel_pkg.sv,$(sort $(wildcard rtl/*.sv)))

# kit models, read from the PDK in place
BENCH_SRAM_MODEL := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/verilog/sky130_sram_2kbyte_1rw1r_32x512_8.v
BENCH_CELL_MODELS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/primitives.v \
	$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog/sky130_fd_sc_hd.v
BENCH_DEFINES := -DFUNCTIONAL -DUNIT_DELAY=

BENCH_BINARY := $(BENCH_BUILD)/verilator/Vpastel_tb

.PHONY: bench cases

bench: $(BENCH_BINARY)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(BENCH_BINARY) +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-13s pass %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf '%-13s FAIL %6d ms\n' $$run $$milliseconds; grep -m 5 "BENCH FAIL\|%Error" $$log; failed=1; \
	  fi; \
	done; \
	grep -hs "^FIGURE" $(BENCH_BUILD)/workload.log || true; \
	exit $$failed

$(BENCH_BINARY): $(BENCH_TB) $(BENCH_RTL) tb/bench.mk
	mkdir -p $(BENCH_BUILD)
	verilator --binary --timing -j $(BENCH_THREADS) --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
		$(BENCH_DEFINES) --top-module pastel_tb --Mdir $(BENCH_BUILD)/verilator -o Vpastel_tb \
		$(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM_MODEL) $(addprefix -v ,$(BENCH_CELL_MODELS)) \
		> $(BENCH_BUILD)/verilator.log 2>&1 || { grep -m 20 "%Error" $(BENCH_BUILD)/verilator.log; exit 1; }

# Regenerate the cases in place, and fail where they differ from the committed ones
cases:
	python3 tests/cases/generate.py
	git diff --exit-code --stat -- tests/cases

# the same runs in the four-state simulator
-include tools/bench_sim.mk

# including this file leaves the default goal as it was
.DEFAULT_GOAL := $(BENCH_GOAL)
