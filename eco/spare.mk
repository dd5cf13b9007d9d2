# Release 1.2: spare cells on the release 1.1 layout, and the strengthened testbench

SPARE_BUILD := $(BUILD)/spare
SPARE_SOURCES := $(SPARE_BUILD)/src
SPARE_PATCHES := eco/tb-1.2.patch
SPARE_CONFIG := signoff/gctx-spare.toml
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

endif
endif
