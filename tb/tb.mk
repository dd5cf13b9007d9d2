# Testbench builds and runs

TB_BUILD ?= build/tb
TB_THREADS ?= 4
TB_PERIOD_NS ?= 0.943
TB_TIMEOUT ?= 300
TB_RUNS := tb/runs.txt
TB_SOURCES := tb/gctx_tb_pkg.sv tb/gctx_tb_axi.sv tb/gctx_tb_memory.sv tb/gctx_tb_downstream.sv \
    tb/gctx_tb_intake.sv tb/gctx_tb_turnaround.sv tb/gctx_tb.sv
TB_INCLUDES := tb/gctx_tb_tests.svh
TB_MACROS := $(sort $(wildcard macros/*.v))
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
TB_FILES = $(TB_MACROS) $(RTL_FILES) $(TB_SOURCES)

.PHONY: bench bench-poppy bench-model

# file list for both simulators
$(TB_BUILD)/files.f: design.json tb/tb.mk FORCE
	@mkdir -p $(TB_BUILD)
	@printf '%s\n' $(TB_FILES) > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Verilator build, as the sign-off bench check makes it
$(TB_BUILD)/verilator/gctx_tb: $(TB_BUILD)/files.f $(TB_FILES) $(TB_INCLUDES)
	@echo "bench: building with Verilator, log $(TB_BUILD)/verilator.log"
	@verilator --binary --timing --assert --x-initial unique --x-assign unique -j $(TB_THREADS) -Wno-fatal -Itb \
	    --top-module gctx_tb \
	    --Mdir $(TB_BUILD)/verilator -o gctx_tb -f $(TB_BUILD)/files.f > $(TB_BUILD)/verilator.log 2>&1 \
	    || { grep -h '%Error' $(TB_BUILD)/verilator.log | head -20; exit 1; }

bench: $(TB_BUILD)/verilator/gctx_tb
	@python3 tb/run_bench.py --runs $(TB_RUNS) --logs $(TB_BUILD)/verilator/logs --label verilator \
	    --period-ns $(TB_PERIOD_NS) --timeout $(TB_TIMEOUT) -- $(TB_BUILD)/verilator/gctx_tb

# The four-state simulator compiles and runs in one call, so each run rebuilds.
bench-poppy: $(TB_BUILD)/files.f
	@if [ -z "$(SIM_RUN)" ]; then echo "bench-poppy: SIM_RUN is not set by tools/tools.mk"; exit 1; fi
	@python3 tb/run_bench.py --runs $(TB_RUNS) --logs $(TB_BUILD)/four_state/logs --label four-state \
	    --period-ns $(TB_PERIOD_NS) --timeout $(TB_TIMEOUT) -- \
	    $(SIM_RUN) -f $(TB_BUILD)/files.f -I tb --top gctx_tb

# reference model tests
bench-model:
	@python3 -m pytest -q tests/test_model.py

FORCE:
