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
	@grep -h '^metal: ' $(METAL_BUILD)/metal.log | grep -v 'new net\|chain' || true
	@if cmp -s $(SPARE_BUILD)/scan_chains.txt $(METAL_BUILD)/scan_chains.txt; then \
	    echo "metal: the scan chains equal release 1.2's"; \
	else echo "metal: the scan chains differ from release 1.2's"; rm -f $(METAL_BUILD)/final.def; exit 1; fi

$(METAL_BUILD)/final.gds: $(METAL_BUILD)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SKIP_LEFS) \
	    $(foreach flavor,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(METAL_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(METAL_BUILD)/gds_merge.log; exit 1; }
	@tail -1 $(METAL_BUILD)/gds_merge.log

# frozen-layout exceptions and held layers from the stage's record, for the sign-off configuration
# The committed list must equal the one that the build writes.
METAL_FROZEN := signoff/gctx-metal-frozen.toml
METAL_KEEP := $(addprefix -o ,$(addprefix $(METAL_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: metal-frozen-list metal-frozen-check metal-nets metal-masks metal-handoff metal-pictures metal-eco-check \
    metal-eqcheck metal-eqcheck-1.2 metal-own-checks metal-signoff metal-release metal-record metal-drc-seeds

metal-frozen-list: $(METAL_BUILD)/final.def
	python3 scripts/metal_frozen.py --record $(METAL_BUILD)/metal_record.txt --out $(METAL_FROZEN)

metal-frozen-check: $(METAL_BUILD)/final.def
	@python3 scripts/metal_frozen.py --record $(METAL_BUILD)/metal_record.txt --out $(METAL_BUILD)/frozen.toml
	@if cmp -s $(METAL_BUILD)/frozen.toml $(METAL_FROZEN); then echo "metal-frozen-check: $(METAL_FROZEN) is current"; \
	else diff $(METAL_FROZEN) $(METAL_BUILD)/frozen.toml | head -10; \
	    echo "metal-frozen-check: $(METAL_FROZEN) differs from the stage's record, run make metal-frozen-list"; exit 1; fi

# every net against the start: only the touched nets changed, none of them on a held layer
METAL_HELD = $(shell sed -n 's/^layers = \[\(.*\)\]/\1/p' $(METAL_FROZEN) | tr -d '" ' )

metal-nets: $(METAL_BUILD)/final.def
	python3 scripts/metal_nets.py --start $(SPARE_BUILD)/final.def --final $< --record $(METAL_BUILD)/metal_record.txt \
	    --held "$(METAL_HELD)"

# changed masks, layer by layer between the release 1.2 and 1.3 GDS; a base layer fails it
metal-masks: $(METAL_HANDOFF)/gctx_changed_masks.csv

$(METAL_HANDOFF)/gctx_changed_masks.csv: $(METAL_BUILD)/final.gds $(SPARE_BUILD)/final.gds scripts/mask_diff.py
	$(PYTHON_EXE) scripts/mask_diff.py --start $(SPARE_BUILD)/final.gds --final $(METAL_BUILD)/final.gds --out $@

# hand-off views of release 1.3 by the release 1.0 recipes, the spare list with the used spares
# marked, and the changed masks
# The recipes take the final layout as given (-o), so views older than it are removed first.
metal-handoff: $(METAL_BUILD)/final.gds
	@if [ -e $(METAL_HANDOFF)/gctx.lef ] && [ $(METAL_HANDOFF)/gctx.lef -ot $(METAL_BUILD)/final.def ]; then \
	    echo "metal-handoff: views older than the layout, written again"; rm -rf $(METAL_HANDOFF) $(METAL_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(METAL_BUILD) HANDOFF=$(METAL_HANDOFF) \
	    HANDOFF_WORK=$(METAL_HANDOFF)_work $(METAL_KEEP)
	python3 scripts/spare_list.py --def $(METAL_BUILD)/final.def --content $(SPARE_CONTENT) \
	    --record $(METAL_BUILD)/metal_record.txt --out $(METAL_HANDOFF)/gctx_spare_cells.csv
	$(MAKE) --no-print-directory metal-masks

metal-pictures: $(METAL_BUILD)/final.gds
	@for picture in $(METAL_BUILD)/layout.png $(METAL_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(METAL_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(METAL_BUILD) $(METAL_KEEP)
	$(LAYOUT_PICTURE) --def $(METAL_BUILD)/final.def --out $(METAL_BUILD)/layout_used.png \
	    --record $(METAL_BUILD)/metal_record.txt
	$(LAYOUT_PICTURE) --def $(METAL_BUILD)/final.def --out $(METAL_BUILD)/layout_change.png --routed \
	    --record $(METAL_BUILD)/metal_record.txt

# power grid and abstract of release 1.3 against those of release 1.2
metal-eco-check: $(METAL_BUILD)/final.def
	$(ECO_CHECK) --start-def $(SPARE_BUILD)/final.def --def $(METAL_BUILD)/final.def \
	    --start-lef $(SPARE_HANDOFF)/gctx.lef --lef $(METAL_HANDOFF)/gctx.lef

# abstract and timing model of release 1.3 against release 1.2's: the LEF equal line for line, and
# the same pins, arcs and tables in each corner's Liberty, with the largest change reported
.PHONY: metal-views-check metal-views-check-bad
metal-views-check: $(METAL_HANDOFF)/gctx.lef
	@if cmp -s $(SPARE_HANDOFF)/gctx.lef $(METAL_HANDOFF)/gctx.lef; then echo "metal-views-check: gctx.lef equals release 1.2's"; \
	else echo "metal-views-check: FAILED: gctx.lef differs from release 1.2's"; exit 1; fi
	@for corner in slow fast; do \
	    python3 scripts/lib_compare.py --start $(SPARE_HANDOFF)/gctx_$$corner.lib --final $(METAL_HANDOFF)/gctx_$$corner.lib \
	    || exit 1; done

# A model that lacks one arc of the start must fail the comparison.
metal-views-check-bad:
	$(call expect_failure,python3 scripts/lib_compare.py --start tests/cases/lib_start.lib \
	    --final tests/cases/lib_arc_dropped_bad.lib,metal-views-check-bad)

# equivalence of the release 1.3 netlist with the release 1.3 RTL, by the team's checker, in two
# steps: the RTL against its synthesis, then the synthesis against the final netlist
# The used spare flop is named after the register that it holds in the checker's copy, from the
# stage's record. The direct comparison of RTL and final netlist found no relation between the
# registers and ended undecided.
METAL_HOLDS = $(shell sed -n 's/^holds \(\S*\) \(\S*\)$$/\1=\2/p' $(METAL_BUILD)/metal_record.txt)

metal-eqcheck: $(METAL_SOURCES)/applied $(METAL_BUILD)/final.v
	$(call run_eco_equivalence,$(METAL_BUILD)/synth/gctx.v,$(METAL_RTL),$(METAL_BUILD)/synth/stages,$(realpath $(METAL_BUILD))/eqcheck-synth)
	@if [ -z "$(METAL_HOLDS)" ]; then echo "metal-eqcheck: the stage's record names no used spare flop"; exit 1; fi
	$(call run_gate_equivalence,$(METAL_BUILD)/synth/gctx.v,$(METAL_BUILD)/final.v,$(realpath $(METAL_BUILD))/eqcheck-synth/in/ref.v.boxes,$(realpath $(METAL_BUILD))/eqcheck,$(METAL_HOLDS))

# the release 1.3 netlist against the release 1.2 netlist, which release 1.2 proved equal to its
# RTL, register by register: only the DRAIN_SKIP flops and the used spare flop may differ
metal-eqcheck-1.2: $(SPARE_BUILD)/final.v $(METAL_BUILD)/final.v
	@if [ ! -e $(METAL_BUILD)/eqcheck-synth/in/ref.v.boxes ]; then $(MAKE) --no-print-directory metal-eqcheck; fi
	$(call run_gate_difference,$(SPARE_BUILD)/final.v,$(METAL_BUILD)/final.v,$(realpath $(METAL_BUILD))/eqcheck-synth/in/ref.v.boxes,$(realpath $(METAL_BUILD))/eqcheck-1.2,'u_axi.drain_skip_q[[]*' $(firstword $(subst =, ,$(METAL_HOLDS))))

# own checks on the release 1.3 layout and RTL
metal-own-checks: $(METAL_SOURCES)/applied $(METAL_BUILD)/final.gds
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(METAL_RTL)" CHECK_NETLIST=$(METAL_BUILD)/final.v \
	    CHECK_DEF=$(METAL_BUILD)/final.def CHECK_SYNTH_NETLIST=$(METAL_BUILD)/synth/gctx.v \
	    CHECK_CHAINS=$(METAL_BUILD)/scan_chains.txt CHECK_BUILD=$(BUILD)/checks-1.3

# release 1.3 sign-off: the starts rebuilt and held to releases 1.0, 1.1 and 1.2, the metal stage,
# the views, the command and the own checks, each run even after another has failed
metal-signoff: metal-sources metal-final metal-handoff metal-pictures
	@status=0; \
	$(MAKE) --no-print-directory skip-start-check || status=1; \
	$(MAKE) --no-print-directory spare-start-check || status=1; \
	$(MAKE) --no-print-directory metal-start-check || status=1; \
	$(MAKE) --no-print-directory metal-frozen-check || status=1; \
	$(MAKE) --no-print-directory metal-nets || status=1; \
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-metal --out $(METAL_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(METAL_BUILD) $(METAL_KEEP) || status=1; \
	$(SPARE_CHECK) --def $(METAL_BUILD)/final.def || status=1; \
	$(MAKE) --no-print-directory spare-handoff || status=1; \
	$(MAKE) --no-print-directory metal-eco-check || status=1; \
	$(MAKE) --no-print-directory metal-views-check || status=1; \
	$(MAKE) --no-print-directory metal-eqcheck || status=1; \
	$(MAKE) --no-print-directory metal-eqcheck-1.2 || status=1; \
	$(MAKE) --no-print-directory metal-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "metal-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "metal-signoff: every check passed"

# release 1.3 under the release bars
metal-release:
	$(MAKE) --no-print-directory metal-signoff SIGNOFF_FLAGS=--release

# the sign-off command's figures of the release 1.3 layout, written to runs/signoff.csv
metal-record: $(METAL_SOURCES)/applied $(METAL_BUILD)/final.gds
	signoff run $(METAL_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 1.3 layout on the windows of more seeds, counted over all runs
metal-drc-seeds: $(METAL_BUILD)/final.gds
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(METAL_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/metal_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(METAL_BUILD)/final.def --record $(METAL_BUILD)/metal_record.txt \
	    $(SIGNOFF_OUT)/gctx-metal \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/metal_drc_seed$(seed)) || status=1; \
	exit $$status

# bad cases of the release 1.3 checks, for continuous integration
# A copy of a standard cell's GDS with one more shape on Active must fail the mask list, and the
# placed layout against a copy with one net's connections changed must fail the net check.
.PHONY: metal-masks-bad metal-nets-bad metal-frozen-bad metal-eqcheck-points-bad metal-ci
metal-masks-bad:
	@mkdir -p $(CHECK_BUILD)
	@$(PYTHON_EXE) -c 'import sys, klayout.db as db; layout = db.Layout(); layout.read(sys.argv[1]); \
	    cell = layout.cell("INVx1_ASAP7_75t_R"); cell.shapes(layout.layer(11, 0)).insert(db.Box(0, 0, 100, 100)); \
	    cell.shapes(layout.layer(20, 0)).insert(db.Box(0, 0, 100, 100)); layout.write(sys.argv[2])' \
	    $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds $(CHECK_BUILD)/masks_bad.gds
	$(call expect_failure,$(PYTHON_EXE) scripts/mask_diff.py --start $(PLATFORM_DIR)/gds/asap7sc7p5t_28_R_220121a.gds \
	    --final $(CHECK_BUILD)/masks_bad.gds --top INVx1_ASAP7_75t_R --out $(CHECK_BUILD)/masks_bad.csv,metal-masks-bad)

metal-nets-bad: $(FLOW_BUILD)/placed.odb
	@mkdir -p $(CHECK_BUILD)
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); start = text.index("\nNETS"); \
	    match = re.compile(r"^(\s*- \S+ \( \S+ \S+ \))", re.M).search(text, start); \
	    open(sys.argv[2], "w").write(text[:match.end()] + " ( PIN scan_en )" + text[match.end():])' \
	    $(FLOW_BUILD)/placed.def $(CHECK_BUILD)/nets_bad.def
	$(call expect_failure,python3 scripts/metal_nets.py --start $(FLOW_BUILD)/placed.def --final $(CHECK_BUILD)/nets_bad.def \
	    --record tests/cases/metal_record.txt --held "M5 M6 M7 M8 M9",metal-nets-bad)

metal-frozen-bad:
	$(call expect_failure,python3 scripts/metal_frozen.py --record tests/cases/metal_record_bad.txt \
	    --out $(CHECK_BUILD)/metal_frozen_bad.toml,metal-frozen-bad)

# A report in which a register outside the change differs must fail the difference check.
metal-eqcheck-points-bad:
	$(call expect_failure,python3 tools/eqcheck_points.py --report tests/cases/eqcheck_points_bad.json \
	    --allow 'u_axi.drain_skip_q[[]*',metal-eqcheck-points-bad)

# release 1.3 in continuous integration: the bad cases of its own checks
# Its RTL and bench are release 2.0's, whose function checks take their place in continuous
# integration (make metal-signoff-function still runs them by hand).
metal-ci: metal-masks-bad metal-nets-bad metal-frozen-bad metal-eqcheck-points-bad metal-views-check-bad
	@echo "metal-ci: passed"

endif
endif
endif
