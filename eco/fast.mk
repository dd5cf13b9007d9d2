# Release 2.0: the 1.2 GHz grade, built anew from the release 1.3 RTL in the slot of the 1.06 GHz grade

FAST_BUILD := $(BUILD)/fast
FAST_DESIGN := eco/fast-design.json
FAST_SDC := constraints/gctx_fast_func.sdc
FAST_CONFIG := signoff/gctx-fast.toml
FAST_LIMITS := signoff/gctx-fast.limits.toml
FAST_HANDOFF := $(BUILD)/handoff-2.0
FAST_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(FAST_DESIGN)"))["files"]))')

# the flow library's stages with the grade's build folder, constraints and RTL
# Spares go in after placement, so the tree starts from that stage. The flow keeps scan_en out of
# setup repair and orders the chains by clock leaf once the tree is built.
FAST_MAKE = $(MAKE) --no-print-directory FLOW_BUILD=$(FAST_BUILD) FUNC_SDC=$(FAST_SDC) RTL_FILES="$(FAST_RTL)" \
    CTS_START=$(FAST_BUILD)/spared.odb

ifeq ($(FLOW_BUILD),$(FAST_BUILD))
export FLOW_SCAN_ENABLE_HOLD_ONLY := 1
export FLOW_SCAN_BY_LEAF := 1

# spare clusters planned on the legalized placement, then placed, tied and stitched before the tree
$(FAST_BUILD)/spare.stamp: $(FAST_BUILD)/placed.odb FORCE
	$(call stamp,$(FAST_BUILD)/placed.odb scripts/spare_plan.py $(SPARE_CONTENT) flow/spare_place.tcl \
	    flow/scan_trace.tcl $(BACKEND_SETUP))

$(FAST_BUILD)/spared.odb: export SPARE_CELLS = $(FAST_BUILD)/spare_cells.tcl
$(FAST_BUILD)/spared.odb: $(FAST_BUILD)/spare.stamp
	python3 scripts/spare_plan.py --def $(FAST_BUILD)/placed.def $(SKIP_LEFS) --content $(SPARE_CONTENT) \
	    --max-distance 20 --start "the release 2.0 placement" --out $(FAST_BUILD)/spare_cells.tcl \
	    --report $(FAST_BUILD)/spare_plan.rpt
	$(call run_backend,flow/spare_place.tcl,$(FAST_BUILD)/placed.odb,0)
	@grep -h '^spare place: [0-9]\|clusters\|scan flops on' $(FAST_BUILD)/spare_place.log
endif

ifneq ($(FLOW_BUILD),$(FAST_BUILD))

.PHONY: fast-sources fast-synth fast-place fast-spares fast-final

# the release 1.3 sources, unchanged
fast-sources: metal-sources

fast-synth: fast-sources
	$(FAST_MAKE) synth

fast-place: fast-sources
	$(FAST_MAKE) place

fast-spares: fast-sources
	$(FAST_MAKE) $(FAST_BUILD)/spared.odb

fast-final: fast-sources
	$(FAST_MAKE) $(FAST_BUILD)/final.gds

endif

ifneq ($(FLOW_BUILD),$(FAST_BUILD))

