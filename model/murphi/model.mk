# Murphi models of the reorder window, run outside CI by `make model`

MURPHI_DIR := model/murphi
MURPHI_BUILD := build/murphi
MURPHI_MODELS := window_messages ingress_pipeline
MURPHI_THREADS ?= 2
MURPHI_LIMIT ?= 600
MURPHI_CC ?= gcc

# FENCE sets the pipeline model's fence, and MURPHI_SET other constants,
# e.g. make model MURPHI_SET="HOLD_RETIRING=false"
FENCE ?= 2
MURPHI_SET ?=

MURPHI_GOAL := $(.DEFAULT_GOAL)

.PHONY: model $(addprefix model-,$(MURPHI_MODELS))

model: $(addprefix model-,$(MURPHI_MODELS))

$(addprefix model-,$(MURPHI_MODELS)): model-%: $(MURPHI_DIR)/%.m
	@command -v rumur >/dev/null || { echo "rumur not found (Debian package rumur)"; exit 1; }
	@mkdir -p $(MURPHI_BUILD)
	@cp $< $(MURPHI_BUILD)/$*.m
	@for setting in $(if $(filter ingress_pipeline,$*),FENCE=$(FENCE)) $(MURPHI_SET); do \
	  name=$${setting%%=*}; value=$${setting#*=}; \
	  grep -q "^  $$name : " $(MURPHI_BUILD)/$*.m || \
	    { echo "$*: no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name : .*;/  $$name : $$value;/" $(MURPHI_BUILD)/$*.m; \
	done
	rumur --quiet --threads $(MURPHI_THREADS) --deadlock-detection stuck \
	  --output $(MURPHI_BUILD)/$*.c $(MURPHI_BUILD)/$*.m
	$(MURPHI_CC) -std=gnu11 -O2 -mcx16 -o $(MURPHI_BUILD)/$* $(MURPHI_BUILD)/$*.c -lpthread
	@echo "checking $* (log in $(MURPHI_BUILD)/$*.log)"
	@timeout $(MURPHI_LIMIT) $(MURPHI_BUILD)/$* > $(MURPHI_BUILD)/$*.log 2>&1; \
	status=$$?; \
	grep -v -e "states explored in" -e "liveness constraints" -e "constraints remaining" \
	  $(MURPHI_BUILD)/$*.log | sed -e '/^Startstate/,/^End of the error trace/d' \
	  -e '1,/^Progress Report/d' -e '/^\s*$$/d' -e '/^====/d'; \
	if [ $$status -eq 124 ]; then echo "$*: stopped after $(MURPHI_LIMIT) s"; fi; \
	exit $$status

# including this file leaves the default goal as it was
.DEFAULT_GOAL := $(MURPHI_GOAL)
