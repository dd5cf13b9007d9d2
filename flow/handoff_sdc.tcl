# Garcinia-CTX hand-off constraints

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]

# time the routed wires
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing

# Read the mode's constraints again, so that the port budgets count from the arrivals of the
# routed tree at both corners rather than from the estimate made while the file was first read.
read_sdc $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
report_slack "handoff sdc [file tail $::env(FLOW_SDC)]"

# write the constraints as the timer holds them
write_sdc -digits 4 $::env(HANDOFF_SDC)
puts "handoff sdc: [file tail $::env(FLOW_SDC)] written to $::env(HANDOFF_SDC)"
