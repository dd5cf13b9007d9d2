# Testbench builds and runs

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 0.943
TB_TIMEOUT ?= 300
TB_RUNS := tb/runs.txt
TB_INCLUDE_DIR ?= tb
TB_INCLUDES := $(TB_INCLUDE_DIR)/gctx_tb_tests.svh
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')
TB_FILES = $(RTL_FILES) $(BENCH_FILES)

.PHONY: bench bench-verilator bench-model

# file list for both simulators, in the order of the sign-off bench build
$(TB_BUILD)/files.f: design.json tb/tb.mk FORCE
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The four-state simulator compiles and runs in one call, so each run rebuilds.
bench: $(TB_BUILD)/files.f
	@if [ -z "$(SIM_RUN)" ]; then echo "bench: SIM_RUN is not set by tools/tools.mk"; exit 1; fi
	@echo "bench: $(words $(TB_FILES)) files, logs in $(TB_BUILD)/four_state/logs"
	@python3 tb/run_bench.py --runs $(TB_RUNS) --logs $(TB_BUILD)/four_state/logs --label four-state \
	    --period-ns $(TB_PERIOD_NS) --timeout $(TB_TIMEOUT) -- \
	    $(SIM_RUN) -f $(TB_BUILD)/files.f -I tb --top gctx_tb

# Verilator build with the options, defines and optimization of the sign-off bench check
# That check also compiles a timescale preamble and a probe of its own, which are left out.
VERILATOR_DIR = $(TB_BUILD)/verilator
VERILATOR_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vbench \
    --top-module gctx_tb -o bench --x-initial unique --x-assign unique --output-groups 4 \
    --output-split-cfuncs 1000 -I$(TB_INCLUDE_DIR) -Itb -Imacros -Irtl -I.

$(VERILATOR_DIR)/obj/bench: $(TB_BUILD)/files.f $(TB_FILES) $(TB_INCLUDES)
	@echo "bench-verilator: building, log $(VERILATOR_DIR)/build.log"
	@rm -rf $(VERILATOR_DIR)/obj && mkdir -p $(VERILATOR_DIR)
	@verilator $(VERILATOR_OPTIONS) --Mdir $(VERILATOR_DIR)/obj -f $(TB_BUILD)/files.f > $(VERILATOR_DIR)/build.log 2>&1 \
	    || { grep -h '%Error' $(VERILATOR_DIR)/build.log | head -20; exit 1; }
	@MAKEFLAGS= make -s -C $(VERILATOR_DIR)/obj -f Vbench.mk -j $(TB_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(VERILATOR_DIR)/build.log 2>&1 || { tail -20 $(VERILATOR_DIR)/build.log; exit 1; }

bench-verilator: $(VERILATOR_DIR)/obj/bench
	@python3 tb/run_bench.py --runs $(TB_RUNS) --logs $(VERILATOR_DIR)/logs --label verilator \
	    --period-ns $(TB_PERIOD_NS) --timeout $(TB_TIMEOUT) -- $(VERILATOR_DIR)/obj/bench +verilator+seed+1

# restore end probe: measures at the ports and tallies the figures, judges no pass or fail
PROBE_DIR = $(TB_BUILD)/probe-$(PROBE_LANES)
PROBE_LANES ?= 16
PROBE_TRIALS ?= 3000
PROBE_SEEDS ?= 1 2 3 4
PROBE_FILES = $(filter macros/%,$(BENCH_FILES)) $(RTL_FILES) \
    $(addprefix $(TB_INCLUDE_DIR)/,gctx_tb_pkg.sv gctx_tb_axi.sv gctx_tb_memory.sv gctx_tb_downstream.sv) \
    tb/probe/gctx_probe_restore.sv

PROBE_OPTIONS := --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
    -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --cc --main --exe --prefix Vprobe \
    --top-module gctx_probe_restore -o probe --x-initial unique --x-assign unique -I$(TB_INCLUDE_DIR) -Imacros

.PHONY: probe-restore

probe-restore:
	@echo "probe-restore: building at $(PROBE_LANES) lanes, log $(PROBE_DIR)/build.log"
	@rm -rf $(PROBE_DIR) && mkdir -p $(PROBE_DIR)
	@printf '%s\n' $(PROBE_FILES) > $(PROBE_DIR)/files.f
	@verilator $(PROBE_OPTIONS) -GLANES=$(PROBE_LANES) \
	    --Mdir $(PROBE_DIR)/obj -f $(PROBE_DIR)/files.f > $(PROBE_DIR)/build.log 2>&1 \
	    || { grep -h '%Error' $(PROBE_DIR)/build.log | head -20; exit 1; }
	@MAKEFLAGS= make -s -C $(PROBE_DIR)/obj -f Vprobe.mk -j $(TB_THREADS) OPT_FAST=-O1 OPT_GLOBAL=-O1 OBJCACHE= \
	    >> $(PROBE_DIR)/build.log 2>&1 || { tail -20 $(PROBE_DIR)/build.log; exit 1; }
	@for seed in $(PROBE_SEEDS); do \
	    echo "probe-restore: seed $$seed, $(PROBE_TRIALS) restores, log $(PROBE_DIR)/seed$$seed.log"; \
	    $(PROBE_DIR)/obj/probe +trials=$(PROBE_TRIALS) +seed=$$seed +map_percent=50 > $(PROBE_DIR)/seed$$seed.log 2>&1 & \
	done; wait
	@for seed in $(PROBE_SEEDS); do \
	    grep -q '^probe: .* 0 bench failures' $(PROBE_DIR)/seed$$seed.log \
	        || { echo "probe-restore: seed $$seed did not finish cleanly"; tail -5 $(PROBE_DIR)/seed$$seed.log; exit 1; }; \
	done
	@python3 tb/probe/tally.py $(PROBE_DIR)/seed*.log

# reference model tests
bench-model:
	@python3 -m pytest -q tests/test_model.py

FORCE:
