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

# spare clusters planned on the legalized placement
$(FAST_BUILD)/spare_cells.tcl: $(FAST_BUILD)/placed.odb scripts/spare_plan.py $(SPARE_CONTENT)
	python3 scripts/spare_plan.py --def $(FAST_BUILD)/placed.def $(SKIP_LEFS) --content $(SPARE_CONTENT) \
	    --max-distance 20 --start "the release 2.0 placement" --out $@ --report $(FAST_BUILD)/spare_plan.rpt

# the spares placed, tied and stitched before the clock tree
$(FAST_BUILD)/spared.odb: export SPARE_CELLS = $(FAST_BUILD)/spare_cells.tcl
$(FAST_BUILD)/spared.odb: $(FAST_BUILD)/spare_cells.tcl $(FAST_BUILD)/placed.odb flow/spare_place.tcl \
        flow/scan_trace.tcl $(BACKEND_SETUP)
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
