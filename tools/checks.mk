# Tool commands of the project's own checks

# Simulator for the scan and four-state checks, four-state and without specify blocks. The scripts
# fill in {files} (a file list), {top} and {work}, and append their own plusargs.
CHECK_SIMULATE = poppy sim --threads $(CHECK_THREADS) -nospecify --timescale 1ns/1ps -f {files} --top {top}
export CHECK_SIMULATE

# cell models from the kit's slow Liberty, every threshold
# The conversion leaves out the clock gates and the tap cells, whose models the checks write.
define run_cell_models
	@mkdir -p $(dir $(1))
	@echo "cell models: yosys read_liberty, $(words $(EQUIV_LIBS)) libraries"
	@TMPDIR=/tmp yosys -q -l $(1:.v=.log) \
	    -p "$(foreach lib,$(filter-out $(addprefix %/,$(addsuffix .lib,$(MACRO_MASTERS))),$(EQUIV_LIBS)),read_liberty -ignore_miss_func $(lib);) write_verilog -noattr $(1)" \
	    > /dev/null || { tail -5 $(1:.v=.log); exit 1; }
endef
