# Garcinia-CTX tool commands

SYNTH_TOOL := gatesyn
PNR_TOOL := laypnr
EQUIV_TOOL := eqcheck
SIM_TOOL := poppy
PICTURE_TOOL := openroad
TOOL_THREADS := 8

# four-state simulation of the testbench, compiled and run in one call
SIM_THREADS := 4
SIM_RUN := $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# versions, part of every stage stamp so that a new tool reruns the flow
TOOL_VERSIONS = $(shell $(SYNTH_TOOL) --version 2>&1 | head -1; $(PNR_TOOL) -version 2>&1 | head -1; \
    $(EQUIV_TOOL) --version 2>&1 | head -1)

# synthesis: gctx.v, the reports and the stages that guide the equivalence check
define run_synthesis
	@echo "synth: $(SYNTH_TOOL), $(words $(RTL_FILES)) RTL files, log $(FLOW_BUILD)/synth.log"
	@rm -rf $(FLOW_BUILD)/synth
	@SYNTH_THREADS=$(TOOL_THREADS) COMPACT_LANES=$(COMPACT_LANES) \
	    $(SYNTH_TOOL) tools/synth.tcl $(FLOW_BUILD)/synth $(FUNC_SDC) $(RTL_FILES) > $(FLOW_BUILD)/synth.log 2>&1 \
	    || { tail -20 $(FLOW_BUILD)/synth.log; exit 1; }
	@grep -h 'FLOW-040\|^cells\|^area\|^worst slack' $(FLOW_BUILD)/synth.log | sed 's/^/synth: /'
endef

# one layout stage of the flow library: FLOW_STAGE names it, FLOW_DB gives the stage before
define run_layout
	@echo "$(1): $(PNR_TOOL), log $(FLOW_BUILD)/$(1).log"
	@FLOW_STAGE=$(1) FLOW_OUT=$(FLOW_BUILD) FLOW_NETLIST=$(FLOW_BUILD)/synth/gctx.v FLOW_SDC=$(FUNC_SDC) \
	    $(if $(2),FLOW_DB=$(2)) $(PNR_TOOL) -exit flow/run.tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	    || { grep -h 'check failed\|ERROR\|Error' $(FLOW_BUILD)/$(1).log | tail -20; exit 1; }
	@grep -h '^floorplan:\|^scan \|^place:' $(FLOW_BUILD)/$(1).log
endef

# a picture of a stage, from its DEF
define run_picture
	@IMAGE_DEF=$(1) IMAGE_PNG=$(2) QT_QPA_PLATFORM=offscreen $(PICTURE_TOOL) -exit flow/image.tcl > $(2:.png=.log) 2>&1
	@echo "picture: $(2)"
endef

# equivalence of the placed netlist with the RTL, scan held off
# The checker refuses links in its paths and inputs in its own folder, so it runs in the real
# folder with its inputs one level below.
EQUIV_DIR = $(realpath $(FLOW_BUILD))/eqcheck
EQUIV_SCRIPTS := tools/eqcheck_job.py
define run_equivalence
	@echo "eqcheck: $(EQUIV_TOOL), log $(FLOW_BUILD)/eqcheck.log"
	@rm -rf $(EQUIV_DIR) && mkdir -p $(EQUIV_DIR)/in
	@$(SYNTH_TOOL) ref --top gctx $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(TOOL_THREADS) -o $(EQUIV_DIR)/in/ref.v --findings $(EQUIV_DIR)/in/findings.txt $(RTL_FILES) \
	    > $(FLOW_BUILD)/eqcheck_ref.log 2>&1 || { tail -20 $(FLOW_BUILD)/eqcheck_ref.log; exit 1; }
	@cp -r $(FLOW_BUILD)/synth/stages $(EQUIV_DIR)/in/stages
	@python3 tools/eqcheck_job.py --netlist $(FLOW_BUILD)/placed.v --out $(EQUIV_DIR) \
	    --findings $(EQUIV_DIR)/in/findings.txt \
	    --threads $(TOOL_THREADS) $(EQUIV_LIBS)
	@status=0; cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > $(realpath $(FLOW_BUILD))/eqcheck.log 2>&1 \
	    || status=$$?; tail -5 $(realpath $(FLOW_BUILD))/eqcheck.log | sed 's/^/eqcheck: /'; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: failed with exit $$status"; exit 1; fi
endef

# one analysis of a saved stage: FLOW_DB gives the stage, flow/NAME.tcl the analysis
define run_analysis
	@echo "$(1): $(PNR_TOOL), log $(FLOW_BUILD)/$(1).log"
	@FLOW_OUT=$(FLOW_BUILD) FLOW_SDC=$(FUNC_SDC) FLOW_DB=$(2) $(PNR_TOOL) -exit flow/$(1).tcl > $(FLOW_BUILD)/$(1).log 2>&1 \
	    || { grep -h 'ERROR\|Error\|^ir:' $(FLOW_BUILD)/$(1).log | tail -20; exit 1; }
	@grep -h '^$(1):' $(FLOW_BUILD)/$(1).log
endef
