# Release 1.2: spare cells on the release 1.1 layout, and the strengthened testbench

SPARE_BUILD := $(BUILD)/spare
SPARE_SOURCES := $(SPARE_BUILD)/src
SPARE_PATCHES := eco/tb-1.2.patch
SPARE_CONFIG := signoff/gctx-spare.toml
SPARE_HANDOFF := $(BUILD)/handoff-1.2
SPARE_CONTENT := flow/spare_cells.txt
SPARE_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("eco/spare-design.json"))["files"]))')

ifneq ($(FLOW_BUILD),$(SPARE_BUILD))
ifneq ($(FLOW_BUILD),$(SKIP_BUILD))

.PHONY: spare-sources spare-signoff-function

# the release 1.1 sources with the release 1.2 testbench patch on top
spare-sources: $(SPARE_SOURCES)/applied

$(SPARE_BUILD)/sources.stamp: $(SKIP_SOURCES)/applied FORCE
	$(call stamp,$(SKIP_PATCHES) $(SPARE_PATCHES) $(shell git ls-files rtl tb model murphi tests doc))

$(SPARE_SOURCES)/applied: $(SPARE_BUILD)/sources.stamp
	@rm -rf $(SPARE_SOURCES) && mkdir -p $(SPARE_SOURCES)
	@cp -r $(addprefix $(SKIP_SOURCES)/,rtl tb model murphi tests doc) $(SPARE_SOURCES)/
	@for patch in $(SPARE_PATCHES); do \
	    echo "spare-sources: applying $$patch"; \
	    patch -p1 -s -d $(SPARE_SOURCES) < $$patch || exit 1; \
	done
	@touch $@

# every bench run of release 1.2 in the four-state simulator
# The patched bench folder goes first on the include path, ahead of the release 1.0 bench's.
.PHONY: spare-bench
spare-bench: $(SPARE_SOURCES)/applied
	$(MAKE) --no-print-directory bench TB_BUILD=$(SPARE_BUILD)/tb RTL_FILES="$(SPARE_RTL)" \
	    BENCH_FILES="$$(python3 -c 'import json; print(" ".join(json.load(open("eco/spare-design.json"))["bench"]["files"]))')" \
	    TB_RUNS=$(SPARE_SOURCES)/tb/runs.txt SIM_RUN="$(SIM_RUN) -I $(SPARE_SOURCES)/tb"

