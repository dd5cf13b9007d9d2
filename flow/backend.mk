# Garcinia-CTX back end

include tools/backend.mk

HANDOFF := $(BUILD)/handoff
SHIFT_SDC ?= constraints/gctx_shift.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_SETUP := flow/corners.tcl flow/settings.tcl tools/backend.mk tools/tools.mk

.PHONY: cts route eco final handoff clock-report clock-report-bad

# clock tree, with timing and hold repaired at both corners
cts: $(FLOW_BUILD)/cts.odb

# A build that adds cells after placement starts the tree from its own stage (CTS_START).
CTS_START ?= $(FLOW_BUILD)/placed.odb

$(FLOW_BUILD)/cts.stamp: $(CTS_START) FORCE
	$(call stamp,$(CTS_START) $(FUNC_SDC) flow/cts.tcl flow/scan_reorder.tcl flow/scan_trace.tcl $(BACKEND_SETUP))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call run_backend,flow/cts.tcl,$(CTS_START),0)

# global route, repair, detailed route
route: $(FLOW_BUILD)/routed.odb

$(FLOW_BUILD)/route.stamp: $(FLOW_BUILD)/cts.odb FORCE
	$(call stamp,$(FLOW_BUILD)/cts.odb $(FUNC_SDC) flow/route.tcl $(BACKEND_SETUP))

$(FLOW_BUILD)/routed.odb: $(FLOW_BUILD)/route.stamp
	$(call run_backend,flow/route.tcl,$(FLOW_BUILD)/cts.odb,1)

# timing round on the routed layout
eco: $(FLOW_BUILD)/eco.odb

$(FLOW_BUILD)/eco.stamp: $(FLOW_BUILD)/routed.odb FORCE
	$(call stamp,$(FLOW_BUILD)/routed.odb $(FUNC_SDC) flow/eco.tcl $(BACKEND_SETUP))

$(FLOW_BUILD)/eco.odb: $(FLOW_BUILD)/eco.stamp
	$(call run_backend,flow/eco.tcl,$(FLOW_BUILD)/routed.odb,1)

# fill, final database, DEF and netlist, and the merged GDS
final: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/final.stamp: $(FLOW_BUILD)/eco.odb FORCE
	$(call stamp,$(FLOW_BUILD)/eco.odb $(FUNC_SDC) flow/finish.tcl $(BACKEND_SETUP))

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/final.stamp
	$(call run_backend,flow/finish.tcl,$(FLOW_BUILD)/eco.odb,1)

# The fakerams have no layout, so they stay empty cells in the GDS.
$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds_merge.py
	python3 flow/gds_merge.py --def $< --tech $(PLATFORM_DIR)/KLayout/asap7.lyt \
	    --lef $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavor,L R SL,--lef $(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavor)_1x_220121a.lef) \
	    $(foreach master,$(MACRO_MASTERS),--lef $(PLATFORM_DIR)/lef/$(master).lef) \
	    $(foreach flavor,L R SL,--gds $(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavor)_220121a.gds) \
	    --allow-empty 'fakeram*' --allow-empty 'fakeregfile*' --out $@ > $(FLOW_BUILD)/gds_merge.log 2>&1 \
	    || { tail -5 $(FLOW_BUILD)/gds_merge.log; exit 1; }
	@tail -1 $(FLOW_BUILD)/gds_merge.log

# hand-off views: GDS, LEF, Liberty and SPEF per corner, netlist and constraints
HANDOFF_WORK := $(BUILD)/handoff_work
HANDOFF_VIEWS := $(foreach corner,slow fast,$(HANDOFF)/gctx_$(corner).lib $(HANDOFF)/gctx_$(corner).spef) \
    $(HANDOFF)/gctx.lef $(HANDOFF)/gctx.v $(HANDOFF)/gctx.gds $(HANDOFF)/gctx_func.sdc $(HANDOFF)/gctx_shift.sdc \
    $(HANDOFF)/gctx_views.sdc $(HANDOFF)/gctx_clock.rpt $(HANDOFF)/gctx_scan_chains.txt

.PHONY: handoff-sdc-written-bad handoff-sdc-check handoff-sdc-check-bad views-check views-check-bad

handoff: $(HANDOFF_VIEWS) handoff-sdc-check views-check

