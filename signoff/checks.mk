# Project checks beside sign-off

include tools/checks.mk

CHECK_BUILD := $(BUILD)/checks
CHECK_THREADS := 2
CHECK_NETLIST ?= $(FLOW_BUILD)/placed.v
CHECK_SYNTH_NETLIST ?= $(FLOW_BUILD)/synth/gctx.v
CHECK_DEF ?= $(FLOW_BUILD)/placed.def
CHECK_FLOORPLAN_DEF ?= $(FLOW_BUILD)/floorplan.def
CHECK_CHAINS ?= $(FLOW_BUILD)/scan_chains.txt
CHECK_CELLS := $(CHECK_BUILD)/cells/asap7_cells.v
CHECK_MACROS := $(sort $(wildcard macros/fake*.v))
CHECK_LEFS = $(foreach flavor,L R SL,$(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
    $(addprefix $(FLOW_HOME)/platforms/asap7/lef/,$(addsuffix .lef,$(MACRO_MASTERS)))
OWN_CHECKS := check-scan check-four-state check-figures check-tiles

.PHONY: own-checks own-checks-bad $(OWN_CHECKS) $(addsuffix -bad,$(OWN_CHECKS))

# Every check runs, also after one has failed, so that a single call reports them all.
own-checks:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(OWN_CHECKS) \
	    || { echo "own-checks: failed"; exit 1; }
	@echo "own-checks: passed"

own-checks-bad:
	@$(MAKE) --no-print-directory -k -f $(firstword $(MAKEFILE_LIST)) $(addsuffix -bad,$(OWN_CHECKS)) \
	    || { echo "own-checks-bad: a bad case was not rejected"; exit 1; }
	@echo "own-checks-bad: every bad case was rejected"

# cell models from the kit's Liberty
$(CHECK_CELLS): signoff/checks.mk tools/checks.mk
	$(call run_cell_models,$@)

# A bad case passes its target only when the check rejects it with its own verdict. A crash
# also exits non-zero, so it must not count as a rejection.
define expect_failure
	@mkdir -p $(CHECK_BUILD)
	@if $(1) > $(CHECK_BUILD)/$(2).log 2>&1; then \
	    cat $(CHECK_BUILD)/$(2).log; echo "$(2): the bad case passed the check"; exit 1; \
	elif ! grep -q ': FAILED' $(CHECK_BUILD)/$(2).log || grep -q '^Traceback' $(CHECK_BUILD)/$(2).log; then \
	    tail -5 $(CHECK_BUILD)/$(2).log; echo "$(2): the check broke instead of rejecting the case"; exit 1; \
	else grep 'FAIL' $(CHECK_BUILD)/$(2).log; echo "$(2): the bad case was rejected, as it must be"; fi
endef

# scan shift through every chain
SCAN_FLUSH = python3 scripts/scan_flush.py --cells $(CHECK_CELLS) --macros $(CHECK_MACROS)

check-scan: $(CHECK_CELLS)
	$(SCAN_FLUSH) --netlist $(CHECK_NETLIST) --chains $(CHECK_CHAINS) --work $(CHECK_BUILD)/scan

# Chain 3 is long, chain 7 has a flop with SE tied low, and one scan flop is on no chain.
check-scan-bad: $(CHECK_CELLS) tests/cases/scan_bad.v tests/cases/scan_bad_chains.txt
	$(call expect_failure,$(SCAN_FLUSH) --netlist tests/cases/scan_bad.v --chains tests/cases/scan_bad_chains.txt \
	    --work $(CHECK_BUILD)/scan_bad,check-scan-bad)

# reset from an unknown start, on the RTL and both netlists
FOUR_STATE = python3 scripts/four_state.py
RTL_MODELS := $(sort $(wildcard macros/*.v))

check-four-state: $(CHECK_CELLS)
	$(FOUR_STATE) --design rtl --work $(CHECK_BUILD)/four_state_rtl $(RTL_MODELS) $(RTL_FILES)
	$(FOUR_STATE) --design netlist --work $(CHECK_BUILD)/four_state_synth --netlist $(CHECK_SYNTH_NETLIST) \
	    $(CHECK_CELLS) $(CHECK_MACROS)
	$(FOUR_STATE) --design netlist --work $(CHECK_BUILD)/four_state_netlist --netlist $(CHECK_NETLIST) \
	    $(CHECK_CELLS) $(CHECK_MACROS)

# One output never leaves X and one is known an edge late.
check-four-state-bad: tests/cases/four_state_bad.sv
	$(call expect_failure,$(FOUR_STATE) --design rtl --work $(CHECK_BUILD)/four_state_bad \
	    tests/cases/four_state_bad.sv,check-four-state-bad)

# utilization, threshold mix and chain balance
DESIGN_FIGURES = python3 scripts/design_figures.py --cells $(CHECK_CELLS) --macros $(CHECK_MACROS) --lef $(CHECK_LEFS)

check-figures: $(CHECK_CELLS)
	$(DESIGN_FIGURES) --floorplan $(CHECK_FLOORPLAN_DEF) --placed $(CHECK_DEF) --netlist $(CHECK_NETLIST)

# A core at about 5% utilization with 80% SLVT cells, and the chains of the scan case.
check-figures-bad: $(CHECK_CELLS) tests/cases/figures_bad.def tests/cases/scan_bad.v
	$(call expect_failure,$(DESIGN_FIGURES) --floorplan tests/cases/figures_bad.def --placed tests/cases/figures_bad.def \
	    --netlist tests/cases/scan_bad.v,check-figures-bad)

# bank-pair tiles
TILE_CHECK = python3 scripts/tile_check.py --lef $(CHECK_LEFS)

check-tiles:
	$(TILE_CHECK) --def $(CHECK_DEF)

# Bank 6 is 0.5 um off its place in the tile, and the slices of banks 4 and 5 stand outside it.
check-tiles-bad: tests/cases/tiles_bad.def
	$(call expect_failure,$(TILE_CHECK) --def tests/cases/tiles_bad.def,check-tiles-bad)
