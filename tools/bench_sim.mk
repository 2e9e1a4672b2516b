# Testbench runs in Poppy, four-state, with the same cases as in Verilator

POPPY := poppy
BENCH_SIM_BUILD := $(BENCH_BUILD)/poppy

.PHONY: bench-sim
bench-sim:
	mkdir -p $(BENCH_SIM_BUILD)
	printf '%s\n' $(BENCH_RTL) $(BENCH_TB) $(BENCH_SRAM_MODEL) $(addprefix -v ,$(BENCH_CELL_MODELS)) \
		> $(BENCH_SIM_BUILD)/files.f
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  log=$(BENCH_SIM_BUILD)/$$run.log; \
	  start=$$(date +%s%N); \
	  $(POPPY) sim -f $(BENCH_SIM_BUILD)/files.f $(BENCH_DEFINES) --timescale 1ns/1ps --top pastel_tb \
	    --threads $(BENCH_THREADS) --cache $(BENCH_SIM_BUILD)/cache \
	    +test=$$run +period_ns=$(BENCH_PERIOD_NS) > $$log 2>&1; \
	  status=$$?; \
	  milliseconds=$$(( ($$(date +%s%N) - start) / 1000000 )); \
	  if [ $$status -eq 0 ] && [ "$$(grep '^BENCH' $$log | tail -n 1)" = "BENCH PASS" ] \
	      && ! grep -q "BENCH FAIL" $$log; then \
	    printf '%-11s pass %6d ms\n' $$run $$milliseconds; \
	  else \
	    printf '%-11s FAIL %6d ms\n' $$run $$milliseconds; grep -m 5 "BENCH FAIL\|error" $$log; failed=1; \
	  fi; \
	done; \
	exit $$failed
