# Garcinia-CTX functional mode, 1.2 GHz grade

# main clock
set clk_period 833
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# control clock
# The divider gate passes the first of every two clk pulses, so clk_ctl is high for half a
# clk period and rises on every second clk edge. Paths between the clocks keep the default
# single-period setup and same-edge hold.
create_generated_clock -name clk_ctl -source [get_ports clk] -edges {1 2 5} \
    [get_pins u_clocks.u_ctl_gate.u_cell/GCLK]
set_clock_uncertainty -setup 28 [get_clocks clk_ctl]
set_clock_uncertainty -hold 8 [get_clocks clk_ctl]

# Hold scan_en low, because scan shift is timed in its own mode.
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs]
set_load 4 [all_outputs]

# budgets from the mean register clock arrival
source /opt/signoff/sdc.tcl
set clk_outside [at_mean_arrival clk]
set ctl_outside [at_mean_arrival clk_ctl]

# register intake and replay
set intake_inputs [get_ports {reg_in_valid reg_in_addr[*] reg_in_data[*] replay_ready}]
set intake_outputs [get_ports {reg_in_ready replay_valid replay_addr[*] replay_data[*]}]
set_input_delay {*}$clk_outside -max 380 $intake_inputs
set_input_delay {*}$clk_outside -min 0 $intake_inputs
set_output_delay {*}$clk_outside -max 380 $intake_outputs
set_output_delay {*}$clk_outside -min 0 $intake_outputs

# memory client
set memory_inputs [get_ports {mem_wr_ready mem_rd_ready mem_rsp_valid mem_rsp_data[*]}]
set memory_outputs [get_ports {mem_wr_valid mem_wr_addr[*] mem_wr_data[*] mem_rd_valid mem_rd_addr[*] mem_rsp_ready}]
set_input_delay {*}$clk_outside -max 470 $memory_inputs
set_input_delay {*}$clk_outside -min 0 $memory_inputs
set_output_delay {*}$clk_outside -max 470 $memory_outputs
set_output_delay {*}$clk_outside -min 0 $memory_outputs

# drain pairs
set_input_delay {*}$clk_outside -max 510 [get_ports drain_ack[*]]
set_input_delay {*}$clk_outside -min 0 [get_ports drain_ack[*]]
set_output_delay {*}$clk_outside -max 510 [get_ports drain_req[*]]
set_output_delay {*}$clk_outside -min 0 [get_ports drain_req[*]]

# AXI4-Lite on the control clock
set axi_inputs [get_ports {axi_awvalid axi_awaddr[*] axi_wvalid axi_wdata[*] axi_wstrb[*] axi_bready axi_arvalid axi_araddr[*] axi_rready}]
set axi_outputs [get_ports {axi_awready axi_wready axi_bvalid axi_bresp[*] axi_arready axi_rvalid axi_rdata[*] axi_rresp[*]}]
set_input_delay {*}$ctl_outside -max 850 $axi_inputs
set_input_delay {*}$ctl_outside -min 0 $axi_inputs
set_output_delay {*}$ctl_outside -max 850 $axi_outputs
set_output_delay {*}$ctl_outside -min 0 $axi_outputs

# control phase, resets and scan ports at half the period
set half_inputs [get_ports {rst_n ctl_rst_n scan_en scan_in[*]}]
set half_outputs [get_ports {ctl_phase scan_out[*]}]
set_input_delay {*}$clk_outside -max [expr {$clk_period * 0.5}] $half_inputs
set_input_delay {*}$clk_outside -min 0 $half_inputs
set_output_delay {*}$clk_outside -max [expr {$clk_period * 0.5}] $half_outputs
set_output_delay {*}$clk_outside -min 0 $half_outputs

# resets
# rst_n and ctl_rst_n are asynchronous and enter two-flop synchronizers, so the wire to the
# first stage is bounded to one clk period instead of being timed against the clock.
set_max_delay -ignore_clock_latency $clk_period -from [get_ports {rst_n ctl_rst_n}]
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