# constraints of each mode as the timer holds them on the routed layout
$(HANDOFF_WORK)/gctx_func_written.sdc: $(FLOW_BUILD)/final.odb $(FUNC_SDC) flow/handoff_sdc.tcl $(BACKEND_SETUP)
	$(call run_handoff_sdc,$(FUNC_SDC),$@)

$(HANDOFF_WORK)/gctx_shift_written.sdc: $(FLOW_BUILD)/final.odb $(SHIFT_SDC) flow/handoff_sdc.tcl $(BACKEND_SETUP)
	$(call run_handoff_sdc,$(SHIFT_SDC),$@)

# the same as plain SDC, with the reasons of the exceptions
$(HANDOFF)/gctx_func.sdc: $(HANDOFF_WORK)/gctx_func_written.sdc scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py --mode func --source $(FUNC_SDC) --written $< --out $@

$(HANDOFF)/gctx_shift.sdc: $(HANDOFF_WORK)/gctx_shift_written.sdc scripts/handoff_sdc.py
	@mkdir -p $(HANDOFF)
	python3 scripts/handoff_sdc.py --mode shift --source $(SHIFT_SDC) --written $< --out $@

# The bad case holds an expression, a repeated port delay, and neither the generated clock nor
# the false path, so this target passes only if the script rejects it for each.
handoff-sdc-written-bad:
	@mkdir -p $(HANDOFF_WORK)
	@if python3 scripts/handoff_sdc.py --mode func --source $(FUNC_SDC) --written tests/cases/handoff_sdc_written_bad.sdc \
	    --out $(HANDOFF_WORK)/handoff_sdc_bad.sdc > $(HANDOFF_WORK)/handoff_sdc_bad.log; then \
	    echo "handoff-sdc-written-bad: the bad case passed as plain SDC"; exit 1; \
	elif ! grep -q '^FAIL  the command \[expr' $(HANDOFF_WORK)/handoff_sdc_bad.log \
	    || ! grep -q '^FAIL  two values for one port delay' $(HANDOFF_WORK)/handoff_sdc_bad.log \
	    || ! grep -q '^FAIL  create_generated_clock clk_ctl is missing' $(HANDOFF_WORK)/handoff_sdc_bad.log \
	    || ! grep -q '^FAIL  set_false_path is missing' $(HANDOFF_WORK)/handoff_sdc_bad.log; then \
	    cat $(HANDOFF_WORK)/handoff_sdc_bad.log; echo "handoff-sdc-written-bad: failed, but not on every fault"; exit 1; \
	else echo "handoff-sdc-written-bad: the bad case was rejected for each fault, as it must be"; fi

# The timing views are written from the functional constraints without set_driving_cell, which
# would otherwise count the clock port's driver into every arc of the model.
$(HANDOFF)/gctx_views.sdc: $(HANDOFF)/gctx_func.sdc
	sed -e '1s/$$/, without driving cells/' -e '/^set_driving_cell/d' $< > $@

$(HANDOFF)/gctx_slow.lib $(HANDOFF)/gctx_slow.spef $(HANDOFF)/gctx.lef $(HANDOFF)/gctx.v &: \
        $(FLOW_BUILD)/final.odb $(HANDOFF)/gctx_views.sdc flow/views.tcl $(BACKEND_SETUP)
	$(call run_views,slow)

$(HANDOFF)/gctx_fast.lib $(HANDOFF)/gctx_fast.spef &: \
        $(FLOW_BUILD)/final.odb $(HANDOFF)/gctx_views.sdc flow/views.tcl $(BACKEND_SETUP)
	$(call run_views,fast)

$(HANDOFF)/gctx.gds: $(FLOW_BUILD)/final.gds
	cp $< $@

# scan chain order, traced from the hand-off netlist
$(HANDOFF)/gctx_scan_chains.txt: $(HANDOFF)/gctx.v $(CHECK_CELLS) scripts/scan_order.py scripts/scan_flush.py
	python3 scripts/scan_order.py --netlist $< --cells $(CHECK_CELLS) --macros $(CHECK_MACROS) \
	    --work $(HANDOFF_WORK)/scan_order --out $@

