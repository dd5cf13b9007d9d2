# Garcinia-CTX routing

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]

# Leave scan_en free, as in the clock tree stage.
free_scan_enable

# route globally
# Keep a quarter of the tracks for pin access on M2 to M4. M5 to M7 need less, and they are
# all that crosses the bitmap in the middle of the control logic.
set_global_routing_layer_adjustment M2-M4 0.25
set_global_routing_layer_adjustment M5-M7 0.15
global_route -congestion_report_file $out_dir/congestion.rpt -verbose
estimate_parasitics -global_routing
report_slack "route: global"

# repair on the global routes, then update them
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin 5
set cell_area_before_hold [standard_cell_area]
hold_summary "route"
repair_timing -hold -hold_margin 10
set hold_area [expr {[standard_cell_area] - $cell_area_before_hold}]
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack "route: repaired"
puts [format "route: cell area %.0f um2, hold area added %.1f um2" [standard_cell_area] $hold_area]
write_db $out_dir/grt.odb

# Stop here when only the global routes are to be judged.
if {![info exists ::env(FLOW_GLOBAL_ONLY)] || !$::env(FLOW_GLOBAL_ONLY)} {
    # check antennas on the global routes
    # The technology LEF holds no antenna rules, so the check is expected to find nothing; any
    # net it does find is repaired with jumpers, since the library has no diode cell.
    if {[check_antennas]} {
        repair_antennas -jumper_only
    }

    # route in detail
    detailed_route -output_drc $out_dir/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    if {[file size $out_dir/route_drc.rpt] > 0} {
        error "route: the router left violations, see $out_dir/route_drc.rpt"
    }
    check_antennas

    # save the stage
    write_db $out_dir/routed.odb
    write_def $out_dir/routed.def
}
