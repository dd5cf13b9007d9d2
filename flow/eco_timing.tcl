# Garcinia-CTX timing ECO after a functional patch

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set dbu [$block getDbUnitsPerMicron]

# time the patched layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "eco timing: patched"
hold_summary "eco timing: patched"

# find the cells that the patch added
set added {}
set record [open $::env(ECO_RECORD)]
foreach line [split [read $record] \n] {
    if {[lindex $line 0] eq "added"} {
        dict set added [lindex $line 1] 1
    }
}
close $record

# hold every start cell as it is, so that repair works on the patch and adds cells
# Start cells keep their size and place. Repair may still buffer their nets.
set start_cells {}
set start_places {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $added $name] || [regexp {^(FILLER|TAPCELL)} [[$inst getMaster] getName]]} {
        continue
    }
    lappend start_cells $inst
    dict set start_places $name [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set_dont_touch [get_cells [lmap inst $start_cells { $inst getName }]]
puts "eco timing: [llength $start_cells] start cells held, [dict size $added] patch cells free"

# repair slew and load, then setup, then hold
set cell_area_before [standard_cell_area]
global_route -start_incremental
# Keep a tenth of each slew and load limit in hand, because sign-off extracts the routed wires
# afresh: without it one input of the patch ended 9 ps over its 320 ps limit.
repair_design -slew_margin 10 -cap_margin 10
report_slack "eco timing: design repaired"
# Only the cells of the patch and the repair's own are free to move, so the higher effort
# works on them alone.
set_effort high
repair_timing -setup -setup_margin 10
report_slack "eco timing: setup repaired"
set hold_area_before [standard_cell_area]
# Only ends that miss the margin are repaired. The start's ends already meet hold at sign-off,
# and padding every narrow one took 451 buffers without need.
repair_timing -hold -hold_margin 6 -hold_missed_only
set hold_area [expr {[standard_cell_area] - $hold_area_before}]
detailed_placement

# check that no start cell moved, then release them
unset_dont_touch [get_cells [lmap inst $start_cells { $inst getName }]]
foreach inst $start_cells {
    lassign [dict get $start_places [$inst getName]] x y orient status
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
        error "eco timing: start cell [$inst getName] moved"
    }
    $inst setPlacementStatus $status
}
check_placement -verbose

# route what repair changed
global_route -end_incremental
detailed_route -output_drc $out_dir/eco_timing_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
if {[file size $out_dir/eco_timing_drc.rpt] > 0} {
    error "eco timing: the router left violations, see $out_dir/eco_timing_drc.rpt"
}
check_antennas

# save the stage
write_db $out_dir/eco.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "eco timing: routed"
hold_summary "eco timing: routed"
puts [format "eco timing: cell area %.0f um2, %.1f um2 added, %.1f um2 of it for hold" [standard_cell_area] \
    [expr {[standard_cell_area] - $cell_area_before}] $hold_area]
