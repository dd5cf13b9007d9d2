# Release 2.3: release 2.2 with the restore end held until the last register is replayed

ORDERED_BUILD := $(BUILD)/ordered
ORDERED_SOURCES := $(ORDERED_BUILD)/src
ORDERED_PATCHES := eco/rtl-2.3.patch eco/tb-2.3.patch
ORDERED_DESIGN := eco/ordered-design.json
ORDERED_CONFIG := signoff/gctx-ordered.toml
ORDERED_LIMITS := signoff/gctx-gated.limits.toml
ORDERED_SHIFT_SDC := constraints/gctx_fast_shift.sdc
ORDERED_HANDOFF := $(BUILD)/handoff-2.3
ORDERED_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ORDERED_DESIGN)"))["files"]))')
ORDERED_BENCH = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ORDERED_DESIGN)"))["bench"]["files"]))')

# the flow library's stages with the grade's build folder, constraints and RTL
# The flow settings are those of release 2.2.
ORDERED_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(ORDERED_BUILD) FUNC_SDC=$(FAST_SDC) RTL_FILES="$(ORDERED_RTL)" \
    CTS_START=$(ORDERED_BUILD)/spared.odb

ifeq ($(FLOW_BUILD),$(ORDERED_BUILD))
export FLOW_SCAN_ENABLE_HOLD_ONLY := 1
export FLOW_SCAN_BY_LEAF := 1
export FLOW_MACRO_CLOCK_GATES := 1
export FLOW_MACRO_TAP_SIZES := 1
export FLOW_SCAN_ENABLE_BUFFER := 1

# spare clusters planned on the legalized placement, then placed, tied and stitched before the tree
$(ORDERED_BUILD)/spare.stamp: $(ORDERED_BUILD)/placed.odb FORCE
	$(call stamp,$(ORDERED_BUILD)/placed.odb scripts/spare_plan.py $(SPARE_CONTENT) flow/spare_place.tcl \
	    flow/scan_trace.tcl $(BACKEND_SETUP))

$(ORDERED_BUILD)/spared.odb: export SPARE_CELLS = $(ORDERED_BUILD)/spare_cells.tcl
$(ORDERED_BUILD)/spared.odb: $(ORDERED_BUILD)/spare.stamp
	python3 scripts/spare_plan.py --def $(ORDERED_BUILD)/placed.def $(SKIP_LEFS) --content $(SPARE_CONTENT) \
	    --max-distance 20 --start "the release 2.3 placement" --out $(ORDERED_BUILD)/spare_cells.tcl \
	    --report $(ORDERED_BUILD)/spare_plan.rpt
	$(call run_backend,flow/spare_place.tcl,$(ORDERED_BUILD)/placed.odb,0)
	@grep -h '^spare place: [0-9]\|clusters\|scan flops on' $(ORDERED_BUILD)/spare_place.log
endif

ifneq ($(FLOW_BUILD),$(ORDERED_BUILD))

.PHONY: ordered-sources ordered-model ordered-bench ordered-bench-verilator ordered-probe-restore \
    ordered-signoff-function ordered-synth ordered-place ordered-spares ordered-final

# the release 2.2 sources with the RTL and bench patches of release 2.3
ordered-sources: $(ORDERED_SOURCES)/applied

$(ORDERED_BUILD)/sources.stamp: $(FIXED_SOURCES)/applied FORCE
	$(call stamp,$(METAL_PATCHES) $(GATED_PATCHES) $(FIXED_PATCHES) $(ORDERED_PATCHES) $(SKIP_PATCHES) $(SPARE_PATCHES) \
	    $(shell git ls-files rtl tb model murphi tests doc))

