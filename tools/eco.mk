# Tool commands of the release 1.1 ECO

# synthesis of the patched RTL with the frozen design's script: the output folder, the RTL files
define run_eco_synthesis
	@echo "synth: $(SYNTH_TOOL), $(words $(2)) patched RTL files, log $(1).log"
	@rm -rf $(1)
	@SYNTH_THREADS=$(TOOL_THREADS) $(SYNTH_TOOL) tools/synth.tcl $(1) $(FUNC_SDC) $(2) > $(1).log 2>&1 \
	    || { tail -20 $(1).log; exit 1; }
	@grep -h '^cells\|^area\|^worst slack' $(1).log | sed 's/^/synth: /'
endef

# one ECO stage on a routed database: the script, the start database, the output folder
# ECO_PATCH names the patch that the functional stage reads, ECO_RECORD the record that it writes.
define run_eco_stage
	@echo "$(basename $(notdir $(1))): $(PNR_TOOL), log $(3)/$(basename $(notdir $(1))).log"
	@mkdir -p $(3)
	@FLOW_OUT=$(3) FLOW_DB=$(2) FLOW_SDC=$(FUNC_SDC) FLOW_CLOCKED=1 ECO_PATCH=$(SKIP_BUILD)/patch.tcl \
	    ECO_RECORD=$(SKIP_BUILD)/patch_cells.txt \
	    $(PNR_TOOL) -exit $(1) > $(3)/$(basename $(notdir $(1))).log 2>&1 \
	    || { grep -h 'ERROR\|Error' $(3)/$(basename $(notdir $(1))).log | tail -20; exit 1; }
	@grep -h '^\(eco patch\|eco\|finish\): ' $(3)/$(basename $(notdir $(1))).log | grep -v 'stitched\|clock leaf' || true
endef

# equivalence of a netlist with RTL, scan held off: the netlist, the RTL files, the synthesis
# stages that guide the check, the work folder
define run_eco_equivalence
	@echo "eqcheck: $(EQUIV_TOOL), $(1) against the patched RTL, log $(4).log"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTH_TOOL) ref --top gctx $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(TOOL_THREADS) -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(2) \
	    > $(4)_ref.log 2>&1 || { tail -20 $(4)_ref.log; exit 1; }
	@cp -r $(3) $(4)/in/stages
	@python3 tools/eqcheck_job.py --netlist $(1) --out $(4) --findings $(4)/in/findings.txt \
	    --threads $(TOOL_THREADS) $(EQUIV_LIBS)
	@status=0; cd $(4) && $(EQUIV_TOOL) --config job.yaml > $(4).log 2>&1 \
	    || status=$$?; tail -5 $(4).log | sed 's/^/eqcheck: /'; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: failed with exit $$status"; exit 1; fi
endef

# equivalence of a netlist with another netlist, scan held off: the golden netlist, the candidate,
# the macro boxes of an RTL reference, the work folder, and the used spare flops of the candidate
# with the registers that they hold (INSTANCE=REGISTER)
define run_gate_equivalence
	@echo "eqcheck: $(EQUIV_TOOL), $(2) against $(1), log $(4).log"
	@rm -rf $(4) && mkdir -p $(4)/in
	@python3 tools/eqcheck_job.py --netlist $(2) --golden $(1) --boxes $(3) --out $(4) --threads $(TOOL_THREADS) \
	    $(addprefix --rename ,$(5)) $(EQUIV_LIBS)
	@status=0; cd $(4) && $(EQUIV_TOOL) --config job.yaml > $(4).log 2>&1 \
	    || status=$$?; tail -5 $(4).log | sed 's/^/eqcheck: /'; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: failed with exit $$status"; exit 1; fi
endef

# a netlist against another netlist, register by register, where the run must find exactly the
# planned change: the golden netlist, the candidate, the macro boxes, the work folder, and the
# patterns of the registers whose next state may differ
define run_gate_difference
	@echo "eqcheck: $(EQUIV_TOOL), $(2) against $(1) register by register, log $(4).log"
	@rm -rf $(4) && mkdir -p $(4)/in
	@python3 tools/eqcheck_job.py --netlist $(2) --golden $(1) --boxes $(3) --out $(4) --threads $(TOOL_THREADS) \
	    --paired $(EQUIV_LIBS)
	@status=0; cd $(4) && $(EQUIV_TOOL) --config job.yaml > $(4).log 2>&1 \
	    || status=$$?; tail -3 $(4).log | sed 's/^/eqcheck: /'; \
	    if [ $$status -ne 1 ]; then echo "eqcheck: ended with exit $$status, where the change must show as exit 1"; exit 1; fi
	@python3 tools/eqcheck_points.py --report $(4)/report.json $(addprefix --allow ,$(5))
endef

# equivalence of a netlist with another release's RTL, with the named macro pins set apart in both
# and scan held off: the netlist, the RTL files, the synthesis stages, the work folder, the pins
define run_set_apart_equivalence
	@echo "eqcheck: $(EQUIV_TOOL), $(1) against the earlier RTL with $(5) set apart, log $(4).log"
	@rm -rf $(4) && mkdir -p $(4)/in
	@$(SYNTH_TOOL) ref --top gctx $(addprefix --lib ,$(EQUIV_LIBS)) --remove-port scan_out \
	    --threads $(TOOL_THREADS) -o $(4)/in/ref.v --findings $(4)/in/findings.txt $(2) \
	    > $(4)_ref.log 2>&1 || { tail -20 $(4)_ref.log; exit 1; }
	@cp -r $(3) $(4)/in/stages
	@python3 tools/eqcheck_job.py --netlist $(1) --out $(4) --findings $(4)/in/findings.txt \
	    $(addprefix --set-apart ,$(5)) --macros $(MACRO_MASTERS) --threads $(TOOL_THREADS) $(EQUIV_LIBS)
	@status=0; cd $(4) && $(EQUIV_TOOL) --config job.yaml > $(4).log 2>&1 \
	    || status=$$?; tail -5 $(4).log | sed 's/^/eqcheck: /'; \
	    if [ $$status -ne 0 ]; then echo "eqcheck: failed with exit $$status"; exit 1; fi
endef
