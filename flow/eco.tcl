# Garcinia-CTX timing ECO

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]
free_scan_enable

# time the routed layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "eco: routed"
hold_summary "eco: routed"

# repair only what misses, with every placed cell held where it stands
# Hold is aimed a little past zero, because sign-off extracts the wires afresh.
set setup_margin 2
set hold_margin 4
set setup_slack [sta::worst_slack -max -corner slow]
set hold_slack [sta::worst_slack -min -corner fast]
if {$setup_slack < 0 || $hold_slack < $hold_margin} {
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    set cell_area_before [standard_cell_area]
    global_route -start_incremental
    if {$setup_slack < 0} {
        repair_timing -setup -setup_margin $setup_margin -skip_cell_moves
    }
    repair_timing -hold -hold_margin $hold_margin -skip_cell_moves
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    global_route -end_incremental
    detailed_route -output_drc $out_dir/eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
    if {[file size $out_dir/eco_drc.rpt] > 0} {
        error "eco: the router left violations, see $out_dir/eco_drc.rpt"
    }
    check_antennas
    write_db $out_dir/eco.odb
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
    report_slack "eco: repaired"
    puts [format "eco: cell area %.0f um2, %.1f um2 added" [standard_cell_area] \
        [expr {[standard_cell_area] - $cell_area_before}]]
} else {
    puts "eco: nothing to repair"
    write_db $out_dir/eco.odb
}