$(HANDOFF)/gctx_clock.rpt: $(FLOW_BUILD)/final.odb scripts/clock_report.py scripts/clock_arrivals.tcl $(BACKEND_SETUP)
	@mkdir -p $(HANDOFF) $(HANDOFF_WORK)
	$(call run_clock_arrivals,$(FLOW_BUILD)/final.odb,$(HANDOFF_WORK)/clock_arrivals.tsv)
	python3 scripts/clock_report.py --routed $(HANDOFF_WORK)/clock_arrivals.tsv --out $@

# Each mode's hand-off constraints must read at each corner in a fresh session, with the hand-off
# netlist and parasitics and the kit's libraries, without a warning or an unmatched object.
handoff-sdc-check: $(HANDOFF)/gctx_func.sdc $(HANDOFF)/gctx_shift.sdc $(HANDOFF)/gctx.v \
        $(HANDOFF)/gctx_slow.spef $(HANDOFF)/gctx_fast.spef
	@mkdir -p $(HANDOFF_WORK)
	@for mode in func shift; do for corner in slow fast; do \
	    log=$(HANDOFF_WORK)/sdc_check_$${mode}_$$corner.log; \
	    $(call run_sdc_check,$(HANDOFF)/gctx_$$mode.sdc,$$corner,$$log) \
	        || { echo "handoff-sdc-check: $$mode at $$corner failed, see $$log"; exit 1; }; \
	    grep -h '^sdc check' $$log; \
	done; done

# The bad case names a misspelled port, so this target passes only if the check rejects it.
handoff-sdc-check-bad: $(HANDOFF)/gctx.v $(HANDOFF)/gctx_slow.spef
	@mkdir -p $(HANDOFF_WORK)
	@if $(call run_sdc_check,tests/cases/handoff_sdc_bad.sdc,slow,$(HANDOFF_WORK)/sdc_check_bad.log); then \
	    echo "handoff-sdc-check-bad: the bad case passed the check"; exit 1; \
	elif ! grep -q 'reg_in_vaild' $(HANDOFF_WORK)/sdc_check_bad.log; then \
	    echo "handoff-sdc-check-bad: failed, but not on the misspelled port"; exit 1; \
	else echo "handoff-sdc-check-bad: the bad case was rejected, as it must be"; fi

# the fast timing view against the slow one
views-check: $(HANDOFF)/gctx_slow.lib $(HANDOFF)/gctx_fast.lib
	python3 scripts/views_check.py --slow $(HANDOFF)/gctx_slow.lib --fast $(HANDOFF)/gctx_fast.lib

# The slow view given as both must fail, as a fast view written with the slow corner loaded would.
views-check-bad: $(HANDOFF)/gctx_slow.lib
	@mkdir -p $(HANDOFF_WORK)
	@if python3 scripts/views_check.py --slow $< --fast $< > $(HANDOFF_WORK)/views_check_bad.log; then \
	    cat $(HANDOFF_WORK)/views_check_bad.log; echo "views-check-bad: the slow view passed as the fast one"; exit 1; \
	else echo "views-check-bad: the slow view was rejected as the fast one, as it must be"; fi

# clock figures of the final layout against the clock targets
clock-report: $(FLOW_BUILD)/final.odb
	$(call run_clock_arrivals,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/clock_arrivals.tsv)
	python3 scripts/clock_report.py --routed $(FLOW_BUILD)/clock_arrivals.tsv --out $(FLOW_BUILD)/clock_report.txt

# The bad case must fail, and on the port registers as well, so this target passes only if the
# report rejects it for both.
clock-report-bad:
	@mkdir -p $(BUILD)
	@if python3 scripts/clock_report.py tests/cases/clock_arrivals_bad.tsv > $(BUILD)/clock_report_bad.log; then \
	    cat $(BUILD)/clock_report_bad.log; echo "clock-report-bad: the bad case passed the report"; exit 1; \
	elif ! grep -q '^FAIL  axi at slow: port registers on clk' $(BUILD)/clock_report_bad.log \
	    || ! grep -q '^FAIL  drain at fast: no port register arrivals' $(BUILD)/clock_report_bad.log; then \
	    cat $(BUILD)/clock_report_bad.log; echo "clock-report-bad: failed, but not on the port registers"; exit 1; \
	else echo "clock-report-bad: the bad case was rejected, as it must be"; fi
