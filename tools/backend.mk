# Garcinia-CTX back-end tool commands

# one back-end stage: the script, the database it starts from and whether the tree is built
# Each stage prints its summary lines, which begin with the stage name and a colon.
define run_backend
	@echo "$(basename $(notdir $(1))): $(PNR_TOOL), log $(FLOW_BUILD)/$(basename $(notdir $(1))).log"
	@FLOW_OUT=$(FLOW_BUILD) FLOW_DB=$(2) FLOW_SDC=$(FUNC_SDC) FLOW_CLOCKED=$(3) \
	    $(PNR_TOOL) -exit $(1) > $(FLOW_BUILD)/$(basename $(notdir $(1))).log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(FLOW_BUILD)/$(basename $(notdir $(1))).log | tail -20; exit 1; }
	@grep -h '^\(cts\|route\|eco\|finish\): ' $(FLOW_BUILD)/$(basename $(notdir $(1))).log || true
endef

# the timing views of one corner, in a session of its own
define run_views
	@echo "views $(1): $(PNR_TOOL), log $(HANDOFF_WORK)/views_$(1).log"
	@mkdir -p $(HANDOFF_WORK)
	@FLOW_OUT=$(HANDOFF) FLOW_DB=$(FLOW_BUILD)/final.odb FLOW_SDC=$(HANDOFF)/gctx_views.sdc FLOW_CLOCKED=1 \
	    FLOW_CORNERS=$(1) $(PNR_TOOL) -exit flow/views.tcl > $(HANDOFF_WORK)/views_$(1).log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(HANDOFF_WORK)/views_$(1).log | tail -20; exit 1; }
endef

# one mode's constraints written out of the timer, with both corners loaded: the mode's SDC, the file
define run_handoff_sdc
	@echo "handoff sdc $(notdir $(1)): $(PNR_TOOL), log $(2:.sdc=.log)"
	@mkdir -p $(dir $(2))
	@FLOW_OUT=$(dir $(2)) FLOW_DB=$(FLOW_BUILD)/final.odb FLOW_SDC=$(1) FLOW_CLOCKED=1 HANDOFF_SDC=$(2) \
	    $(PNR_TOOL) -exit flow/handoff_sdc.tcl > $(2:.sdc=.log) 2>&1 \
	    || { grep -h 'ERROR\|Error' $(2:.sdc=.log) | tail -20; exit 1; }
	@grep -h '^handoff sdc' $(2:.sdc=.log)
endef

# hand-off constraints read at one corner in a fresh session: the SDC, the corner, the log
# It is one shell command, which prints every warning and error and fails on any. The notice that
# the netlist was linked without LEF is left out, because the check only times it.
run_sdc_check = { CHECK_SDC=$(1) CHECK_CORNER=$(2) CHECK_NETLIST=$(HANDOFF)/gctx.v CHECK_SPEF=$(HANDOFF)/gctx_$(2).spef \
    $(PNR_TOOL) -exit scripts/handoff_sdc_check.tcl > $(3) 2>&1 && status=0 || status=$$?; \
    ! grep -h '^\[WARNING\|^\[ERROR\|^Warning\|^Error' $(3) | grep -v 'LPN-0068' && [ $$status -eq 0 ]; }

# clock arrivals at every flop, macro clock pin and port register of a layout, at both corners:
# the database, the arrival file
define run_clock_arrivals
	@echo "clock arrivals: $(PNR_TOOL), log $(2:.tsv=.log)"
	@FLOW_OUT=$(dir $(2)) FLOW_DB=$(1) FLOW_SDC=$(FUNC_SDC) FLOW_CLOCKED=1 CLOCK_ARRIVALS=$(2) \
	    $(PNR_TOOL) -exit scripts/clock_arrivals.tcl > $(2:.tsv=.log) 2>&1 \
	    || { grep -h 'ERROR\|Error' $(2:.tsv=.log) | tail -20; exit 1; }
	@grep -h '^clock arrivals' $(2:.tsv=.log)
endef

# worst setup endpoints by class of one stage: the database, the output folder, whether the tree
# is built, the constraints
define run_path_classes
	@mkdir -p $(2)
	@echo "path classes: $(PNR_TOOL), log $(2)/path_classes.log"
	@FLOW_OUT=$(2) FLOW_DB=$(1) FLOW_SDC=$(4) FLOW_CLOCKED=$(3) \
	    $(PNR_TOOL) -exit flow/path_classes.tcl > $(2)/path_classes.log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(2)/path_classes.log | tail -20; exit 1; }
	@grep -h '^class\|^gate' $(2)/path_classes.log
endef

# the macro clock gates of one stage: the database, the output folder, whether the tree is
# built, the constraints
define run_macro_gates
	@mkdir -p $(2)
	@echo "macro gates: $(PNR_TOOL), log $(2)/macro_gates.log"
	@FLOW_OUT=$(2) FLOW_DB=$(1) FLOW_SDC=$(4) FLOW_CLOCKED=$(3) \
	    $(PNR_TOOL) -exit flow/macro_gates.tcl > $(2)/macro_gates.log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(2)/macro_gates.log | tail -20; exit 1; }
	@grep -h '^macro gates' $(2)/macro_gates.log
	@if ! grep -q '^macro clock gates: 21$$' $(2)/macro_gates.rpt; then \
	    echo "macro gates: FAILED, 21 macro clock pins must each be behind a clock gate"; exit 1; fi
endef
