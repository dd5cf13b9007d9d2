# Garcinia-CTX build

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := ci-flow

BUILD := build
FLOW_BUILD := $(BUILD)/flow
FUNC_SDC := constraints/gctx_func.sdc
COMPACT_LANES ?=
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

# design sources, as design.json lists them
RTL_FILES = $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')

# slow-corner libraries, LVT first and the macros last
LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
MACRO_MASTERS := fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256
EQUIV_LIBS = $(foreach flavor,LVT RVT SLVT, \
    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(flavor)_SS_nldm_220122.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_AO_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_OA_$(flavor)_SS_nldm_211120.lib.gz \
    $(LIB_DIR)/asap7sc7p5t_SEQ_$(flavor)_SS_nldm_220123.lib) \
    $(foreach master,$(MACRO_MASTERS),$(LIB_DIR)/$(master).lib)

include tools/tools.mk
include murphi/model.mk
-include tb/tb.mk

# Rewrite a stamp only when the checksums of its inputs change, so that a stage is redone after
# a change of content and never for a newer date alone.
define stamp
	@mkdir -p $(dir $@)
	@{ sha256sum $(1); echo "tools: $(TOOL_VERSIONS)"; echo "COMPACT_LANES=$(COMPACT_LANES)"; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stamp: $(notdir $@) changed"; fi
endef

FLOORPLAN_SCRIPTS := flow/run.tcl flow/settings.tcl flow/setup.tcl flow/floorplan.tcl flow/scan_swap.tcl \
    flow/pins.tcl flow/pin_places.txt flow/power.tcl flow/checks.tcl
PLACE_SCRIPTS := flow/run.tcl flow/settings.tcl flow/setup.tcl flow/place.tcl flow/scan_stitch.tcl \
    flow/checks.tcl

.PHONY: synth floorplan place ci-flow eqcheck check-floorplan check-floorplan-bad pictures FORCE

# synthesis
synth: $(FLOW_BUILD)/synth/gctx.v

$(FLOW_BUILD)/synth.stamp: FORCE
	$(call stamp,design.json $(RTL_FILES) $(FUNC_SDC) tools/synth.tcl tools/tools.mk)

$(FLOW_BUILD)/synth/gctx.v: $(FLOW_BUILD)/synth.stamp
	$(run_synthesis)

# floorplan, pins, power grid and scan flops
floorplan: $(FLOW_BUILD)/floorplan.odb

$(FLOW_BUILD)/floorplan.stamp: $(FLOW_BUILD)/synth/gctx.v FORCE
	$(call stamp,$(FLOW_BUILD)/synth/gctx.v $(FUNC_SDC) $(FLOORPLAN_SCRIPTS) tools/tools.mk)

$(FLOW_BUILD)/floorplan.odb: $(FLOW_BUILD)/floorplan.stamp
	$(call run_layout,floorplan)

# placement and scan chains
place: $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/place.stamp: $(FLOW_BUILD)/floorplan.odb FORCE
	$(call stamp,$(FLOW_BUILD)/floorplan.odb $(FUNC_SDC) $(PLACE_SCRIPTS) tools/tools.mk)

$(FLOW_BUILD)/placed.odb: $(FLOW_BUILD)/place.stamp
	$(call run_layout,place,$(FLOW_BUILD)/floorplan.odb)

# pictures of the stages
pictures: $(FLOW_BUILD)/floorplan.png $(FLOW_BUILD)/placed.png $(FLOW_BUILD)/final.png layout-pictures

# layout pictures for the README and the run records, macros labelled by group
PYTHON_EXE ?= python3
LAYOUT_PICTURE = $(PYTHON_EXE) scripts/layout_picture.py

.PHONY: layout-pictures
layout-pictures: $(FLOW_BUILD)/layout.png $(FLOW_BUILD)/layout_routed.png

$(FLOW_BUILD)/layout.png: $(FLOW_BUILD)/final.def scripts/layout_picture.py
	$(LAYOUT_PICTURE) --def $< --out $@

$(FLOW_BUILD)/layout_routed.png: $(FLOW_BUILD)/final.def scripts/layout_picture.py
	$(LAYOUT_PICTURE) --def $< --out $@ --routed

$(FLOW_BUILD)/final.png: $(FLOW_BUILD)/final.def flow/image.tcl
	$(call run_picture,$(FLOW_BUILD)/final.def,$@)

$(FLOW_BUILD)/floorplan.png: $(FLOW_BUILD)/floorplan.odb flow/image.tcl
	$(call run_picture,$(FLOW_BUILD)/floorplan.def,$@)

$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.odb flow/image.tcl
	$(call run_picture,$(FLOW_BUILD)/placed.def,$@)

# equivalence of the last netlist with the RTL
eqcheck: $(FLOW_BUILD)/equivalence.pass

$(FLOW_BUILD)/equivalence.stamp: $(FLOW_BUILD)/placed.odb FORCE
	$(call stamp,$(FLOW_BUILD)/placed.v design.json $(RTL_FILES) $(EQUIV_SCRIPTS) tools/tools.mk)

$(FLOW_BUILD)/equivalence.pass: $(FLOW_BUILD)/equivalence.stamp
	$(run_equivalence)
	@touch $@

# floorplan and scan targets
CHECK_FLOORPLAN = python3 scripts/check_floorplan.py --settings flow/settings.tcl --limits signoff/gctx.limits.toml \
    --pin-places flow/pin_places.txt

check-floorplan: $(FLOW_BUILD)/placed.odb
	$(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/floorplan.def --placed $(FLOW_BUILD)/placed.def

# The bad case must fail, so this target passes only if the check rejects it.
check-floorplan-bad:
	@if $(CHECK_FLOORPLAN) --floorplan tests/cases/floorplan_bad.def --placed tests/cases/floorplan_bad.def; then \
	    echo "check-floorplan-bad: the bad case passed the check"; exit 1; \
	else echo "check-floorplan-bad: the bad case was rejected, as it must be"; fi

# An outline that is not twice as wide as tall must fail: the floorplan with the die of run 08.
check-floorplan-outline-bad: $(FLOW_BUILD)/placed.odb
	@sed 's/^DIEAREA .*/DIEAREA ( 0 0 ) ( 240840 122580 ) ;/' $(FLOW_BUILD)/floorplan.def > $(FLOW_BUILD)/outline_bad.def
	@if $(CHECK_FLOORPLAN) --floorplan $(FLOW_BUILD)/outline_bad.def --placed $(FLOW_BUILD)/placed.def \
	    > $(FLOW_BUILD)/outline_bad.log; then \
	    echo "check-floorplan-outline-bad: the die of 240.84 x 122.58 um passed the check"; exit 1; \
	elif ! grep -q "^FAIL die 240.840 x 122.580 um is not twice as wide as tall" $(FLOW_BUILD)/outline_bad.log; then \
	    cat $(FLOW_BUILD)/outline_bad.log; echo "check-floorplan-outline-bad: failed, but not on the outline"; exit 1; \
	else echo "check-floorplan-outline-bad: the die of 240.84 x 122.58 um was rejected, as it must be"; fi

# the flow in continuous integration, through global placement
ci-flow: place check-floorplan check-floorplan-outline-bad
	@echo "ci-flow: passed"

# project checks that the sign-off command does not make
include signoff/checks.mk

# DRC of the final layout on other windows, one run a seed, and the windows counted over all runs
# The whole sign-off run checks 65 of the 325 windows of this die, so more seeds reach more of it.
DRC_SEEDS := 11 12 13 14
DRC_WINDOWS = $(PYTHON_EXE) scripts/drc_windows.py --def $(FLOW_BUILD)/final.def

.PHONY: drc-seeds drc-windows-bad
drc-seeds: $(FLOW_BUILD)/final.gds
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(SIGNOFF_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/drc_seed$$seed || status=1; \
	done; \
	$(DRC_WINDOWS) $(SIGNOFF_OUT)/gctx $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/drc_seed$(seed)) || status=1; \
	exit $$status

# A folder without the command's report must fail the count.
drc-windows-bad: $(FLOW_BUILD)/final.def
	$(call expect_failure,$(DRC_WINDOWS) tests/cases,drc-windows-bad)

# worst setup and hold endpoints of a sign-off run, as tables for the run records
WORST_PATHS = python3 scripts/worst_paths.py

.PHONY: worst-paths worst-paths-bad

worst-paths:
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx --out $(FLOW_BUILD)/worst_paths.rst

# Each report of the case is unusable in its own way: func setup has three endpoints, func hold a
# damaged delay, shift setup is missing, and shift hold leaves out an endpoint worse than its own.
worst-paths-bad:
	$(call expect_failure,$(WORST_PATHS) tests/cases/worst_paths_bad,worst-paths-bad)

# clock tree, routing, finishing and hand-off views
include flow/backend.mk

# release 1.1, drain skip mask
include eco/skip.mk

# release 1.2, spare cells
include eco/spare.mk

# release 1.3, metal-only ECO on the spares
include eco/metal.mk

# release 2.0, the 1.2 GHz grade
include eco/fast.mk

# release 2.1, the 1.2 GHz grade with gated macro clocks
include eco/gated.mk

# release 2.2, release 2.1 with its port faults mended
include eco/fixed.mk

# release 2.3, release 2.2 with the restore end held until the last replay
include eco/ordered.mk

# sign-off command, by group
SIGNOFF_CONFIG := signoff/gctx.toml
SIGNOFF_JOBS := 8
SIGNOFF_OUT := $(BUILD)/signoff

.PHONY: test-model signoff-function signoff-early ci

test-model:
	python3 -m pytest -q tests

signoff-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/function

signoff-early: $(FLOW_BUILD)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW_BUILD)/placed.def -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/early

# continuous integration: the test command that the README names
# The function and flow checks run on the newest design, release 2.3, with the bad cases of every
# check that its build runs. The RTL and benches of the earlier releases are frozen, and the ECO
# stages of releases 1.1 to 1.3 are not part of the release 2.3 build, so their checks run at
# their release commits.
ci: test-model ordered-model ordered-ci gated-power-groups-bad fast-abstract-check-bad fast-scan-hold-bad \
    fast-stage-cells-bad ci-flow check-floorplan-bad check-figures own-checks-bad clock-report-bad worst-paths-bad \
    handoff-sdc-written-bad skip-start-check-bad skip-eco-check-bad spare-check-bad
	@echo "ci: passed"

# static IR drop of the placed design
.PHONY: ir
ir: $(FLOW_BUILD)/ir.rpt

$(FLOW_BUILD)/ir.rpt: $(FLOW_BUILD)/placed.odb flow/ir.tcl flow/setup.tcl flow/settings.tcl signoff/gctx.limits.toml
	$(call run_analysis,ir,$(FLOW_BUILD)/placed.odb)

# full sign-off from a clean checkout: the newest design, release 2.3, with the release 1.0 and
# 2.2 layouts that it is held to rebuilt on the way
.PHONY: signoff signoff-1.0
signoff:
	@if ! $(MAKE) --no-print-directory ordered-signoff; then \
	    echo "signoff: some checks failed, see signoff/pending"; exit 1; fi
	@echo "signoff: release 2.3 signed off"

# release 1.0: every stage to GDS, the views, the command and the own checks
# Every part runs even after one has failed, so that one call reports all misses.
signoff-1.0: final handoff layout-pictures
	@status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) --no-print-directory worst-paths || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory handoff-sdc-check-bad views-check-bad || status=1; \
	$(MAKE) --no-print-directory own-checks CHECK_NETLIST=$(FLOW_BUILD)/final.v CHECK_DEF=$(FLOW_BUILD)/final.def || status=1; \
	if [ $$status -ne 0 ]; then echo "signoff-1.0: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "signoff-1.0: every check passed"

# release 1.0 run: its sign-off under the release bars, then DRC on the windows of four more seeds
.PHONY: release
release:
	@status=0; \
	$(MAKE) --no-print-directory signoff-1.0 SIGNOFF_FLAGS=--release || status=1; \
	$(MAKE) --no-print-directory drc-seeds || status=1; \
	if [ $$status -ne 0 ]; then echo "release: some checks failed"; exit 1; fi; \
	echo "release: every check passed"