FAST_KEEP := $(addprefix -o ,$(addprefix $(FAST_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: fast-signoff-function fast-paths fast-check-floorplan fast-early fast-eqcheck-placed fast-handoff \
    fast-pictures fast-spare-check fast-abstract-check fast-eqcheck fast-own-checks fast-start-checks \
    fast-signoff fast-release fast-record fast-drc-seeds fast-abstract-check-bad fast-scan-hold fast-scan-hold-bad \
    fast-grid-check fast-stage-cells fast-stage-cells-bad fast-ci fast-ci-flow

# function checks of release 2.0: the release 1.3 RTL and its locked bench at 833 ps
fast-signoff-function: fast-sources
	signoff run $(FAST_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/fast-function

# worst setup endpoints by class at placement, before the tree, and after the tree
fast-paths: fast-final
	$(call run_path_classes,$(FAST_BUILD)/spared.odb,$(FAST_BUILD)/paths_placed,0,$(FAST_SDC))
	$(call run_path_classes,$(FAST_BUILD)/cts.odb,$(FAST_BUILD)/paths_cts,1,$(FAST_SDC))

# floorplan, pins, layers and chains of the placed grade, spares included, against its limits
fast-check-floorplan: fast-spares
	python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits $(FAST_LIMITS) \
	    --pin-places flow/pin_places.txt --floorplan $(FAST_BUILD)/floorplan.def --placed $(FAST_BUILD)/spared.def

# constraints and taps of the placed grade
fast-early: fast-spares
	signoff run $(FAST_CONFIG) --early $(FAST_BUILD)/spared.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/fast-early

# equivalence of the placed netlist, spares included, with the RTL
fast-eqcheck-placed: fast-spares
	$(call run_eco_equivalence,$(FAST_BUILD)/spared.v,$(FAST_RTL),$(FAST_BUILD)/synth/stages,$(realpath $(FAST_BUILD))/eqcheck-placed)

# hand-off views of release 2.0 by the release 1.0 recipes, and the spare list
# The recipes take the final layout as given (-o), so views older than it are removed first.
fast-handoff: fast-final
	@if [ -e $(FAST_HANDOFF)/gctx.lef ] && [ $(FAST_HANDOFF)/gctx.lef -ot $(FAST_BUILD)/final.def ]; then \
	    echo "fast-handoff: views older than the layout, written again"; rm -rf $(FAST_HANDOFF) $(FAST_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(FAST_BUILD) FUNC_SDC=$(FAST_SDC) HANDOFF=$(FAST_HANDOFF) \
	    HANDOFF_WORK=$(FAST_HANDOFF)_work $(FAST_KEEP)
	python3 scripts/spare_list.py --def $(FAST_BUILD)/final.def --content $(SPARE_CONTENT) \
	    --out $(FAST_HANDOFF)/gctx_spare_cells.csv

fast-pictures: fast-final
	@for picture in $(FAST_BUILD)/layout.png $(FAST_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(FAST_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(FAST_BUILD) $(FAST_KEEP)

# spare share and reach on the final layout
fast-spare-check: fast-final
	$(SPARE_CHECK) --def $(FAST_BUILD)/final.def

# cells and threshold share of each stage
FAST_STAGES := floorplan placed spared cts routed final

fast-stage-cells: fast-final
	python3 scripts/stage_cells.py $(addprefix $(FAST_BUILD)/,$(addsuffix .def,$(FAST_STAGES)))

# A netlist in place of a DEF must fail the count.
fast-stage-cells-bad:
	$(call expect_failure,python3 scripts/stage_cells.py tests/cases/eco_start.v,fast-stage-cells-bad)

# hold buffers on scan inputs, against release 1.0's
fast-scan-hold: fast-final
	python3 scripts/scan_hold.py --netlist $(FLOW_BUILD)/final.v --label "release 1.0"
	python3 scripts/scan_hold.py --netlist $(FAST_BUILD)/final.v --label "release 2.0"

# A netlist without hold buffers must fail the count.
fast-scan-hold-bad:
	$(call expect_failure,python3 scripts/scan_hold.py --netlist tests/cases/eco_start.v,fast-scan-hold-bad)

# the abstract's pins against those of release 1.3
fast-abstract-check: fast-handoff
	python3 scripts/abstract_pins.py --lef $(FAST_HANDOFF)/gctx.lef --record eco/abstract-pins-1.3.txt

# the power grid against release 1.3's, wire by wire, on the layout that the start checks rebuild
fast-grid-check: fast-final
	$(ECO_CHECK) --start-def $(METAL_BUILD)/final.def --def $(FAST_BUILD)/final.def

# An abstract with one pin must fail the comparison.
fast-abstract-check-bad:
	$(call expect_failure,python3 scripts/abstract_pins.py --lef tests/cases/abstract_pins_bad.lef \
	    --record eco/abstract-pins-1.3.txt,fast-abstract-check-bad)

# equivalence of the final netlist with the release 2.0 RTL, by the team's checker
fast-eqcheck: fast-final
	$(call run_eco_equivalence,$(FAST_BUILD)/final.v,$(FAST_RTL),$(FAST_BUILD)/synth/stages,$(realpath $(FAST_BUILD))/eqcheck)

# own checks on the release 2.0 layout and RTL
fast-own-checks: fast-final
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(FAST_RTL)" CHECK_NETLIST=$(FAST_BUILD)/final.v \
	    CHECK_DEF=$(FAST_BUILD)/final.def CHECK_FLOORPLAN_DEF=$(FAST_BUILD)/floorplan.def \
	    CHECK_SYNTH_NETLIST=$(FAST_BUILD)/synth/gctx.v CHECK_CHAINS=$(FAST_BUILD)/scan_chains.txt \
	    CHECK_BUILD=$(BUILD)/checks-2.0

# The flow scripts that release 2.0 shares with releases 1.0 to 1.3 take its settings by
# variable, so each released layout is rebuilt and held to its recorded DEF. The release 1.0
# layout is also the frozen start of the grade.
fast-start-checks:
	@status=0; \
	$(MAKE) --no-print-directory skip-start-check || status=1; \
	$(MAKE) --no-print-directory spare-start-check || status=1; \
	$(MAKE) --no-print-directory metal-start-check || status=1; \
	$(MAKE) --no-print-directory metal-final || status=1; \
	python3 scripts/eco_start_check.py --def $(METAL_BUILD)/final.def --record eco/metal.sha256 || status=1; \
	exit $$status

# release 2.0 sign-off: the released layouts rebuilt and held, the grade's flow, the views, the
# command and the own checks, each run even after another has failed
fast-signoff: fast-final fast-handoff fast-pictures
	@status=0; \
	$(MAKE) --no-print-directory fast-start-checks || status=1; \
	$(MAKE) --no-print-directory fast-check-floorplan || status=1; \
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-fast --out $(FAST_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(FAST_BUILD) FUNC_SDC=$(FAST_SDC) $(FAST_KEEP) || status=1; \
	$(MAKE) --no-print-directory fast-paths || status=1; \
	$(MAKE) --no-print-directory fast-spare-check || status=1; \
	$(MAKE) --no-print-directory fast-scan-hold || status=1; \
	$(MAKE) --no-print-directory fast-stage-cells || status=1; \
	$(MAKE) --no-print-directory fast-abstract-check || status=1; \
	$(MAKE) --no-print-directory fast-grid-check || status=1; \
	$(MAKE) --no-print-directory fast-eqcheck || status=1; \
	$(MAKE) --no-print-directory fast-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "fast-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "fast-signoff: every check passed"

# release 2.0 under the release bars, then DRC on the windows of four more seeds
fast-release:
	@status=0; \
	$(MAKE) --no-print-directory fast-signoff SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory fast-drc-seeds || status=1; \
	if [ $$status -ne 0 ]; then echo "fast-release: some checks failed"; exit 1; fi; \
	echo "fast-release: every check passed"

# the sign-off command's figures of the release 2.0 layout, written to runs/signoff.csv
fast-record: fast-final
	signoff run $(FAST_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 2.0 layout on the windows of more seeds, counted over all runs
fast-drc-seeds: fast-final
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(FAST_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/fast_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(FAST_BUILD)/final.def $(SIGNOFF_OUT)/gctx-fast \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/fast_drc_seed$(seed)) || status=1; \
	exit $$status

# release 2.0 in continuous integration: its function checks, its flow through the spares with the
# floorplan, early and equivalence checks, and the bad cases of its abstract check and figure scripts
fast-ci: fast-signoff-function fast-ci-flow
	@echo "fast-ci: passed"

fast-ci-flow: fast-check-floorplan fast-early fast-eqcheck-placed fast-abstract-check-bad fast-scan-hold-bad \
    fast-stage-cells-bad
	@echo "fast-ci-flow: passed"

endif
