# Garcinia-CTX placement

set_routing_layers -signal $signal_layers -clock $clock_layers

# spread the cells with timing in view
global_placement -timing_driven -density $place_density

# give the slice registers and clock gates the same place in every tile
# Each copy goes to the mean of its eight places in the tile frame, measured from the outer
# edge of the tile, so that the east tiles mirror the west ones. Gates that synthesis wrote
# differ between slices and stay where the placer put them, inside the fence.
set tile_edges {}
foreach inst $macros {
    if {[regexp {gen_slice\\?\[([0-9]+)\\?\]} [$inst getName] -> index]} {
        set box [$inst getBBox]
        set tile [expr {$index / 2}]
        set side [expr {$index < 8 ? "west" : "east"}]
        set edge [expr {$side eq "west" ? [$box xMin] : [$box xMax]}]
        if {[dict exists $tile_edges $tile]} {
            set edge [expr {$side eq "west" ? min($edge, [lindex [dict get $tile_edges $tile] 1])
                                             : max($edge, [lindex [dict get $tile_edges $tile] 1])}]
        }
        dict set tile_edges $tile [list $side $edge [$box yMin]]
    }
}
set row [lindex [$block getRows] 0]
set site_step [[$row getSite] getWidth]
set row_step [[$row getSite] getHeight]
set copies {}
foreach inst [$block getInsts] {
    if {![regexp {^gen_slice\\?\[([0-9]+)\\?\]\.u_slice\.(.*)$} [$inst getName] -> index cell]
        || [[$inst getMaster] isBlock]} {
        continue
    }
    lassign [dict get $tile_edges [expr {$index / 2}]] side edge bottom
    set box [$inst getBBox]
    set middle_x [expr {([$box xMin] + [$box xMax]) / 2}]
    set frame_x [expr {$side eq "west" ? $middle_x - $edge : $edge - $middle_x}]
    set frame_y [expr {([$box yMin] + [$box yMax]) / 2 - $bottom}]
    dict lappend copies "[expr {$index % 2}] $cell" [list $inst $side $edge $bottom $frame_x $frame_y]
}
dict for {key members} $copies {
    set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 4 }]] / [llength $members]}]
    set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 5 }]] / [llength $members]}]
    foreach member $members {
        lassign $member inst side edge bottom
        set box [$inst getBBox]
        set middle_x [expr {$side eq "west" ? $edge + $mean_x : $edge - $mean_x}]
        set x [expr {round(($middle_x - [$box getDX] / 2.0) / $site_step) * $site_step}]
        set y [expr {round(($bottom + $mean_y - [$box getDY] / 2.0) / $row_step) * $row_step}]
        $inst setLocation $x $y
    }
}
puts "place: [dict size $copies] slice cells of a tile copied to every tile"

# stitch the scan chains by location; the pins stay at their recorded places
source [file dirname [info script]]/scan_stitch.tcl

# buffer the ports and repair slew, load and fanout
buffer_ports -inputs -outputs

# buffer scan_en too, which the functional SDC holds at 0, so that buffer_ports passes it over
# With FLOW_SCAN_ENABLE_BUFFER set, the shift mode times scan_en as a switching input, and such
# a port must drive a single buffer.
if {[info exists ::env(FLOW_SCAN_ENABLE_BUFFER)] && $::env(FLOW_SCAN_ENABLE_BUFFER)} {
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets -of_objects [get_ports scan_en]] \
        -buffer_name input_scan_en -net_name scan_en_buffered
}
estimate_parasitics -placement
repair_design -case_ports

# legalize
detailed_placement

# repair the setup misses that the placer's own buffering leaves
# Its rebuffering can string weak inverters on a long wire (INVx1 into 15 fF on the read bus),
# which a single repair pass mends.
estimate_parasitics -placement
repair_timing -setup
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
