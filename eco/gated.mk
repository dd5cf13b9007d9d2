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

ifneq ($(FLOW_BUILD),$(GATED_BUILD))

GATED_KEEP := $(addprefix -o ,$(addprefix $(GATED_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: gated-paths gated-gates gated-check-floorplan gated-early gated-eqcheck-placed gated-handoff gated-pictures \
    gated-spare-check gated-stage-cells gated-scan-hold gated-abstract-check gated-grid-check gated-eqcheck \
    gated-own-checks gated-power-groups fast-power-groups gated-power-groups-bad gated-start-checks gated-signoff gated-release \
    gated-record gated-drc-seeds gated-ci

# worst setup endpoints by class at placement and after the tree
gated-paths: gated-final
	$(call run_path_classes,$(GATED_BUILD)/spared.odb,$(GATED_BUILD)/paths_placed,0,$(FAST_SDC))
	$(call run_path_classes,$(GATED_BUILD)/cts.odb,$(GATED_BUILD)/paths_cts,1,$(FAST_SDC))

# each macro clock gate: its enable's slack at placement, and at sign-off its enable's slack, the
# arrival at its clock pin and at its macro pin, and hold and setup at the macro's inputs and outputs
gated-gates: gated-final
	$(call run_macro_gates,$(GATED_BUILD)/spared.odb,$(GATED_BUILD)/gates_placed,0,$(FAST_SDC))
	$(call run_macro_gates,$(GATED_BUILD)/final.odb,$(GATED_BUILD)/gates_final,1,$(FAST_SDC))

# floorplan, pins, layers and chains of the placed grade, spares included, against its limits
gated-check-floorplan: gated-spares
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits $(GATED_LIMITS) \
	    --pin-places flow/pin_places.txt --floorplan $(GATED_BUILD)/floorplan.def --placed $(GATED_BUILD)/spared.def

# constraints and taps of the placed grade
gated-early: gated-spares
	signoff run $(GATED_CONFIG) --early $(GATED_BUILD)/spared.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/gated-early

# equivalence of the placed netlist, spares included, with the 2.1 RTL
gated-eqcheck-placed: gated-spares
	$(call run_eco_equivalence,$(GATED_BUILD)/spared.v,$(GATED_RTL),$(GATED_BUILD)/synth/stages,$(realpath $(GATED_BUILD))/eqcheck-placed)

# hand-off views of release 2.1 by the release 1.0 recipes, and the spare list
gated-handoff: gated-final
	@if [ -e $(GATED_HANDOFF)/gctx.lef ] && [ $(GATED_HANDOFF)/gctx.lef -ot $(GATED_BUILD)/final.def ]; then \
	    echo "gated-handoff: views older than the layout, written again"; rm -rf $(GATED_HANDOFF) $(GATED_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(GATED_BUILD) FUNC_SDC=$(FAST_SDC) HANDOFF=$(GATED_HANDOFF) \
	    HANDOFF_WORK=$(GATED_HANDOFF)_work $(GATED_KEEP)
	python3 scripts/spare_list.py --def $(GATED_BUILD)/final.def --content $(SPARE_CONTENT) \
	    --out $(GATED_HANDOFF)/gctx_spare_cells.csv

gated-pictures: gated-final
	@for picture in $(GATED_BUILD)/layout.png $(GATED_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(GATED_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(GATED_BUILD) LAYOUT_PICTURE="$(LAYOUT_PICTURE) --mark-gates" \
	    $(GATED_KEEP)

# spare share and reach on the final layout
gated-spare-check: gated-final
	$(SPARE_CHECK) --def $(GATED_BUILD)/final.def

# cells and threshold share of each stage
gated-stage-cells: gated-final
	python3 scripts/stage_cells.py $(addprefix $(GATED_BUILD)/,$(addsuffix .def,$(FAST_STAGES)))

# hold buffers on scan inputs, against releases 1.0 and 2.0
gated-scan-hold: gated-final fast-final
	python3 scripts/scan_hold.py --netlist $(FLOW_BUILD)/final.v --label "release 1.0"
	python3 scripts/scan_hold.py --netlist $(FAST_BUILD)/final.v --label "release 2.0"
	python3 scripts/scan_hold.py --netlist $(GATED_BUILD)/final.v --label "release 2.1"

# the abstract's pins against those of release 1.3
gated-abstract-check: gated-handoff
	python3 scripts/abstract_pins.py --lef $(GATED_HANDOFF)/gctx.lef --record eco/abstract-pins-1.3.txt

# the power grid against release 1.3's, wire by wire, on the layout that the start checks rebuild
gated-grid-check: gated-final
	$(ECO_CHECK) --start-def $(METAL_BUILD)/final.def --def $(GATED_BUILD)/final.def

# equivalence of the final netlist with the 2.1 RTL, which shows each macro clock pin on its gate
gated-eqcheck: gated-final
	$(call run_eco_equivalence,$(GATED_BUILD)/final.v,$(GATED_RTL),$(GATED_BUILD)/synth/stages,$(realpath $(GATED_BUILD))/eqcheck)

# own checks on the release 2.1 layout and RTL
gated-own-checks: gated-final
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(GATED_RTL)" CHECK_NETLIST=$(GATED_BUILD)/final.v \
	    CHECK_DEF=$(GATED_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(GATED_BUILD)/floorplan.def \
	    CHECK_SYNTH_NETLIST=$(GATED_BUILD)/synth/gctx.v CHECK_CHAINS=$(GATED_BUILD)/scan_chains.txt \
	    CHECK_BUILD=$(BUILD)/checks-2.1

# power by group and the share of cycles in which each macro is enabled, from the sign-off run
POWER_GROUPS = python3 scripts/power_groups.py

gated-power-groups:
	$(POWER_GROUPS) --limits $(GATED_LIMITS) --report-dir $(SIGNOFF_OUT)/gctx-gated --out $(GATED_BUILD)/power_groups_2.1.rst

# the same for release 2.0, once its sign-off run has been made (make fast-signoff)
fast-power-groups:
	$(POWER_GROUPS) --limits $(FAST_LIMITS) --report-dir $(SIGNOFF_OUT)/gctx-fast --out $(GATED_BUILD)/power_groups_2.0.rst

# An instance table without its leakage column must fail.
gated-power-groups-bad:
	$(call expect_failure,$(POWER_GROUPS) --limits $(GATED_LIMITS) --report-dir tests/cases/power_groups_bad,gated-power-groups-bad)

# The flow scripts that release 2.1 shares with releases 1.0 to 2.0 take its settings by
# variable, so each released layout is rebuilt and held to its recorded DEF.
gated-start-checks:
	@status=0; \
	$(MAKE) --no-print-directory fast-start-checks || status=1; \
	$(MAKE) --no-print-directory fast-final || status=1; \
	python3 scripts/eco_start_check.py --def $(FAST_BUILD)/final.def --record eco/fast.sha256 || status=1; \
	exit $$status

# release 2.1 sign-off: the released layouts rebuilt and held, the grade's flow, the views, the
# command and the own checks, each run even after another has failed
gated-signoff: gated-final gated-handoff gated-pictures
	@status=0; \
	$(MAKE) --no-print-directory gated-start-checks || status=1; \
	$(MAKE) --no-print-directory gated-check-floorplan || status=1; \
	$(MAKE) --no-print-directory gated-bench || status=1; \
	$(MAKE) --no-print-directory gated-assertion-bad || status=1; \
	$(MAKE) --no-print-directory gated-eqcheck-1.3 gated-eqcheck-1.3-bad || status=1; \
	signoff run $(GATED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-gated --out $(GATED_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory gated-power-groups || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(GATED_BUILD) FUNC_SDC=$(FAST_SDC) $(GATED_KEEP) || status=1; \
	$(MAKE) --no-print-directory gated-paths || status=1; \
	$(MAKE) --no-print-directory gated-gates || status=1; \
	$(MAKE) --no-print-directory gated-spare-check || status=1; \
	$(MAKE) --no-print-directory gated-scan-hold || status=1; \
	$(MAKE) --no-print-directory gated-stage-cells || status=1; \
	$(MAKE) --no-print-directory gated-abstract-check || status=1; \
	$(MAKE) --no-print-directory gated-grid-check || status=1; \
	$(MAKE) --no-print-directory gated-eqcheck || status=1; \
	$(MAKE) --no-print-directory gated-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "gated-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "gated-signoff: every check passed"

# release 2.1 under the release bars, then DRC on the windows of four more seeds
gated-release:
	@status=0; \
	$(MAKE) --no-print-directory gated-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory gated-drc-seeds || status=1; \
	if [ $$status -ne 0 ]; then echo "gated-release: some checks failed"; exit 1; fi; \
	echo "gated-release: every check passed"

# the sign-off command's figures of the release 2.1 layout, written to runs/signoff.csv
gated-record: gated-final
	signoff run $(GATED_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 2.1 layout on the windows of more seeds, counted over all runs
gated-drc-seeds: gated-final
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(GATED_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/gated_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(GATED_BUILD)/final.def $(SIGNOFF_OUT)/gctx-gated \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/gated_drc_seed$(seed)) || status=1; \
	exit $$status

# release 2.1 in continuous integration: its function checks with the wrapper assertions, its
# flow through the spares with the floorplan, early and equivalence checks, and a bad case
# The equivalence with release 1.3 and its bad case run in gated-signoff, to keep this short.
gated-ci: gated-signoff-function gated-bench gated-assertion-bad gated-check-floorplan gated-early \
    gated-eqcheck-placed gated-power-groups-bad
	@echo "gated-ci: passed"

endif
