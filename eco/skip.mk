# Release 1.1: drain skip mask, as an ECO on the release 1.0 layout

include tools/eco.mk

SKIP_BUILD := $(BUILD)/skip
SKIP_SOURCES := $(SKIP_BUILD)/src
SKIP_PATCHES := eco/rtl.patch eco/model.patch eco/tb.patch
SKIP_CONFIG := signoff/gctx-skip.toml
SKIP_SIGNOFF_OUT := $(SIGNOFF_OUT)/skip
SKIP_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))')
SKIP_LEFS = $(foreach flavor,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(foreach master,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef)

# A make of the release 1.0 recipes on the ECO layout (FLOW_BUILD set to SKIP_BUILD) leaves
# these rules out, so that the two sets do not meet.
ifneq ($(FLOW_BUILD),$(SKIP_BUILD))

.PHONY: skip-sources skip-synth skip-patch skip-final skip-start-check skip-model skip-eqcheck skip-signoff \
    skip-signoff-function skip-release skip-record

# copy the frozen sources and apply the patches in order
skip-sources: $(SKIP_SOURCES)/applied

$(SKIP_BUILD)/sources.stamp: FORCE
	$(call stamp,$(SKIP_PATCHES) $(shell git ls-files rtl tb model murphi tests doc))

$(SKIP_SOURCES)/applied: $(SKIP_BUILD)/sources.stamp
	@rm -rf $(SKIP_SOURCES) && mkdir -p $(SKIP_SOURCES)
	@cp -r rtl tb model murphi tests doc $(SKIP_SOURCES)/
	@for patch in $(SKIP_PATCHES); do \
	    echo "skip-sources: applying $$patch"; \
	    patch -p1 -s -d $(SKIP_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# reference model tests of the patched model
skip-model: $(SKIP_SOURCES)/applied
	cd $(SKIP_SOURCES) && python3 -m pytest -q tests

# synthesis of the patched RTL, with the frozen design's script and settings
skip-synth: $(SKIP_BUILD)/synth/gctx.v

$(SKIP_BUILD)/synth.stamp: $(SKIP_SOURCES)/applied FORCE
	$(call stamp,eco/design.json $(SKIP_RTL) $(FUNC_SDC) tools/synth.tcl tools/eco.mk)

$(SKIP_BUILD)/synth/gctx.v: $(SKIP_BUILD)/synth.stamp
	$(call run_eco_synthesis,$(SKIP_BUILD)/synth,$(SKIP_RTL))

# the start: the release 1.0 layout, rebuilt from the frozen files, is held to its recorded DEF
skip-start-check: $(FLOW_BUILD)/final.def
	python3 scripts/eco_start_check.py --def $< --record eco/start.sha256

# the functional patch, from the fan-in cones of the registers that change
# The modules whose RTL the patch touches are compared by structure as well as by function.
skip-patch: $(SKIP_BUILD)/patch.tcl

$(SKIP_BUILD)/patch.tcl: $(SKIP_BUILD)/synth/gctx.v $(FLOW_BUILD)/final.v $(FLOW_BUILD)/synth/gctx.v \
        scripts/eco_patch.py eco/rtl.patch
	python3 scripts/eco_patch.py --start-synth $(FLOW_BUILD)/synth/gctx.v --start $(FLOW_BUILD)/final.v \
	    --new-synth $(SKIP_BUILD)/synth/gctx.v --rtl-patch eco/rtl.patch --top-rtl rtl/gctx.sv \
	    $(SKIP_LEFS) $(addprefix --lib ,$(filter-out $(addprefix %/,$(addsuffix .lib,$(MACRO_MASTERS))),$(EQUIV_LIBS))) \
	    --out $@ --report $(SKIP_BUILD)/patch.rpt

# the patch on a copy of the routed start, placed and routed with every start cell locked
$(SKIP_BUILD)/patched.odb: $(SKIP_BUILD)/patch.tcl $(FLOW_BUILD)/final.odb flow/eco_patch.tcl $(BACKEND_SETUP)
	$(call run_eco_stage,flow/eco_patch.tcl,$(FLOW_BUILD)/final.odb,$(SKIP_BUILD))

# timing repair of what the patch broke, with the start cells held, by sizing and adding cells
$(SKIP_BUILD)/eco.odb: $(SKIP_BUILD)/patched.odb flow/eco_timing.tcl $(BACKEND_SETUP)
	$(call run_eco_stage,flow/eco_timing.tcl,$(SKIP_BUILD)/patched.odb,$(SKIP_BUILD))

# fill, final database, DEF and netlist, and the merged GDS
skip-final: $(SKIP_BUILD)/final.gds

$(SKIP_BUILD)/final.odb $(SKIP_BUILD)/final.def $(SKIP_BUILD)/final.v &: $(SKIP_BUILD)/eco.odb flow/finish.tcl \
        $(BACKEND_SETUP)
	$(call run_eco_stage,flow/finish.tcl,$(SKIP_BUILD)/eco.odb,$(SKIP_BUILD))

$(SKIP_BUILD)/final.gds: $(SKIP_BUILD)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SKIP_LEFS) \
	    $(foreach flavor,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(SKIP_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(SKIP_BUILD)/gds_merge.log; exit 1; }
	@tail -1 $(SKIP_BUILD)/gds_merge.log

# frozen-layout exceptions from the patch record, for the sign-off configuration
# The committed list must equal the one that the build writes.
SKIP_FROZEN := signoff/gctx-skip-frozen.toml

.PHONY: skip-frozen-list skip-frozen-check skip-handoff skip-pictures skip-own-checks skip-eco-check

skip-frozen-list: $(SKIP_BUILD)/final.def
	python3 scripts/eco_frozen.py --record $(SKIP_BUILD)/patch_cells.txt --out $(SKIP_FROZEN)

skip-frozen-check: $(SKIP_BUILD)/final.def
	@python3 scripts/eco_frozen.py --record $(SKIP_BUILD)/patch_cells.txt --out $(SKIP_BUILD)/frozen.toml
	@if cmp -s $(SKIP_BUILD)/frozen.toml $(SKIP_FROZEN); then echo "skip-frozen-check: $(SKIP_FROZEN) is current"; \
	else diff $(SKIP_FROZEN) $(SKIP_BUILD)/frozen.toml | head -10; \
	    echo "skip-frozen-check: $(SKIP_FROZEN) differs from the patch record, run make skip-frozen-list"; exit 1; fi

# power grid and abstract of the ECO layout against those of the start
ECO_CHECK = python3 scripts/eco_check.py

skip-eco-check: $(SKIP_BUILD)/final.def $(HANDOFF)/gctx.lef
	$(ECO_CHECK) --start-def $(FLOW_BUILD)/final.def --def $(SKIP_BUILD)/final.def \
	    --start-lef $(HANDOFF)/gctx.lef --lef $(SKIP_HANDOFF)/gctx.lef

# hand-off views of release 1.1, by the release 1.0 recipes on the ECO layout
SKIP_HANDOFF := $(BUILD)/handoff-1.1
SKIP_KEEP := $(addprefix -o ,$(addprefix $(SKIP_BUILD)/,final.odb final.def final.v final.gds final.stamp))

skip-handoff: $(SKIP_BUILD)/final.gds
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(SKIP_BUILD) HANDOFF=$(SKIP_HANDOFF) \
	    HANDOFF_WORK=$(SKIP_HANDOFF)_work $(SKIP_KEEP)

skip-pictures: $(SKIP_BUILD)/final.gds
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(SKIP_BUILD) $(SKIP_KEEP)

# own checks on the ECO layout and the patched RTL
skip-own-checks: $(SKIP_BUILD)/final.gds
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(SKIP_RTL)" CHECK_NETLIST=$(SKIP_BUILD)/final.v \
	    CHECK_DEF=$(SKIP_BUILD)/final.def CHECK_SYNTH_NETLIST=$(SKIP_BUILD)/synth/gctx.v \
	    CHECK_CHAINS=$(SKIP_BUILD)/scan_chains.txt CHECK_BUILD=$(BUILD)/checks-1.1

# equivalence of the ECO netlist with the patched RTL, by the team's checker
skip-eqcheck: $(SKIP_BUILD)/final.v
	$(call run_eco_equivalence,$(SKIP_BUILD)/final.v,$(SKIP_RTL),$(SKIP_BUILD)/synth/stages,$(realpath $(SKIP_BUILD))/eqcheck)

# function checks of the patched design, as continuous integration runs them
skip-signoff-function: $(SKIP_SOURCES)/applied
	signoff run $(SKIP_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/skip-function

# release 1.1 sign-off: the start rebuilt and held to release 1.0, the ECO, the views, the command
# and the own checks, each run even after another has failed
skip-signoff: skip-final skip-handoff skip-pictures
	@status=0; \
	$(MAKE) --no-print-directory skip-start-check || status=1; \
	$(MAKE) --no-print-directory skip-frozen-check || status=1; \
	signoff run $(SKIP_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-skip --out $(SKIP_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(SKIP_BUILD) $(SKIP_KEEP) || status=1; \
	$(MAKE) --no-print-directory skip-eco-check || status=1; \
	$(MAKE) --no-print-directory skip-eqcheck || status=1; \
	$(MAKE) --no-print-directory skip-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "skip-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "skip-signoff: every check passed"

# release 1.1 under the release bars, against the figures that runs/signoff.csv records
skip-release:
	$(MAKE) --no-print-directory skip-signoff SIGNOFF_FLAGS=--release

# the sign-off command's figures of the release 1.1 layout, written to runs/signoff.csv
skip-record: $(SKIP_BUILD)/final.gds
	signoff run $(SKIP_CONFIG) -j $(SIGNOFF_JOBS) --record

# the patch computed on the placed netlist of continuous integration, whose names are the start's
.PHONY: skip-patch-placed skip-ci eco-patch-bad skip-start-check-bad skip-eco-check-bad skip-murphi

skip-patch-placed: $(SKIP_BUILD)/synth/gctx.v $(FLOW_BUILD)/placed.odb
	python3 scripts/eco_patch.py --start-synth $(FLOW_BUILD)/synth/gctx.v --start $(FLOW_BUILD)/placed.v \
	    --new-synth $(SKIP_BUILD)/synth/gctx.v --rtl-patch eco/rtl.patch --top-rtl rtl/gctx.sv \
	    $(SKIP_LEFS) $(addprefix --lib ,$(filter-out $(addprefix %/,$(addsuffix .lib,$(MACRO_MASTERS))),$(EQUIV_LIBS))) \
	    --out $(SKIP_BUILD)/patch_placed.tcl --report $(SKIP_BUILD)/patch_placed.rpt

# The changed netlist drops a register, which the patch must refuse.
eco-patch-bad:
	$(call expect_failure,python3 scripts/eco_patch.py --start-synth tests/cases/eco_start.v \
	    --start tests/cases/eco_start.v --new-synth tests/cases/eco_dropped.v --rtl-patch eco/rtl.patch \
	    --top-rtl rtl/gctx.sv $(SKIP_LEFS) \
	    $(addprefix --lib ,$(filter-out $(addprefix %/,$(addsuffix .lib,$(MACRO_MASTERS))),$(EQUIV_LIBS))) \
	    --out $(CHECK_BUILD)/eco_patch_bad.tcl --report $(CHECK_BUILD)/eco_patch_bad.rpt,eco-patch-bad)

# A DEF other than the released one must fail the start check.
skip-start-check-bad:
	$(call expect_failure,python3 scripts/eco_start_check.py --def tests/cases/floorplan_bad.def \
	    --record eco/start.sha256,skip-start-check-bad)

# The placed layout against a copy with one supply wire moved to another layer must fail.
skip-eco-check-bad: $(FLOW_BUILD)/placed.odb
	@python3 -c 'import re,sys; text = open(sys.argv[1]).read(); start = text.index("\nSPECIALNETS"); \
	    match = re.compile(r" M1 ").search(text, start); \
	    open(sys.argv[2], "w").write(text[:match.start()] + " M2 " + text[match.end():])' \
	    $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/grid_bad.def
	$(call expect_failure,$(ECO_CHECK) --start-def $(FLOW_BUILD)/placed.def --def $(FLOW_BUILD)/grid_bad.def,skip-eco-check-bad)

skip-ci: skip-model skip-signoff-function skip-patch-placed eco-patch-bad skip-start-check-bad skip-eco-check-bad
	@echo "skip-ci: passed"

# the patched Murphi models, outside continuous integration
skip-murphi: $(SKIP_SOURCES)/applied
	$(MAKE) --no-print-directory model model-mutants MODEL_SOURCE=$(SKIP_SOURCES)/murphi \
	    MODEL_BUILD=$(SKIP_BUILD)/murphi

endif
