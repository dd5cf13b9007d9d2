# Garcinia-CTX placement

set_routing_layers -signal $signal_layers -clock $clock_layers

# spread the cells with timing in view
global_placement -timing_driven -density $place_density

# stitch the scan chains by location, then place the pins again by the cells behind them
source [file dirname [info script]]/scan_stitch.tcl
source [file dirname [info script]]/pins.tcl

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# legalize
detailed_placement
check_placement -verbose

# report timing at the slow corner in the functional mode
estimate_parasitics -placement
set report_file $out_dir/placed_timing.rpt
report_worst_slack -max > $report_file
report_tns >> $report_file
report_design_area >> $report_file
report_checks -path_delay max -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -group_path_count 10 -fields {slew cap fanout} >> $report_file

# count the cells by threshold, taps aside
set flavors {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
    if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavor]
        && ![string match TAPCELL* [[$inst getMaster] getName]]} {
        dict incr flavors $flavor
    }
}
set cell_count [tcl::mathop::+ {*}[dict values $flavors]]
set flavor_line [format "place: %d cells, LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $cell_count \
    {*}[lmap flavor {L R SL} { expr {100.0 * [dict get $flavors $flavor] / $cell_count} }]]
puts $flavor_line
set report [open $report_file a]
puts $report $flavor_line
close $report
puts [format "place: worst slack %.1f ps, total negative slack %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
