# Garcinia-CTX scan shift mode, scan_en timed

# shift clock
set shift_period 10000
create_clock -name clk -period $shift_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control clock
# scan_en opens the divider gate, so in shift the control clock passes every clk pulse.
create_generated_clock -name clk_ctl -source [get_ports clk] -divide_by 1 \
    [get_pins u_clocks.u_ctl_gate.u_cell/GCLK]
set_clock_uncertainty -setup 28 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival clk_ctl]
set port_budget [expr {$shift_period * 0.4}]

# AXI4-Lite on the control clock
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports axi_* -filter "direction == output"]
set_input_delay {*}$ctl_outside -max $port_budget $axi_inputs
set_input_delay {*}$ctl_outside -min 0 $axi_inputs
set_output_delay {*}$ctl_outside -max $port_budget $axi_outputs
set_output_delay {*}$ctl_outside -min 0 $axi_outputs

# every other port on the main clock
# scan_en is timed here like any other input, to the select pin of every scan flop and the test
# enable of every clock gate, within the 6 ns that the port budget leaves of the shift period.
set clocked_inputs [get_ports -filter "direction == input" {reg_in_* replay_* mem_* drain_* rst_n ctl_rst_n scan_en scan_in[*]}]
set clocked_outputs [get_ports -filter "direction == output" {reg_in_* replay_* mem_* drain_* ctl_phase scan_out[*]}]
set_input_delay {*}$clk_outside -max $port_budget $clocked_inputs
set_input_delay {*}$clk_outside -min 0 $clocked_inputs
set_output_delay {*}$clk_outside -max $port_budget $clocked_outputs
set_output_delay {*}$clk_outside -min 0 $clocked_outputs

# resets
# rst_n and ctl_rst_n are asynchronous and enter two-flop synchronizers, so the wire to the
# first stage is bounded to one clk period instead of being timed against the clock.
set_max_delay -ignore_clock_latency $shift_period -from [get_ports {rst_n ctl_rst_n}]
# Hold has no meaning for these asynchronous inputs.
set_false_path -hold -from [get_ports {rst_n ctl_rst_n}]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# macros with typical views only
set macro_cells [get_lib_cells {*/fakeram7_256x34 */fakeram7_64x28 */fakeregfile_64x64 */fakeram7_64x256}]
set_timing_derate -early -cell_delay 0.90 $macro_cells
set_timing_derate -late -cell_delay 1.10 $macro_cells
