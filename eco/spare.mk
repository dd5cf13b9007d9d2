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

# function checks of release 1.2, as continuous integration runs them
spare-signoff-function: $(SPARE_SOURCES)/applied
	signoff run $(SPARE_CONFIG) --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) \
	    --out $(SIGNOFF_OUT)/spare-function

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

endif
endif
