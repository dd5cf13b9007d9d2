# Garcinia-CTX hand-off constraints with a misspelled port

current_design gctx
create_clock -name clk -period 943.0000 [get_ports {clk}]
create_generated_clock -name clk_ctl -source [get_ports {clk}] -edges {1 2 5} [get_pins {u_clocks.u_ctl_gate.u_cell/GCLK}]
set_propagated_clock [get_clocks {clk clk_ctl}]
# Hold scan_en low, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports {scan_en}]
set_input_delay 0.0000 -clock [get_clocks {clk}] [get_ports -filter "direction == input" {reg_in_* replay_* mem_* drain_* axi_* rst_n ctl_rst_n scan_*}]
set_output_delay 0.0000 -clock [get_clocks {clk}] [all_outputs]
set_load -pin_load 4.0000 [all_outputs]
set_input_delay 380.0000 -clock [get_clocks {clk}] -max [get_ports {reg_in_vaild}]
