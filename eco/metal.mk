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

# synthesis of the release 1.3 RTL, with the frozen design's script and settings
# Its netlist is the reference that the patch is proved against, and the sign-off equiv check's.
.PHONY: metal-synth metal-start-check
metal-synth: $(METAL_BUILD)/synth/gctx.v

$(METAL_BUILD)/synth.stamp: $(METAL_SOURCES)/applied FORCE
	$(call stamp,$(METAL_DESIGN) $(METAL_RTL) $(FUNC_SDC) tools/synth.tcl tools/eco.mk)

$(METAL_BUILD)/synth/gctx.v: $(METAL_BUILD)/synth.stamp
	$(call run_eco_synthesis,$(METAL_BUILD)/synth,$(METAL_RTL))

# the start: the release 1.2 layout, rebuilt from 1.0, 1.1 and the spare stage, held to its recorded DEF
metal-start-check: $(SPARE_BUILD)/final.def
	python3 scripts/eco_start_check.py --def $< --record eco/spare.sha256

# the patch: rewires of the shared nets proved against the release 1.3 synthesis, mapped onto spares
.PHONY: metal-patch
metal-patch: $(METAL_BUILD)/patch.tcl

$(METAL_BUILD)/patch.tcl: $(METAL_BUILD)/synth/gctx.v $(SPARE_BUILD)/final.v $(SPARE_BUILD)/final.def \
        $(SPARE_HANDOFF)/gctx_spare_cells.csv scripts/metal_patch.py scripts/eco_patch.py eco/spare.sha256
	python3 scripts/eco_start_check.py --def $(SPARE_BUILD)/final.def --record eco/spare.sha256
	python3 scripts/metal_patch.py --start $(SPARE_BUILD)/final.v --start-def $(SPARE_BUILD)/final.def \
	    --new-synth $(METAL_BUILD)/synth/gctx.v --spares $(SPARE_HANDOFF)/gctx_spare_cells.csv $(SKIP_LEFS) \
	    $(addprefix --lib ,$(filter-out $(addprefix %/,$(addsuffix .lib,$(MACRO_MASTERS))),$(EQUIV_LIBS))) \
	    --out $@ --report $(METAL_BUILD)/patch.rpt

# the patch on a copy of the routed release 1.2 layout: pins moved, only the touched nets routed
.PHONY: metal-final
metal-final: $(METAL_BUILD)/final.gds

$(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v &: export METAL_PATCH = $(METAL_BUILD)/patch.tcl
$(METAL_BUILD)/final.odb $(METAL_BUILD)/final.def $(METAL_BUILD)/final.v &: $(METAL_BUILD)/patch.tcl \
        $(SPARE_BUILD)/final.odb flow/metal.tcl $(BACKEND_SETUP)
	$(call run_eco_stage,flow/metal.tcl,$(SPARE_BUILD)/final.odb,$(METAL_BUILD))
	@grep -h '^metal: ' $(METAL_BUILD)/metal.log | grep -v 'new net' || true

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SKIP_LEFS) \
	    $(foreach flavor,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(METAL_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(METAL_BUILD)/gds_merge.log; exit 1; }
	@tail -1 $(METAL_BUILD)/gds_merge.log

endif
endif
endif
