# Release 2.1: the 1.2 GHz grade with a clock gate on every macro clock pin

GATED_BUILD := $(BUILD)/gated
GATED_SOURCES := $(GATED_BUILD)/src
GATED_PATCHES := eco/rtl-2.1.patch
GATED_DESIGN := eco/gated-design.json
GATED_CONFIG := signoff/gctx-gated.toml
GATED_LIMITS := signoff/gctx-gated.limits.toml
GATED_HANDOFF := $(BUILD)/handoff-2.1
GATED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["files"]))')
GATED_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(GATED_DESIGN)"))["bench"]["files"]))')

# the flow library's stages with the grade's build folder, constraints and RTL
# As in release 2.0, spares go in after placement, scan_en stays out of setup repair and the
# chains are ordered by clock leaf. The tree step also hangs the macro clock gates on the tree.
GATED_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(GATED_BUILD) FUNC_SDC=$(FAST_SDC) RTL_FILES="$(GATED_RTL)" \
    CTS_START=$(GATED_BUILD)/spared.odb

ifeq ($(FLOW_BUILD),$(GATED_BUILD))
export FLOW_SCAN_ENABLE_HOLD_ONLY := 1
export FLOW_SCAN_BY_LEAF := 1
export FLOW_MACRO_CLOCK_GATES := 1

# spare clusters planned on the legalized placement, then placed, tied and stitched before the tree
$(GATED_BUILD)/spare.stamp: $(GATED_BUILD)/placed.odb FORCE
	$(call stamp,$(GATED_BUILD)/placed.odb scripts/spare_plan.py $(SPARE_CONTENT) flow/spare_place.tcl \
	    flow/scan_trace.tcl $(BACKEND_SETUP))

$(GATED_BUILD)/spared.odb: export SPARE_CELLS = $(GATED_BUILD)/spare_cells.tcl
$(GATED_BUILD)/spared.odb: $(GATED_BUILD)/spare.stamp
	python3 scripts/spare_plan.py --def $(GATED_BUILD)/placed.def $(SKIP_LEFS) --content $(SPARE_CONTENT) \
	    --max-distance 20 --start "the release 2.1 placement" --out $(GATED_BUILD)/spare_cells.tcl \
	    --report $(GATED_BUILD)/spare_plan.rpt
	$(call run_backend,flow/spare_place.tcl,$(GATED_BUILD)/placed.odb,0)
	@grep -h '^spare place: [0-9]\|clusters\|scan flops on' $(GATED_BUILD)/spare_place.log
endif

ifneq ($(FLOW_BUILD),$(GATED_BUILD))

.PHONY: gated-sources gated-bench gated-bench-verilator gated-signoff-function gated-synth gated-place \
    gated-spares gated-final

# the release 1.3 sources with the clock gate patch
gated-sources: $(GATED_SOURCES)/applied

$(GATED_BUILD)/sources.stamp: $(METAL_SOURCES)/applied FORCE
	$(call stamp,$(METAL_PATCHES) $(GATED_PATCHES) $(SKIP_PATCHES) $(SPARE_PATCHES) \
	    $(shell git ls-files rtl tb model murphi tests doc))

