# Release 2.2: release 2.1 with the port faults mended and scan_en timed in shift

FIXED_BUILD := $(BUILD)/fixed
FIXED_SOURCES := $(FIXED_BUILD)/src
FIXED_PATCHES := eco/rtl-2.2.patch eco/tb-2.2.patch
FIXED_DESIGN := eco/fixed-design.json
FIXED_CONFIG := signoff/gctx-fixed.toml
FIXED_LIMITS := signoff/gctx-gated.limits.toml
FIXED_SHIFT_SDC := constraints/gctx_fast_shift.sdc
FIXED_HANDOFF := $(BUILD)/handoff-2.2
FIXED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIXED_DESIGN)"))["files"]))')
FIXED_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FIXED_DESIGN)"))["bench"]["files"]))')

# the flow library's stages with the grade's build folder, constraints and RTL
# The flow settings are those of release 2.1. The flow times the functional mode alone, so
# scan_en stays out of its setup repair, and sign-off times scan_en in shift.
FIXED_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(FIXED_BUILD) FUNC_SDC=$(FAST_SDC) RTL_FILES="$(FIXED_RTL)" \
    CTS_START=$(FIXED_BUILD)/spared.odb

ifeq ($(FLOW_BUILD),$(FIXED_BUILD))
export FLOW_SCAN_ENABLE_HOLD_ONLY := 1
export FLOW_SCAN_BY_LEAF := 1
export FLOW_MACRO_CLOCK_GATES := 1
export FLOW_MACRO_TAP_SIZES := 1
export FLOW_SCAN_ENABLE_BUFFER := 1

# spare clusters planned on the legalized placement, then placed, tied and stitched before the tree
$(FIXED_BUILD)/spare.stamp: $(FIXED_BUILD)/placed.odb FORCE
	$(call stamp,$(FIXED_BUILD)/placed.odb scripts/spare_plan.py $(SPARE_CONTENT) flow/spare_place.tcl \
	    flow/scan_trace.tcl $(BACKEND_SETUP))

$(FIXED_BUILD)/spared.odb: export SPARE_CELLS = $(FIXED_BUILD)/spare_cells.tcl
$(FIXED_BUILD)/spared.odb: $(FIXED_BUILD)/spare.stamp
	python3 scripts/spare_plan.py --def $(FIXED_BUILD)/placed.def $(SKIP_LEFS) --content $(SPARE_CONTENT) \
	    --max-distance 20 --start "the release 2.2 placement" --out $(FIXED_BUILD)/spare_cells.tcl \
	    --report $(FIXED_BUILD)/spare_plan.rpt
	$(call run_backend,flow/spare_place.tcl,$(FIXED_BUILD)/placed.odb,0)
	@grep -h '^spare place: [0-9]\|clusters\|scan flops on' $(FIXED_BUILD)/spare_place.log
endif

ifneq ($(FLOW_BUILD),$(FIXED_BUILD))

.PHONY: fixed-sources fixed-bench fixed-bench-verilator fixed-probe-restore fixed-signoff-function fixed-synth fixed-place \
    fixed-spares fixed-final

# the release 2.1 sources with the RTL and bench patches of release 2.2
fixed-sources: $(FIXED_SOURCES)/applied

$(FIXED_BUILD)/sources.stamp: $(GATED_SOURCES)/applied FORCE
	$(call stamp,$(METAL_PATCHES) $(GATED_PATCHES) $(FIXED_PATCHES) $(SKIP_PATCHES) $(SPARE_PATCHES) \
	    $(shell git ls-files rtl tb model murphi tests doc))

