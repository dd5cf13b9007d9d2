# Garcinia-CTX release 1.3 sign-off, metal-only ECO on the release 1.2 spares

include = ["signoff/gctx.limits.toml", "signoff/gctx-metal-frozen.toml"]
design = "eco/metal-design.json"
name = "gctx-metal"

[files]
synth = "build/metal/synth/gctx.v"
def = "build/metal/final.def"
gds = "build/metal/final.gds"

# functional mode, the main one
[[mode]]
name = "func"
sdc = ["constraints/gctx_func.sdc"]

# scan shift at 10 ns
[[mode]]
name = "shift"
sdc = ["constraints/gctx_shift.sdc"]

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

# the release 1.2 layout is the start, and only metal changes
# The exceptions and held layers, written from the stage's record, are the DRAIN_SKIP flops, whose
# next state the patch changes, the used spare flop, which now holds the full reset, and every layer
# above the top layer of the touched nets. The used spare gates take new inputs and drive new nets
# inside the cones of those flops, which the logic check judges at the flops.
[frozen]
start = "build/spare/final.def"
keep = ["base_layers", "placement", "pins", "pin_order", "outline", "clock_tree", "logic"]
reason = "the patch moves pins only: the DRAIN_SKIP flops get a new clear from the used spare cells, the used spare flop holds the full reset one more clk cycle, and no wire on V4 or above is touched, since every touched net is wired on M1 to M4 in the start layout and is routed there again"

# size of the change, set from the plan before the first sign-off run: no cell added, removed,
# resized or moved, and only the 11 nets of the start whose pins change and the 6 new nets routed
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 17

# faults on the new clear term, each of which the bench must catch
[[fault]]
patch = "tests/cases/fault_skip_clear_unheld.patch"
fails = "bench"

[[fault]]
patch = "tests/cases/fault_skip_control_reset.patch"
fails = "bench"
