# Garcinia-CTX limits, 1.2 GHz grade with gated macro clocks in the smaller outline

kind = "block"
kit = "asap7"

# planned size ceiling, twice the 27,000 cells of the first synthesis at 16 lanes
cells = 54000

# the ceiling is 54,000 synthesized cells, not 1.5 times that
[limits]
ir_drop_pct = 3
size_ratio = 1.0

# signals on M1 to M7, power on M8 and M9
[routing]
top_layer = "M7"
top_supply_layer = "M9"

# static drop at the slow corner, macro powers scaled from 1.06 GHz to 1.2 GHz
[power]
corner = "SS"
macro_mw.fakeram7_256x34 = 3.4
macro_mw.fakeram7_64x256 = 6.8
macro_mw.fakeregfile_64x64 = 1.7
macro_mw.fakeram7_64x28 = 1.7

# control clock, divided by two inside the block
[[timing.clock]]
name = "clk_ctl"
modes = ["func"]
period_ns = 1.666
uncertainty_ns = [0.008, 0.028]

# main clock
[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 0.833
uncertainty_ns = [0.008, 0.028]

# scan shift
[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.028]

# command processor intake and replay, the same wires as at 1.06 GHz
[[timing.port]]
name = ["reg_in_*", "replay_*"]
modes = ["func"]
input_ns = [0.0, 0.380]
output_ns = [0.0, 0.380]

# memory client
[[timing.port]]
name = ["mem_*"]
modes = ["func"]
input_ns = [0.0, 0.470]
output_ns = [0.0, 0.470]

# drain pairs
[[timing.port]]
name = ["drain_*"]
modes = ["func"]
input_ns = [0.0, 0.510]
output_ns = [0.0, 0.510]

# AXI4-Lite, against clk_ctl
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.850]
output_ns = [0.0, 0.850]

# other functional ports, ctl_phase among them
[[timing.port]]
name = "*"
modes = ["func"]
input_pct = [0, 50]
output_pct = [0, 50]

# every port in scan shift
[[timing.port]]
name = "*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

# drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

# throughput in cycles, from the workload run
[[goal]]
figure = "bench_full_save_cycles"
max = 550

[[goal]]
figure = "bench_full_restore_cycles"
max = 4160

# the smaller outline: at most 25,000 um2, twice as wide as tall
[[goal]]
figure = "die_area_um2"
max = 25000

[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
min = 1.99
max = 2.01

# power of the workload run at SS and 833 ps, as release 2.1
[[goal]]
figure = "power_mw"
max = 105
