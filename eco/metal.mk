# Release 1.3: drain skip mask kept through a control reset, as a metal-only ECO on the release 1.2 spares

METAL_BUILD := $(BUILD)/metal
METAL_SOURCES := $(METAL_BUILD)/src
METAL_PATCHES := eco/rtl-1.3.patch eco/model-1.3.patch eco/murphi-1.3.patch eco/tb-1.3.patch
METAL_CONFIG := signoff/gctx-metal.toml
METAL_HANDOFF := $(BUILD)/handoff-1.3
METAL_DESIGN := eco/metal-design.json
METAL_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["files"]))')
METAL_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(METAL_DESIGN)"))["bench"]["files"]))')

ifneq ($(FLOW_BUILD),$(METAL_BUILD))
ifneq ($(FLOW_BUILD),$(SPARE_BUILD))
ifneq ($(FLOW_BUILD),$(SKIP_BUILD))

.PHONY: metal-sources metal-model metal-murphi metal-bench metal-bench-verilator metal-signoff-function

# the release 1.2 sources with the release 1.3 patches on top
metal-sources: $(METAL_SOURCES)/applied

$(METAL_BUILD)/sources.stamp: $(SPARE_SOURCES)/applied FORCE
	$(call stamp,$(SKIP_PATCHES) $(SPARE_PATCHES) $(METAL_PATCHES) $(shell git ls-files rtl tb model murphi tests doc))

$(METAL_SOURCES)/applied: $(METAL_BUILD)/sources.stamp
	@rm -rf $(METAL_SOURCES) && mkdir -p $(METAL_SOURCES)
	@cp -r $(addprefix $(SPARE_SOURCES)/,rtl tb model murphi tests doc) $(METAL_SOURCES)/
	@for patch in $(METAL_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "metal-sources: $$patch is missing or empty"; exit 1; fi; \
	    echo "metal-sources: applying $$patch"; \
	    patch -p1 -s -d $(METAL_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model tests of the release 1.3 model
metal-model: $(METAL_SOURCES)/applied
	cd $(METAL_SOURCES) && python3 -m pytest -q tests

# the release 1.3 Murphi models and their mutants, outside continuous integration
metal-murphi: $(METAL_SOURCES)/applied
	$(MAKE) --no-print-directory model model-mutants MODEL_SOURCE=$(METAL_SOURCES)/murphi \
	    MODEL_BUILD=$(METAL_BUILD)/murphi

# every release 1.3 bench run in the four-state simulator and in Verilator
# The patched bench folder goes first on the include path, ahead of the release 1.0 bench's.
metal-bench: $(METAL_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_BUILD=$(METAL_BUILD)/tb RTL_FILES="$(METAL_RTL)" \
	    BENCH_FILES="$(METAL_BENCH)" TB_RUNS=$(METAL_SOURCES)/tb/runs.txt SIM_RUN="$(SIM_RUN) -I $(METAL_SOURCES)/tb"

metal-bench-verilator: $(METAL_SOURCES)/applied
	$(MAKE) --no-print-directory bench-verilator TB_BUILD=$(METAL_BUILD)/tb RTL_FILES="$(METAL_RTL)" \
	    BENCH_FILES="$(METAL_BENCH)" TB_RUNS=$(METAL_SOURCES)/tb/runs.txt TB_INCLUDE_DIR=$(METAL_SOURCES)/tb

# function checks of release 1.3, as continuous integration runs them
metal-signoff-function: $(METAL_SOURCES)/applied
	signoff run $(METAL_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/metal-function

endif
endif
endif