$(GATED_SOURCES)/applied: $(GATED_BUILD)/sources.stamp
	@rm -rf $(GATED_SOURCES) && mkdir -p $(GATED_SOURCES)
	@cp -r $(addprefix $(METAL_SOURCES)/,rtl tb model murphi tests doc) $(GATED_SOURCES)/
	@for patch in $(GATED_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "gated-sources: $$patch is missing or empty"; exit 1; fi; \
	    echo "gated-sources: applying $$patch"; \
	    patch -p1 -s -d $(GATED_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# every release 1.3 bench run on the 2.1 RTL in the four-state simulator, whose runs keep the
# wrapper assertions, and in Verilator
gated-bench: $(GATED_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_BUILD=$(GATED_BUILD)/tb RTL_FILES="$(GATED_RTL)" \
	    BENCH_FILES="$(GATED_BENCH)" TB_RUNS=$(GATED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    SIM_RUN="$(SIM_RUN) -I $(GATED_SOURCES)/tb"

gated-bench-verilator: $(GATED_SOURCES)/applied
	$(MAKE) --no-print-directory bench-verilator TB_BUILD=$(GATED_BUILD)/tb RTL_FILES="$(GATED_RTL)" \
	    BENCH_FILES="$(GATED_BENCH)" TB_RUNS=$(GATED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    TB_INCLUDE_DIR=$(GATED_SOURCES)/tb

# function checks of release 2.1: the 2.1 RTL and the locked bench at 833 ps
gated-signoff-function: gated-sources
	signoff run $(GATED_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/gated-function

gated-synth: gated-sources
	$(GATED_MAKE) synth

gated-place: gated-sources
	$(GATED_MAKE) place

gated-spares: gated-sources
	$(GATED_MAKE) $(GATED_BUILD)/spared.odb

gated-final: gated-sources
	$(GATED_MAKE) $(GATED_BUILD)/final.gds

endif

ifneq ($(FLOW_BUILD),$(GATED_BUILD))

.PHONY: gated-eqcheck-1.3 gated-eqcheck-1.3-bad gated-assertion-bad

# the synthesized 2.1 netlist against the release 1.3 RTL with the macro clock pins set apart,
# which shows every register and every other macro input unchanged
gated-eqcheck-1.3: gated-synth metal-sources
	$(call run_set_apart_equivalence,$(GATED_BUILD)/synth/gctx.v,$(METAL_RTL),$(GATED_BUILD)/synth/stages,$(realpath $(GATED_BUILD))/eqcheck-1.3,clk rclk wclk)

# Against the release 1.2 RTL, which lacks the release 1.3 clear term, the comparison must fail.
gated-eqcheck-1.3-bad: gated-synth spare-sources
	@if $(MAKE) --no-print-directory gated-eqcheck-1.2 > $(GATED_BUILD)/eqcheck-1.2-run.log 2>&1; then \
	    echo "gated-eqcheck-1.3-bad: the release 1.2 RTL passed, where it must fail"; exit 1; fi
	@if grep -q 'Verdict: NOT-EQUIVALENT' $(GATED_BUILD)/eqcheck-1.2.log; then \
	    echo "gated-eqcheck-1.3-bad: NOT-EQUIVALENT against the release 1.2 RTL, as it must be"; \
	else tail -5 $(GATED_BUILD)/eqcheck-1.2-run.log; echo "gated-eqcheck-1.3-bad: the check broke instead"; exit 1; fi

# The wrapper assertion must stop a four-state run in which the map gate misses control accesses.
gated-assertion-bad: gated-sources
	@rm -rf $(GATED_BUILD)/fault-bench && mkdir -p $(GATED_BUILD)/fault-bench/build/gated/src
	@cp -r $(GATED_SOURCES)/rtl $(GATED_BUILD)/fault-bench/build/gated/src/
	@cd $(GATED_BUILD)/fault-bench && patch -p1 -s < $(CURDIR)/tests/cases/fault_gate_map_turn.patch
	@printf '%s\n' $(subst $(GATED_SOURCES)/rtl/,$(GATED_BUILD)/fault-bench/build/gated/src/rtl/,$(GATED_RTL)) \
	    $(GATED_BENCH) > $(GATED_BUILD)/fault-bench/files.f
	@echo "gated-assertion-bad: page map run with the map gate missing turn_q, log $(GATED_BUILD)/fault-bench/run.log"
	@if $(SIM_RUN) -I $(GATED_SOURCES)/tb -f $(GATED_BUILD)/fault-bench/files.f -I tb --top gctx_tb +test=page_map \
	    +period_ns=0.833 > $(GATED_BUILD)/fault-bench/run.log 2>&1; then \
	    echo "gated-assertion-bad: the run passed, where the assertion must stop it"; exit 1; fi
	@if grep -q 'page map macro enabled while its clock gate is closed' $(GATED_BUILD)/fault-bench/run.log; then \
	    echo "gated-assertion-bad: the wrapper assertion fired, as it must"; \
	else echo "gated-assertion-bad: the run failed without the wrapper assertion"; exit 1; fi

.PHONY: gated-eqcheck-1.2
gated-eqcheck-1.2:
	$(call run_set_apart_equivalence,$(GATED_BUILD)/synth/gctx.v,$(SPARE_RTL),$(GATED_BUILD)/synth/stages,$(realpath $(GATED_BUILD))/eqcheck-1.2,clk rclk wclk)

endif