# function checks of release 1.2, as continuous integration runs them
spare-signoff-function: $(SPARE_SOURCES)/applied
	signoff run $(SPARE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/spare-function

# the start: the release 1.1 layout, rebuilt from release 1.0 and the 1.1 ECO, held to its recorded DEF
.PHONY: spare-start-check spare-plan spare-final

spare-start-check: $(SKIP_BUILD)/final.def
	python3 scripts/eco_start_check.py --def $< --record eco/skip.sha256

# clusters and their sites, from the legalized release 1.1 layout once it equals the released one
spare-plan: $(SPARE_BUILD)/spare_cells.tcl

$(SPARE_BUILD)/spare_cells.tcl: $(SKIP_BUILD)/final.def scripts/spare_plan.py $(SPARE_CONTENT) eco/skip.sha256
	@mkdir -p $(SPARE_BUILD)
	python3 scripts/eco_start_check.py --def $< --record eco/skip.sha256
	python3 scripts/spare_plan.py --def $< $(SKIP_LEFS) --content $(SPARE_CONTENT) --max-distance 20 \
	    --out $@ --report $(SPARE_BUILD)/spare_plan.rpt

# the spares on a copy of the routed release 1.1 layout, every start cell locked and every other net held
$(SPARE_BUILD)/spare.odb: export SPARE_CELLS = $(SPARE_BUILD)/spare_cells.tcl
$(SPARE_BUILD)/spare.odb: $(SPARE_BUILD)/spare_cells.tcl $(SKIP_BUILD)/final.odb flow/spare.tcl flow/scan_trace.tcl \
        $(BACKEND_SETUP)
	$(call run_eco_stage,flow/spare.tcl,$(SKIP_BUILD)/final.odb,$(SPARE_BUILD))
	@grep -h '^spare: ' $(SPARE_BUILD)/spare.log | grep -v ' ahead of \| chain ' || true

# fill, final database, DEF and netlist, and the merged GDS
spare-final: $(SPARE_BUILD)/final.gds

$(SPARE_BUILD)/final.odb $(SPARE_BUILD)/final.def $(SPARE_BUILD)/final.v &: $(SPARE_BUILD)/spare.odb flow/finish.tcl \
        $(BACKEND_SETUP)
	$(call run_eco_stage,flow/finish.tcl,$(SPARE_BUILD)/spare.odb,$(SPARE_BUILD))

$(SPARE_BUILD)/final.gds: $(SPARE_BUILD)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef $(SKIP_LEFS) \
	    $(foreach flavor,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(SPARE_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(SPARE_BUILD)/gds_merge.log; exit 1; }
	@tail -1 $(SPARE_BUILD)/gds_merge.log

# frozen-layout exceptions from the stage's record, for the sign-off configuration
# The committed list must equal the one that the build writes.
SPARE_FROZEN := signoff/gctx-spare-frozen.toml

.PHONY: spare-frozen-list spare-frozen-check

spare-frozen-list: $(SPARE_BUILD)/final.def
	python3 scripts/spare_frozen.py --record $(SPARE_BUILD)/spare_record.txt --out $(SPARE_FROZEN)

spare-frozen-check: $(SPARE_BUILD)/final.def
	@python3 scripts/spare_frozen.py --record $(SPARE_BUILD)/spare_record.txt --out $(SPARE_BUILD)/frozen.toml
	@if cmp -s $(SPARE_BUILD)/frozen.toml $(SPARE_FROZEN); then echo "spare-frozen-check: $(SPARE_FROZEN) is current"; \
	else diff $(SPARE_FROZEN) $(SPARE_BUILD)/frozen.toml | head -10; \
	    echo "spare-frozen-check: $(SPARE_FROZEN) differs from the stage's record, run make spare-frozen-list"; exit 1; fi

# spare share, cluster content and reach on the release 1.2 layout
SPARE_MIN_SHARE := 0.018
SPARE_MAX_SHARE := 0.025
SPARE_MAX_DISTANCE := 20
SPARE_CHECK = python3 scripts/spare_check.py --lef $(CHECK_LEFS) --content $(SPARE_CONTENT) \
    --min-share $(SPARE_MIN_SHARE) --max-share $(SPARE_MAX_SHARE) --max-distance $(SPARE_MAX_DISTANCE)

.PHONY: spare-check spare-check-bad spare-check-moved-bad spare-list

spare-check: $(SPARE_BUILD)/final.def
	$(SPARE_CHECK) --def $<

# The release 1.0 layout holds no spare cells.
spare-check-bad: $(FLOW_BUILD)/placed.odb
	$(call expect_failure,$(SPARE_CHECK) --def $(FLOW_BUILD)/placed.def,spare-check-bad)

# The spare cells of the west quarter are moved half a die width east, so the west edge is left
# beyond reach while the share and the clusters stay as they were.
spare-check-moved-bad: $(SPARE_BUILD)/final.def
	@python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
	    width = int(re.search(r"^DIEAREA \( -?\d+ -?\d+ \) \( (\d+)", text, re.M).group(1)); \
	    shift = lambda match: match.group(1) + str(int(match.group(2)) + (width // 2 if int(match.group(2)) < width // 4 else 0)); \
	    open(sys.argv[2], "w").write(re.sub(r"^(\s*- spare_\S+ \S+ .*?\b(?:PLACED|FIXED) \( )(\d+)", shift, text, flags=re.M))' \
	    $< $(SPARE_BUILD)/moved_bad.def
	$(call expect_failure,$(SPARE_CHECK) --def $(SPARE_BUILD)/moved_bad.def,spare-check-moved-bad)

# spare cell list for the metal-only ECO
spare-list: $(SPARE_HANDOFF)/gctx_spare_cells.csv

$(SPARE_HANDOFF)/gctx_spare_cells.csv: $(SPARE_BUILD)/final.def $(SPARE_CONTENT) scripts/spare_list.py
	python3 scripts/spare_list.py --def $< --content $(SPARE_CONTENT) --out $@

# A record that names a new cell outside spare_* must fail the exception list.
.PHONY: spare-frozen-bad spare-ci
spare-frozen-bad:
	$(call expect_failure,python3 scripts/spare_frozen.py --record tests/cases/spare_record_bad.txt \
	    --out $(CHECK_BUILD)/spare_frozen_bad.toml,spare-frozen-bad)

# release 1.2 in continuous integration: the bad cases of its own checks
# Its bench's function checks run by hand (make spare-signoff-function), since release 1.3's
# take their place in continuous integration.
spare-ci: spare-check-bad spare-frozen-bad
	@echo "spare-ci: passed"

# hand-off views of release 1.2, by the release 1.0 recipes on the spare layout
SPARE_KEEP := $(addprefix -o ,$(addprefix $(SPARE_BUILD)/,final.odb final.def final.v final.gds final.stamp))

.PHONY: spare-handoff spare-pictures spare-own-checks spare-eco-check spare-eqcheck spare-signoff spare-release \
    spare-record spare-ci spare-drc-seeds

# The recipes take the final layout as given (-o), so views older than it are removed first.
spare-handoff: $(SPARE_BUILD)/final.gds
	@if [ -e $(SPARE_HANDOFF)/gctx.lef ] && [ $(SPARE_HANDOFF)/gctx.lef -ot $(SPARE_BUILD)/final.def ]; then \
	    echo "spare-handoff: views older than the layout, written again"; rm -rf $(SPARE_HANDOFF) $(SPARE_HANDOFF)_work; fi
	$(MAKE) --no-print-directory handoff FLOW_BUILD=$(SPARE_BUILD) HANDOFF=$(SPARE_HANDOFF) \
	    HANDOFF_WORK=$(SPARE_HANDOFF)_work $(SPARE_KEEP)
	$(MAKE) --no-print-directory spare-list

spare-pictures: $(SPARE_BUILD)/final.gds
	@for picture in $(SPARE_BUILD)/layout.png $(SPARE_BUILD)/layout_routed.png; do \
	    if [ -e $$picture ] && [ $$picture -ot $(SPARE_BUILD)/final.def ]; then rm $$picture; fi; done
	$(MAKE) --no-print-directory layout-pictures FLOW_BUILD=$(SPARE_BUILD) $(SPARE_KEEP)

# own checks on the spare layout, with the release 1.1 RTL
spare-own-checks: $(SPARE_SOURCES)/applied $(SPARE_BUILD)/final.gds
	$(MAKE) --no-print-directory own-checks RTL_FILES="$(SPARE_RTL)" CHECK_NETLIST=$(SPARE_BUILD)/final.v \
	    CHECK_DEF=$(SPARE_BUILD)/final.def CHECK_SYNTH_NETLIST=$(SKIP_BUILD)/synth/gctx.v \
	    CHECK_CHAINS=$(SPARE_BUILD)/scan_chains.txt CHECK_BUILD=$(BUILD)/checks-1.2

# power grid and abstract of the spare layout against those of release 1.1
spare-eco-check: $(SPARE_BUILD)/final.def
	$(ECO_CHECK) --start-def $(SKIP_BUILD)/final.def --def $(SPARE_BUILD)/final.def \
	    --start-lef $(SKIP_HANDOFF)/gctx.lef --lef $(SPARE_HANDOFF)/gctx.lef

# equivalence of the spare netlist with the release 1.1 RTL, by the team's checker
spare-eqcheck: $(SPARE_SOURCES)/applied $(SPARE_BUILD)/final.v
	$(call run_eco_equivalence,$(SPARE_BUILD)/final.v,$(SPARE_RTL),$(SKIP_BUILD)/synth/stages,$(realpath $(SPARE_BUILD))/eqcheck)

# release 1.2 sign-off: the start rebuilt and held to release 1.1, the spare stage, the views, the
# command and the own checks, each run even after another has failed
spare-signoff: spare-sources spare-final spare-handoff spare-pictures
	@status=0; \
	$(MAKE) --no-print-directory skip-start-check || status=1; \
	$(MAKE) --no-print-directory spare-start-check || status=1; \
	$(MAKE) --no-print-directory spare-frozen-check || status=1; \
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(WORST_PATHS) $(SIGNOFF_OUT)/gctx-spare --out $(SPARE_BUILD)/worst_paths.rst || status=1; \
	$(MAKE) --no-print-directory clock-report FLOW_BUILD=$(SPARE_BUILD) $(SPARE_KEEP) || status=1; \
	$(MAKE) --no-print-directory spare-check || status=1; \
	$(MAKE) --no-print-directory skip-handoff || status=1; \
	$(MAKE) --no-print-directory spare-eco-check || status=1; \
	$(MAKE) --no-print-directory spare-eqcheck || status=1; \
	$(MAKE) --no-print-directory spare-own-checks || status=1; \
	if [ $$status -ne 0 ]; then echo "spare-signoff: some checks failed, see signoff/pending"; exit 1; fi; \
	echo "spare-signoff: every check passed"

# release 1.2 under the release bars
spare-release:
	$(MAKE) --no-print-directory spare-signoff SIGNOFF_FLAGS=--release

# the sign-off command's figures of the release 1.2 layout, written to runs/signoff.csv
spare-record: $(SPARE_SOURCES)/applied $(SPARE_BUILD)/final.gds
	signoff run $(SPARE_CONFIG) -j $(SIGNOFF_JOBS) --record

# DRC of the release 1.1 and 1.2 layouts on the windows of more seeds, counted over all runs
.PHONY: skip-drc-seeds
skip-drc-seeds: $(SKIP_BUILD)/final.gds
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(SKIP_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/skip_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(SKIP_BUILD)/final.def $(SIGNOFF_OUT)/gctx-skip \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/skip_drc_seed$(seed)) || status=1; \
	exit $$status

spare-drc-seeds: $(SPARE_BUILD)/final.gds
	@status=0; for seed in $(DRC_SEEDS); do \
	    signoff run $(SPARE_CONFIG) --only drc --seed $$seed -j $(SIGNOFF_JOBS) \
	        --out $(SIGNOFF_OUT)/spare_drc_seed$$seed || status=1; \
	done; \
	$(PYTHON_EXE) scripts/drc_windows.py --def $(SPARE_BUILD)/final.def $(SIGNOFF_OUT)/gctx-spare \
	    $(foreach seed,$(DRC_SEEDS),$(SIGNOFF_OUT)/spare_drc_seed$(seed)) || status=1; \
	exit $$status

endif
endif
