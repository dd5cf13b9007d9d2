# Garcinia-CTX release 1.2 sign-off, spare cells on the release 1.1 layout

include = ["signoff/gctx.limits.toml", "signoff/gctx-spare-frozen.toml"]
design = "eco/spare-design.json"
name = "gctx-spare"

[files]
synth = "build/skip/synth/gctx.v"
def = "build/spare/final.def"
gds = "build/spare/final.gds"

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

# the release 1.1 layout is the start, and only the spare cells are new
# The exceptions, written from the stage's record, are the spare cells and the start flops that
# each spare flop was stitched ahead of, whose scan input now comes from that spare.
[frozen]
start = "build/skip/final.def"
keep = ["pins", "pin_order", "outline", "placement", "clock_tree", "logic"]
reason = "the spare cells are new, with their flops as new sinks of existing clock leaves and new links of the scan chains; each listed start flop keeps its function and clock and changes only its scan input, which now comes from the spare flop stitched ahead of it"

# size of the change, set from the plan of 83 clusters of 14 cells before the first run: the
# spares and their tie cells alone, with no timing repair, and at most five nets a cluster
# (its tie net, the new scan link, the scan link it cuts into, the clock leaf and the scan
# enable net that its flop joins)
[[goal]]
figure = "cells_added"
min = 1162
max = 1162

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
max = 415
