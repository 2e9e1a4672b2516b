# Proofs that the five error counters saturate, on the RTL of rtl/ and, to see them fail, on release 1.2's

FORMAL_DIR := build/formal
FORMAL_RUN := tests/formal/run_proofs.sh

# The step of LATE_COUNT and INVALID_COUNT is bounded by their increment registers in a proof of its own
PROOFS := late_count fire_drop_count timeout_count forced_count invalid_count late_step invalid_step
BASE_PROOFS := late_count_base fire_drop_count_base timeout_count_base forced_count_base invalid_count_base
PROOF_MISSES := invalid_lanes

.PHONY: proofs check-proofs-fail proof-misses
proofs:
	$(FORMAL_RUN) proved $(FORMAL_DIR)/rtl $(PROOFS)

# Release 1.2's counters wrap, so every counter proof must end in a counterexample there, on the
# bounds and on the next count alike
check-proofs-fail: $(BASE_RTL_DIR)/rtl.done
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

# Known misses against the interface, each expected to be proved once it is mended
proof-misses:
	$(FORMAL_RUN) proved $(FORMAL_DIR)/misses $(PROOF_MISSES)
