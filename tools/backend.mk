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
	@echo "views $(1): $(PNR_TOOL), log $(HANDOFF)/views_$(1).log"
	@FLOW_OUT=$(HANDOFF) FLOW_DB=$(FLOW_BUILD)/final.odb FLOW_SDC=$(HANDOFF)/gctx_views.sdc FLOW_CLOCKED=1 \
	    FLOW_CORNERS=$(1) $(PNR_TOOL) -exit flow/views.tcl > $(HANDOFF)/views_$(1).log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(HANDOFF)/views_$(1).log | tail -20; exit 1; }
endef

# clock arrivals at every flop and macro clock pin of the final layout, at both corners
define run_clock_arrivals
	@echo "clock arrivals: $(PNR_TOOL), log $(FLOW_BUILD)/clock_arrivals.log"
	@FLOW_OUT=$(FLOW_BUILD) FLOW_DB=$(1) FLOW_SDC=$(FUNC_SDC) FLOW_CLOCKED=1 CLOCK_ARRIVALS=$(2) \
	    $(PNR_TOOL) -exit scripts/clock_arrivals.tcl > $(FLOW_BUILD)/clock_arrivals.log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(FLOW_BUILD)/clock_arrivals.log | tail -20; exit 1; }
endef
