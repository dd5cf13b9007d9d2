# Garcinia-CTX release 2.3 sign-off, release 2.2 with the restore end held until the last replay

include = "signoff/gctx-gated.limits.toml"
design = "eco/ordered-design.json"
name = "gctx-ordered"

[files]
synth = "build/ordered/synth/gctx.v"
def = "build/ordered/final.def"
gds = "build/ordered/final.gds"

# functional mode at 1.2 GHz, the main one
[[mode]]
name = "func"
sdc = ["constraints/gctx_fast_func.sdc"]

# scan shift at 10 ns, with scan_en timed as an input
[[mode]]
name = "shift"
sdc = ["constraints/gctx_fast_shift.sdc"]

# macros with the project's own simulation models
[[macro]]
name = "fakeram7_256x34"
model = ["macros/fakeram7_256x34.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["macros/fakeram7_64x28.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.v"]

# scan stitched after global placement
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched by location after global placement"

# both resets are outside pins into two-flop synchronizers
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["func"]
reason = "asynchronous resets from outside, synchronized on clk"

# In shift scan_en is free, so the functional path from each reset pin into its synchronizer is
# seen there as well.
[[crossing]]
scheme = "reset"
from = ["rst_n", "ctl_rst_n"]
modes = ["shift"]
reason = "asynchronous resets from outside, synchronized on clk; shift times scan_en, so the synchronizers' functional inputs are live"

# beats are 32-byte aligned
[[allow]]
what = "constant_output"
names = ["mem_wr_addr[0]", "mem_wr_addr[1]", "mem_wr_addr[2]", "mem_wr_addr[3]", "mem_wr_addr[4]",
         "mem_rd_addr[0]", "mem_rd_addr[1]", "mem_rd_addr[2]", "mem_rd_addr[3]", "mem_rd_addr[4]"]
reason = "every beat is 32-byte aligned, so byte address bits 4:0 are 0 by the interface specification"

# registers are word aligned
[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "the control registers are 32-bit words and the interface specification ignores address bits 1:0"

# the slot of the 1.06 GHz grade
# The start is the release 1.0 layout that make rebuilds and holds to its released DEF. Only the
# die, the core and the pins are kept, since the grade is placed and routed anew.
[frozen]
start = "build/flow/final.def"
keep = ["pins", "pin_order", "outline"]
reason = "the 1.2 GHz grade drops into the slot of the 1.06 GHz grade, so its die, core, pin shapes and pin order are those of release 1.0, while every cell and wire is built anew"

# faults on the release 1.3 clear term, each of which the bench must catch on the 2.3 RTL too
[[fault]]
patch = "tests/cases/fault_skip_clear_unheld_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_skip_control_reset_2.3.patch"
fails = "bench"

# macro clock gates that each miss one term of their macro's enable
[[fault]]
patch = "tests/cases/fault_gate_bank_read_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_bank_write_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_stage_restore_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_map_turn_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_map_wipe_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_bitmap_read_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_gate_bitmap_clear_2.3.patch"
fails = "bench"

# each mend of release 2.2 taken back alone
[[fault]]
patch = "tests/cases/fault_port_settle_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_response_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_read_response_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_report_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_finish_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_answer_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_map_answer_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_map_taken_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_map_wait_2.3.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_port_map_busy_2.3.patch"
fails = "bench"

# a scan that starts from an empty row, one or two cycles later, which the sign-off mutant draw
# of release 2.2 left alive until the bench judged the held save start at its bound
[[fault]]
patch = "tests/cases/fault_scan_first_row_2.3.patch"
fails = "bench"

# the mend of release 2.3 taken back
[[fault]]
patch = "tests/cases/fault_restore_end_2.3.patch"
fails = "bench"
