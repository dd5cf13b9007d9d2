# Garcinia-CTX written constraints with an expression, a lost clock and exception, and a delay given twice

current_design gctx
create_clock -name clk -period 943.0000 [get_ports {clk}]
set_clock_uncertainty -setup 28.0000 clk
set_propagated_clock [get_clocks {clk}]
set_input_delay [expr {943 * 0.4}] -clock [get_clocks {clk}] -max -add_delay [get_ports {reg_in_valid}]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {reg_in_addr[0]}]
set_input_delay 470.0000 -clock [get_clocks {clk}] -max -add_delay [get_ports {reg_in_addr[0]}]
set_max_delay -ignore_clock_latency -from [get_ports {rst_n}] 943.0000
set_case_analysis 0 [get_ports {scan_en}]
set_timing_derate -early 0.9500
set_timing_derate -late 1.0500
set_timing_derate -cell_delay -early 0.9000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
set_timing_derate -cell_delay -late 1.1000 [get_lib_cells {fakeram7_256x34/fakeram7_256x34}]