$(ORDERED_SOURCES)/applied: $(ORDERED_BUILD)/sources.stamp
	@rm -rf $(ORDERED_SOURCES) && mkdir -p $(ORDERED_SOURCES)
	@cp -r $(addprefix $(FIXED_SOURCES)/,rtl tb model murphi tests doc) $(ORDERED_SOURCES)/
	@for patch in $(ORDERED_PATCHES); do \
	    if [ ! -s $$patch ]; then echo "ordered-sources: $$patch is missing or empty"; exit 1; fi; \
	    echo "ordered-sources: applying $$patch"; \
	    patch -p1 -s -d $(ORDERED_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model tests of the release 2.3 sources
ordered-model: $(ORDERED_SOURCES)/applied
	cd $(ORDERED_SOURCES) && python3 -m pytest -q tests

# every bench run of release 2.3 in the four-state simulator, whose runs keep the wrapper
# assertions, and in Verilator
ordered-bench: $(ORDERED_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_BUILD=$(ORDERED_BUILD)/tb RTL_FILES="$(ORDERED_RTL)" \
	    BENCH_FILES="$(ORDERED_BENCH)" TB_RUNS=$(ORDERED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    SIM_RUN="$(SIM_RUN) -I $(ORDERED_SOURCES)/tb"

ordered-bench-verilator: $(ORDERED_SOURCES)/applied
	$(MAKE) --no-print-directory bench-verilator TB_BUILD=$(ORDERED_BUILD)/tb RTL_FILES="$(ORDERED_RTL)" \
	    BENCH_FILES="$(ORDERED_BENCH)" TB_RUNS=$(ORDERED_SOURCES)/tb/runs.txt TB_PERIOD_NS=0.833 \
	    TB_INCLUDE_DIR=$(ORDERED_SOURCES)/tb

# restore end probe on the release 2.3 RTL
ordered-probe-restore: $(ORDERED_SOURCES)/applied
	$(MAKE) --no-print-directory probe-restore TB_BUILD=$(ORDERED_BUILD)/tb RTL_FILES="$(ORDERED_RTL)" \
	    BENCH_FILES="$(ORDERED_BENCH)" TB_INCLUDE_DIR=$(ORDERED_SOURCES)/tb

# function checks of release 2.3: its RTL and bench at 833 ps
ordered-signoff-function: ordered-sources
	signoff run $(ORDERED_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/ordered-function

ordered-synth: ordered-sources
	$(ORDERED_MAKE) synth

ordered-place: ordered-sources
	$(ORDERED_MAKE) place

ordered-spares: ordered-sources
	$(ORDERED_MAKE) $(ORDERED_BUILD)/spared.odb

ordered-final: ordered-sources
	$(ORDERED_MAKE) $(ORDERED_BUILD)/final.gds

endif

ifneq ($(FLOW_BUILD),$(ORDERED_BUILD))

.PHONY: ordered-assertion-bad

# The wrapper assertion must stop a four-state run in which the map gate misses control accesses.
ordered-assertion-bad: ordered-sources
	@rm -rf $(ORDERED_BUILD)/fault-bench && mkdir -p $(ORDERED_BUILD)/fault-bench/build/gated/src
	@cp -r $(ORDERED_SOURCES)/rtl $(ORDERED_BUILD)/fault-bench/build/gated/src/
	@cd $(ORDERED_BUILD)/fault-bench && patch -p1 -s < $(CURDIR)/tests/cases/fault_gate_map_turn.patch
	@printf '%s\n' $(subst $(ORDERED_SOURCES)/rtl/,$(ORDERED_BUILD)/fault-bench/build/gated/src/rtl/,$(ORDERED_RTL)) \
	    $(ORDERED_BENCH) > $(ORDERED_BUILD)/fault-bench/files.f
	@echo "ordered-assertion-bad: page map run with the map gate missing turn_q, log $(ORDERED_BUILD)/fault-bench/run.log"
	@if $(SIM_RUN) -I $(ORDERED_SOURCES)/tb -f $(ORDERED_BUILD)/fault-bench/files.f -I tb --top gctx_tb +test=page_map \
	    +period_ns=0.833 > $(ORDERED_BUILD)/fault-bench/run.log 2>&1; then \
	    echo "ordered-assertion-bad: the run passed, where the assertion must stop it"; exit 1; fi
	@if grep -q 'page map macro enabled while its clock gate is closed' $(ORDERED_BUILD)/fault-bench/run.log; then \
	    echo "ordered-assertion-bad: the wrapper assertion fired, as it must"; \
	else echo "ordered-assertion-bad: the run failed without the wrapper assertion"; exit 1; fi

endif

ifneq ($(FLOW_BUILD),$(ORDERED_BUILD))

ORDERED_KEEP := $(addprefix -o ,$(addprefix $(ORDERED_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: ordered-paths ordered-gates ordered-check-floorplan ordered-early ordered-eqcheck-placed ordered-handoff \
    ordered-pictures ordered-spare-check ordered-stage-cells ordered-scan-hold ordered-abstract-check \
    ordered-grid-check ordered-eqcheck ordered-own-checks ordered-power-groups ordered-start-checks ordered-signoff \
    ordered-release ordered-record ordered-drc-seeds ordered-ci

# worst setup endpoints by class at placement and after the tree
ordered-paths: ordered-final
	$(call run_path_classes,$(ORDERED_BUILD)/spared.odb,$(ORDERED_BUILD)/paths_placed,0,$(FAST_SDC))
	$(call run_path_classes,$(ORDERED_BUILD)/cts.odb,$(ORDERED_BUILD)/paths_cts,1,$(FAST_SDC))

# each macro clock gate: its enable's slack at placement, and at sign-off its enable's slack, the
# arrival at its clock pin and at its macro pin, and hold and setup at the macro's inputs and outputs
ordered-gates: ordered-final
	$(call run_macro_gates,$(ORDERED_BUILD)/spared.odb,$(ORDERED_BUILD)/gates_placed,0,$(FAST_SDC))
	$(call run_macro_gates,$(ORDERED_BUILD)/final.odb,$(ORDERED_BUILD)/gates_final,1,$(FAST_SDC))

# floorplan, pins, layers and chains of the placed grade, spares included, against its limits
ordered-check-floorplan: ordered-spares
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits $(ORDERED_LIMITS) \
	    --pin-places flow/pin_places.txt --floorplan $(ORDERED_BUILD)/floorplan.def --placed $(ORDERED_BUILD)/spared.def

# constraints and taps of the placed grade
ordered-early: ordered-spares
	signoff run $(ORDERED_CONFIG) --early $(ORDERED_BUILD)/spared.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/ordered-early

# equivalence of the placed netlist, spares included, with the 2.3 RTL
ordered-eqcheck-placed: ordered-spares
	$(call run_eco_equivalence,$(ORDERED_BUILD)/spared.v,$(ORDERED_RTL),$(ORDERED_BUILD)/synth/stages,$(realpath $(ORDERED_BUILD))/eqcheck-placed)

# hand-off views of release 2.3 by the release 1.0 recipes, with its shift constraints, and the spare list
ordered-handoff: ordered-final
	@if [ -e $(ORDERED_HANDOFF)/gctx.lef ] && [ $(ORDERED_HANDOFF)/gctx.lef -ot $(ORDERED_BUILD)/final.def ]; then \
	    echo "ordered-handoff: views older than the layout, written again"; rm -rf $(ORDERED_HANDOFF) $(ORDERED_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(ORDERED_BUILD) FUNC_SDC=$(FAST_SDC) SHIFT_SDC=$(ORDERED_SHIFT_SDC) \
	    HANDOFF=$(ORDERED_HANDOFF) \
	    HANDOFF_WORK=$(ORDERED_HANDOFF)_work $(ORDERED_KEEP)
	python3 scripts/spare_list.py --def $(ORDERED_BUILD)/final.def --content $(SPARE_CONTENT) \
	    --out $(ORDERED_HANDOFF)/gctx_spare_cells.csv

ordered-pictures: ordered-final
	@for picture in $(ORDERED_BUILD)/layout.png $(ORDERED_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(ORDERED_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(ORDERED_BUILD) LAYOUT_PICTURE="$(LAYOUT_PICTURE) --mark-gates" \
	    $(ORDERED_KEEP)

# spare share and reach on the final layout
ordered-spare-check: ordered-final
	$(SPARE_CHECK) --def $(ORDERED_BUILD)/final.def

# cells and threshold share of each stage
ordered-stage-cells: ordered-final
	python3 scripts/stage_cells.py $(addprefix $(ORDERED_BUILD)/,$(addsuffix .def,$(FAST_STAGES)))

# hold buffers on scan inputs, against releases 1.0 and 2.2
ordered-scan-hold: ordered-final fixed-final
	python3 scripts/scan_hold.py --netlist $(FLOW_BUILD)/final.v --label "release 1.0"
	python3 scripts/scan_hold.py --netlist $(FIXED_BUILD)/final.v --label "release 2.2"
	python3 scripts/scan_hold.py --netlist $(ORDERED_BUILD)/final.v --label "release 2.3"

# the abstract's pins against those of release 1.3
ordered-abstract-check: ordered-handoff
	python3 scripts/abstract_pins.py --lef $(ORDERED_HANDOFF)/gctx.lef --record eco/abstract-pins-1.3.txt

# the power grid against release 1.0's, wire by wire, on the layout that the start checks rebuild
ordered-grid-check: ordered-final
	$(ECO_CHECK) --start-def $(FLOW_BUILD)/final.def --def $(ORDERED_BUILD)/final.def

# equivalence of the final netlist with the 2.3 RTL
ordered-eqcheck: ordered-final
	$(call run_eco_equivalence,$(ORDERED_BUILD)/final.v,$(ORDERED_RTL),$(ORDERED_BUILD)/synth/stages,$(realpath $(ORDERED_BUILD))/eqcheck)

# own checks on the release 2.3 layout and RTL
ordered-own-checks: ordered-final
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(ORDERED_RTL)" CHECK_NETLIST=$(ORDERED_BUILD)/final.v \
	    CHECK_DEF=$(ORDERED_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(ORDERED_BUILD)/floorplan.def \
	    CHECK_SYNTH_NETLIST=$(ORDERED_BUILD)/synth/gctx.v CHECK_CHAINS=$(ORDERED_BUILD)/scan_chains.txt \
	    CHECK_BUILD=$(BUILD)/checks-2.3

# power by group and the share of cycles in which each macro is enabled, from the sign-off run
ordered-power-groups:
	$(POWER_GROUPS) --limits $(ORDERED_LIMITS) --report-dir $(SIGNOFF_OUT)/gctx-ordered --out $(ORDERED_BUILD)/power_groups_2.3.rst

# Release 2.3 is built from synthesis by the flow of releases 1.0 and 2.2, so those two layouts
# are rebuilt and held to their released DEFs. The ECO stages of releases 1.1 to 1.3 are not
# part of this build.
ordered-start-checks:
	@status=0; \
	$(MAKE) --no-print-directory final || status=1; \
	python3 scripts/eco_start_check.py --def $(FLOW_BUILD)/final.def --record eco/start.sha256 || status=1; \
	$(MAKE) --no-print-directory fixed-final || status=1; \
	python3 scripts/eco_start_check.py --def $(FIXED_BUILD)/final.def --record eco/fixed.sha256 || status=1; \
	exit $$status

# release 2.3 sign-off: the layouts that it is held to rebuilt, the grade's flow, the views, the
# command and the own checks, each run even after another has failed
ordered-signoff: ordered-final ordered-handoff ordered-pictures
	@status=0; \
	$(MAKE) --no-print-directory ordered-start-checks || status=1; \
	$(MAKE) --no-print-directory ordered-check-floorplan || status=1; \
	$(MAKE) --no-print-directory ordered-bench || status=1; \
	$(MAKE) --no-print-directory ordered-assertion-bad || status=1; \
	signoff run $(ORDERED_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-ordered --out $(ORDERED_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory ordered-power-groups || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(ORDERED_BUILD) FUNC_SDC=$(FAST_SDC) $(ORDERED_KEEP) || status=1; \
	$(MAKE) --no-print-directory ordered-paths || status=1; \
	$(MAKE) --no-print-directory ordered-gates || status=1; \
	$(MAKE) --no-print-directory ordered-spare-check || status=1; \
	$(MAKE) --no-print-directory ordered-scan-hold || status=1; \
	$(MAKE) --no-print-directory ordered-stage-cells || status=1; \
	$(MAKE) --no-print-directory ordered-abstract-check || status=1; \
	$(MAKE) --no-print-directory ordered-grid-check || status=1; \
	$(MAKE) --no-print-directory ordered-eqcheck || status=1; \
	$(MAKE) --no-print-directory ordered-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "ordered-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "ordered-signoff: every check passed"

# release 2.3 under the release bars, then DRC on the windows of four more seeds
ordered-release:
	@status=0; \
	$(MAKE) --no-print-directory ordered-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory ordered-drc-seeds || status=1; \
	if [ $$status -ne 0 ]; then echo "ordered-release: some checks failed"; exit 1; fi; \
	echo "ordered-release: every check passed"

# the sign-off command's figures of the release 2.3 layout, written to runs/signoff.csv
ordered-record: ordered-final
	signoff run $(ORDERED_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 2.3 layout on the windows of more seeds, counted over all runs
ordered-drc-seeds: ordered-final
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(ORDERED_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/ordered_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(ORDERED_BUILD)/final.def $(SIGNOFF_OUT)/gctx-ordered \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/ordered_drc_seed$(seed)) || status=1; \
	exit $$status

# release 2.3 in continuous integration: its function checks with the wrapper assertions, and
# its flow through the spares with the floorplan, early and equivalence checks
ordered-ci: ordered-signoff-function ordered-bench ordered-assertion-bad ordered-check-floorplan ordered-early \
    ordered-eqcheck-placed
	@echo "ordered-ci: passed"

endif
