# Garcinia-CTX back end

include tools/backend.mk

HANDOFF := $(BUILD)/handoff
SHIFT_SDC ?= constraints/gctx_shift.sdc
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
BACKEND_SETUP := flow/corners.tcl flow/settings.tcl tools/backend.mk tools/tools.mk

.PHONY: cts route eco final handoff clock-report clock-report-bad

# clock tree, with timing and hold repaired at both corners
cts: $(FLOW_BUILD)/cts.odb

$(FLOW_BUILD)/cts.stamp: $(FLOW_BUILD)/placed.odb FORCE
	$(call stamp,$(FLOW_BUILD)/placed.odb $(FUNC_SDC) flow/cts.tcl $(BACKEND_SETUP))

$(FLOW_BUILD)/cts.odb: $(FLOW_BUILD)/cts.stamp
	$(call run_backend,flow/cts.tcl,$(FLOW_BUILD)/placed.odb,0)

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
# The timing views are written from a copy of the functional SDC without set_driving_cell,
# which would otherwise count the clock port's driver into every arc of the model.
HANDOFF_VIEWS := $(foreach corner,slow fast,$(HANDOFF)/gctx_$(corner).lib $(HANDOFF)/gctx_$(corner).spef) \
    $(HANDOFF)/gctx.lef $(HANDOFF)/gctx.v $(HANDOFF)/gctx.gds $(HANDOFF)/gctx_func.sdc $(HANDOFF)/gctx_shift.sdc \
    $(HANDOFF)/gctx_clock.rpt

handoff: $(HANDOFF_VIEWS)

$(HANDOFF)/gctx_views.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	grep -v '^set_driving_cell' $< > $@

$(HANDOFF)/gctx_slow.lib $(HANDOFF)/gctx_slow.spef $(HANDOFF)/gctx.lef $(HANDOFF)/gctx.v &: \
        $(FLOW_BUILD)/final.odb $(HANDOFF)/gctx_views.sdc flow/views.tcl $(BACKEND_SETUP)
	$(call run_views,slow)

$(HANDOFF)/gctx_fast.lib $(HANDOFF)/gctx_fast.spef &: \
        $(FLOW_BUILD)/final.odb $(HANDOFF)/gctx_views.sdc flow/views.tcl $(BACKEND_SETUP)
	$(call run_views,fast)

$(HANDOFF)/gctx.gds: $(FLOW_BUILD)/final.gds
	cp $< $@

$(HANDOFF)/gctx_func.sdc: $(FUNC_SDC)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/gctx_shift.sdc: $(SHIFT_SDC)
	@mkdir -p $(HANDOFF)
	cp $< $@

$(HANDOFF)/gctx_clock.rpt: $(FLOW_BUILD)/final.odb scripts/clock_report.py scripts/clock_arrivals.tcl
	@mkdir -p $(HANDOFF)
	$(MAKE) --no-print-directory clock-report
	cp $(FLOW_BUILD)/clock_report.txt $@

# clock figures of the final layout against the clock targets
clock-report: $(FLOW_BUILD)/final.odb
	$(call run_clock_arrivals,$(FLOW_BUILD)/final.odb,$(FLOW_BUILD)/clock_arrivals.tsv)
	python3 scripts/clock_report.py --routed $(FLOW_BUILD)/clock_arrivals.tsv --out $(FLOW_BUILD)/clock_report.txt

# The bad case must fail, so this target passes only if the report rejects it.
clock-report-bad:
	@if python3 scripts/clock_report.py tests/cases/clock_arrivals_bad.tsv; then \
	    echo "clock-report-bad: the bad case passed the report"; exit 1; \
	else echo "clock-report-bad: the bad case was rejected, as it must be"; fi