$(FIXED_SOURCES)/applied: $(FIXED_BUILD)/sources.stamp
	@rm -rf $(FIXED_SOURCES) && mkdir -p $(FIXED_SOURCES)
	@cp -r $(addprefix $(GATED_SOURCES)/,rtl tb model murphi tests doc) $(FIXED_SOURCES)/
	@for patch in $(FIXED_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "fixed-sources: $$patch is missing or empty"; exit 1; fi; \
	    echo "fixed-sources: applying $$patch"; \
	    patch -p1 -s -d $(FIXED_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# every bench run of release 2.2 in the four-state simulator, whose runs keep the wrapper
# assertions, and in Verilator
fixed-bench: $(FIXED_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_BUILD=$(FIXED_BUILD)/tb RTL_FILES="$(FIXED_RTL)" \
	    BENCH_FILES="$(FIXED_BENCH)" TB_RUNS=$(FIXED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    SIM_RUN="$(SIM_RUN) -I $(FIXED_SOURCES)/tb"

fixed-bench-verilator: $(FIXED_SOURCES)/applied
	$(MAKE) --no-print-directory bench-verilator TB_BUILD=$(FIXED_BUILD)/tb RTL_FILES="$(FIXED_RTL)" \
	    BENCH_FILES="$(FIXED_BENCH)" TB_RUNS=$(FIXED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    TB_INCLUDE_DIR=$(FIXED_SOURCES)/tb

# restore end probe on the release 2.2 RTL
fixed-probe-restore: $(FIXED_SOURCES)/applied
	$(MAKE) --no-print-directory probe-restore TB_BUILD=$(FIXED_BUILD)/tb RTL_FILES="$(FIXED_RTL)" \
	    BENCH_FILES="$(FIXED_BENCH)" TB_INCLUDE_DIR=$(FIXED_SOURCES)/tb

# function checks of release 2.2: its RTL and bench at 833 ps
fixed-signoff-function: fixed-sources
	signoff run $(FIXED_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/fixed-function

fixed-synth: fixed-sources
	$(FIXED_MAKE) synth

fixed-place: fixed-sources
	$(FIXED_MAKE) place

fixed-spares: fixed-sources
	$(FIXED_MAKE) $(FIXED_BUILD)/spared.odb

fixed-final: fixed-sources
	$(FIXED_MAKE) $(FIXED_BUILD)/final.gds

endif

ifneq ($(FLOW_BUILD),$(FIXED_BUILD))

.PHONY: fixed-assertion-bad

# The wrapper assertion must stop a four-state run in which the map gate misses control accesses.
fixed-assertion-bad: fixed-sources
	@rm -rf $(FIXED_BUILD)/fault-bench && mkdir -p $(FIXED_BUILD)/fault-bench/build/gated/src
	@cp -r $(FIXED_SOURCES)/rtl $(FIXED_BUILD)/fault-bench/build/gated/src/
	@cd $(FIXED_BUILD)/fault-bench && patch -p1 -s < $(CURDIR)/tests/cases/fault_gate_map_turn.patch
	@printf '%s\n' $(subst $(FIXED_SOURCES)/rtl/,$(FIXED_BUILD)/fault-bench/build/gated/src/rtl/,$(FIXED_RTL)) \
	    $(FIXED_BENCH) > $(FIXED_BUILD)/fault-bench/files.f
	@echo "fixed-assertion-bad: page map run with the map gate missing turn_q, log $(FIXED_BUILD)/fault-bench/run.log"
	@if $(SIM_RUN) -I $(FIXED_SOURCES)/tb -f $(FIXED_BUILD)/fault-bench/files.f -I tb --top gctx_tb +test=page_map \
	    +period_ns=0.833 > $(FIXED_BUILD)/fault-bench/run.log 2>&1; then \
	    echo "fixed-assertion-bad: the run passed, where the assertion must stop it"; exit 1; fi
	@if grep -q 'page map macro enabled while its clock gate is closed' $(FIXED_BUILD)/fault-bench/run.log; then \
	    echo "fixed-assertion-bad: the wrapper assertion fired, as it must"; \
	else echo "fixed-assertion-bad: the run failed without the wrapper assertion"; exit 1; fi

endif

ifneq ($(FLOW_BUILD),$(FIXED_BUILD))

FIXED_KEEP := $(addprefix -o ,$(addprefix $(FIXED_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: fixed-paths fixed-gates fixed-check-floorplan fixed-early fixed-eqcheck-placed fixed-handoff fixed-pictures \
    fixed-spare-check fixed-stage-cells fixed-scan-hold fixed-abstract-check fixed-grid-check fixed-eqcheck \
    fixed-own-checks fixed-power-groups fixed-start-checks fixed-signoff fixed-release \
    fixed-record fixed-drc-seeds fixed-ci

# worst setup endpoints by class at placement and after the tree
fixed-paths: fixed-final
	$(call run_path_classes,$(FIXED_BUILD)/spared.odb,$(FIXED_BUILD)/paths_placed,0,$(FAST_SDC))
	$(call run_path_classes,$(FIXED_BUILD)/cts.odb,$(FIXED_BUILD)/paths_cts,1,$(FAST_SDC))

# each macro clock gate: its enable's slack at placement, and at sign-off its enable's slack, the
# arrival at its clock pin and at its macro pin, and hold and setup at the macro's inputs and outputs
fixed-gates: fixed-final
	$(call run_macro_gates,$(FIXED_BUILD)/spared.odb,$(FIXED_BUILD)/gates_placed,0,$(FAST_SDC))
	$(call run_macro_gates,$(FIXED_BUILD)/final.odb,$(FIXED_BUILD)/gates_final,1,$(FAST_SDC))

# floorplan, pins, layers and chains of the placed grade, spares included, against its limits
fixed-check-floorplan: fixed-spares
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits $(FIXED_LIMITS) \
	    --pin-places flow/pin_places.txt --floorplan $(FIXED_BUILD)/floorplan.def --placed $(FIXED_BUILD)/spared.def

# constraints and taps of the placed grade
fixed-early: fixed-spares
	signoff run $(FIXED_CONFIG) --early $(FIXED_BUILD)/spared.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fixed-early

# equivalence of the placed netlist, spares included, with the 2.2 RTL
fixed-eqcheck-placed: fixed-spares
	$(call run_eco_equivalence,$(FIXED_BUILD)/spared.v,$(FIXED_RTL),$(FIXED_BUILD)/synth/stages,$(realpath $(FIXED_BUILD))/eqcheck-placed)

# hand-off views of release 2.2 by the release 1.0 recipes, with its shift constraints, and the spare list
fixed-handoff: fixed-final
	@if [ -e $(FIXED_HANDOFF)/gctx.lef ] && [ $(FIXED_HANDOFF)/gctx.lef -ot $(FIXED_BUILD)/final.def ]; then \
	    echo "fixed-handoff: views older than the layout, written again"; rm -rf $(FIXED_HANDOFF) $(FIXED_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(FIXED_BUILD) FUNC_SDC=$(FAST_SDC) SHIFT_SDC=$(FIXED_SHIFT_SDC) \
	    HANDOFF=$(FIXED_HANDOFF) \
	    HANDOFF_WORK=$(FIXED_HANDOFF)_work $(FIXED_KEEP)
	python3 scripts/spare_list.py --def $(FIXED_BUILD)/final.def --content $(SPARE_CONTENT) \
	    --out $(FIXED_HANDOFF)/gctx_spare_cells.csv

fixed-pictures: fixed-final
	@for picture in $(FIXED_BUILD)/layout.png $(FIXED_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(FIXED_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(FIXED_BUILD) LAYOUT_PICTURE="$(LAYOUT_PICTURE) --mark-gates" \
	    $(FIXED_KEEP)

# spare share and reach on the final layout
fixed-spare-check: fixed-final
	$(SPARE_CHECK) --def $(FIXED_BUILD)/final.def

# cells and threshold share of each stage
fixed-stage-cells: fixed-final
	python3 scripts/stage_cells.py $(addprefix $(FIXED_BUILD)/,$(addsuffix .def,$(FAST_STAGES)))

# hold buffers on scan inputs, against releases 1.0, 2.0 and 2.1
fixed-scan-hold: fixed-final fast-final gated-final
	python3 scripts/scan_hold.py --netlist $(FLOW_BUILD)/final.v --label "release 1.0"
	python3 scripts/scan_hold.py --netlist $(FAST_BUILD)/final.v --label "release 2.0"
	python3 scripts/scan_hold.py --netlist $(GATED_BUILD)/final.v --label "release 2.1"
	python3 scripts/scan_hold.py --netlist $(FIXED_BUILD)/final.v --label "release 2.2"

# the abstract's pins against those of release 1.3
fixed-abstract-check: fixed-handoff
	python3 scripts/abstract_pins.py --lef $(FIXED_HANDOFF)/gctx.lef --record eco/abstract-pins-1.3.txt

# the power grid against release 1.3's, wire by wire, on the layout that the start checks rebuild
fixed-grid-check: fixed-final
	$(ECO_CHECK) --start-def $(METAL_BUILD)/final.def --def $(FIXED_BUILD)/final.def

# equivalence of the final netlist with the 2.2 RTL
fixed-eqcheck: fixed-final
	$(call run_eco_equivalence,$(FIXED_BUILD)/final.v,$(FIXED_RTL),$(FIXED_BUILD)/synth/stages,$(realpath $(FIXED_BUILD))/eqcheck)

# own checks on the release 2.2 layout and RTL
fixed-own-checks: fixed-final
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(FIXED_RTL)" CHECK_NETLIST=$(FIXED_BUILD)/final.v \
	    CHECK_DEF=$(FIXED_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(FIXED_BUILD)/floorplan.def \
	    CHECK_SYNTH_NETLIST=$(FIXED_BUILD)/synth/gctx.v CHECK_CHAINS=$(FIXED_BUILD)/scan_chains.txt \
	    CHECK_BUILD=$(BUILD)/checks-2.2

# power by group and the share of cycles in which each macro is enabled, from the sign-off run
fixed-power-groups:
	$(POWER_GROUPS) --limits $(FIXED_LIMITS) --report-dir $(SIGNOFF_OUT)/gctx-fixed --out $(FIXED_BUILD)/power_groups_2.2.rst

# The flow scripts that release 2.2 shares with releases 1.0 to 2.1 take its settings by
# variable, so each released layout is rebuilt and held to its recorded DEF.
fixed-start-checks:
	@status=0; \
	$(MAKE) --no-print-directory gated-start-checks || status=1; \
	$(MAKE) --no-print-directory gated-final || status=1; \
	python3 scripts/eco_start_check.py --def $(GATED_BUILD)/final.def --record eco/gated.sha256 || status=1; \
	exit $$status

# release 2.2 sign-off: the released layouts rebuilt and held, the grade's flow, the views, the
# command and the own checks, each run even after another has failed
fixed-signoff: fixed-final fixed-handoff fixed-pictures
	@status=0; \
	$(MAKE) --no-print-directory fixed-start-checks || status=1; \
	$(MAKE) --no-print-directory fixed-check-floorplan || status=1; \
	$(MAKE) --no-print-directory fixed-bench || status=1; \
	$(MAKE) --no-print-directory fixed-assertion-bad || status=1; \
	signoff run $(FIXED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-fixed --out $(FIXED_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory fixed-power-groups || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(FIXED_BUILD) FUNC_SDC=$(FAST_SDC) $(FIXED_KEEP) || status=1; \
	$(MAKE) --no-print-directory fixed-paths || status=1; \
	$(MAKE) --no-print-directory fixed-gates || status=1; \
	$(MAKE) --no-print-directory fixed-spare-check || status=1; \
	$(MAKE) --no-print-directory fixed-scan-hold || status=1; \
	$(MAKE) --no-print-directory fixed-stage-cells || status=1; \
	$(MAKE) --no-print-directory fixed-abstract-check || status=1; \
	$(MAKE) --no-print-directory fixed-grid-check || status=1; \
	$(MAKE) --no-print-directory fixed-eqcheck || status=1; \
	$(MAKE) --no-print-directory fixed-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "fixed-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "fixed-signoff: every check passed"

# release 2.2 under the release bars, then DRC on the windows of four more seeds
fixed-release:
	@status=0; \
	$(MAKE) --no-print-directory fixed-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory fixed-drc-seeds || status=1; \
	if [ $$status -ne 0 ]; then echo "fixed-release: some checks failed"; exit 1; fi; \
	echo "fixed-release: every check passed"

# the sign-off command's figures of the release 2.2 layout, written to runs/signoff.csv
fixed-record: fixed-final
	signoff run $(FIXED_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 2.2 layout on the windows of more seeds, counted over all runs
fixed-drc-seeds: fixed-final
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(FIXED_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/fixed_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FIXED_BUILD)/final.def $(SIGNOFF_OUT)/gctx-fixed \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/fixed_drc_seed$(seed)) || status=1; \
	exit $$status

# release 2.2 in continuous integration: its function checks with the wrapper assertions, and
# its flow through the spares with the floorplan, early and equivalence checks
fixed-ci: fixed-signoff-function fixed-bench fixed-assertion-bad fixed-check-floorplan fixed-early \
    fixed-eqcheck-placed
	@echo "fixed-ci: passed"

endif
