# Proofs that the five error counters saturate and that the configuration crossing holds the registers
# that the core copies, on the RTL of rtl/ and, to see them fail, on release 1.2's and release 1.3's

FORMAL_DIR := build/formal
FORMAL_RUN := tests/formal/run_proofs.sh

# The step of LATE_COUNT and INVALID_COUNT is bounded by their increment registers in a proof of its own
PROOFS := late_count fire_drop_count timeout_count forced_count invalid_count late_step invalid_step config_window
BASE_PROOFS := late_count_base fire_drop_count_base timeout_count_base forced_count_base invalid_count_base
RELEASE13_PROOFS := config_window_release13
PROOF_MISSES := invalid_lanes

.PHONY: proofs check-proofs-fail proof-misses
proofs:
	$(FORMAL_RUN) proved $(FORMAL_DIR)/rtl $(PROOFS)

# Release 1.2's counters wrap, so every counter proof must end in a counterexample there, on the
# bounds and on the next count alike. Release 1.3's hresetn clears the registers while an update is
# on its way, so the crossing's check must end in a counterexample on its RTL.
check-proofs-fail: $(BASE_RTL_DIR)/rtl.done $(RELEASE13_RTL_DIR)/rtl.done
	mkdir -p $(FORMAL_DIR)
	$(FORMAL_RUN) fails $(FORMAL_DIR)/base $(BASE_PROOFS) > $(FORMAL_DIR)/check_proofs_fail.txt; \
		status=$$?; cat $(FORMAL_DIR)/check_proofs_fail.txt; test $$status -eq 0
	grep -E "failed assertion commit_sched.late_count_props.(held|rises)" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.fire_drop_count_props.(held|rises)" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.timeout_count_props.(held|rises)" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.forced_count_props.(held|rises)" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion pastel_ppf.invalid_count_props.(held|rises)" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.late_next_props.counts" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.fire_drop_next_props.counts" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.timeout_next_props.counts" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion commit_sched.forced_next_props.counts" $(FORMAL_DIR)/check_proofs_fail.txt
	grep -E "failed assertion pastel_ppf.invalid_next_props.counts" $(FORMAL_DIR)/check_proofs_fail.txt
	$(FORMAL_RUN) fails $(FORMAL_DIR)/release13 $(RELEASE13_PROOFS) > $(FORMAL_DIR)/check_crossing_fail.txt; \
		status=$$?; cat $(FORMAL_DIR)/check_crossing_fail.txt; test $$status -eq 0
	grep -E "failed assertion pastel_ppf.config_window_props.held" $(FORMAL_DIR)/check_crossing_fail.txt

# Known misses against the interface, each expected to be proved once it is mended
proof-misses:
	$(FORMAL_RUN) proved $(FORMAL_DIR)/misses $(PROOF_MISSES)
