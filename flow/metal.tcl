# Garcinia-CTX metal-only patch

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]

# read the patch
source $::env(METAL_PATCH)
puts "metal: [llength $metal_connections] connections on [llength $metal_spares] spare cells,\
    routed up to $metal_top_layer"

# keep the global routes of the touched nets below the held layers
set_routing_layers -signal M2-$metal_top_layer

# record the start cells and nets
global_route -start_incremental
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set start_nets [llength [$block getNets]]
puts "metal: [dict size $start_places] start cells, $start_nets start nets"

# move each pin to its new net, noting every net whose pins change
set touched_nets {}
set moved_pins {}
foreach connection $metal_connections {
    lassign $connection inst_name pin_name net_name
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
        error "metal: no instance $inst_name"
    }
    set iterm [$inst findITerm $pin_name]
    if {$iterm eq "NULL"} {
        error "metal: no pin $pin_name on $inst_name"
    }
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $net_name]
        puts "metal: new net $net_name"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        if {[$old getName] eq $net_name} {
            continue
        }
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets $net_name 1
    lappend moved_pins [list $inst_name $pin_name [expr {$old eq "NULL" ? "none" : [$old getName]}] $net_name]
}
puts "metal: [llength $moved_pins] pins moved, [dict size $touched_nets] nets touched"

# route the touched nets within the planned layers, with every other net held
# Wires of the nets whose pins changed are removed and rebuilt from the incremental global routes.
# Every other net is kept out of the router's reach, so that no neighbour and no held layer moves.
set rerouted 0
foreach net [$block getNets] {
    if {[$net isSpecial]} {
        continue
    }
    if {[dict exists $touched_nets [$net getName]]} {
        if {[set wire [$net getWire]] ne "NULL"} {
            odb::dbWire_destroy $wire
        }
        incr rerouted
    } else {
        $net setDoNotTouch 1
    }
}
puts "metal: $rerouted nets to route"
global_route -end_incremental -guide_file $out_dir/metal.guide

# hold every other net as a special net while the touched nets are routed below the held layers
# A regular net, even under dont_touch, is moved to make way, and the router routes a regular net
# anew where its wire lies above the top layer. It takes a guide's layers as a hint only, so the
# top layer itself must be lowered.
set held_nets {}
foreach net [$block getNets] {
    if {![$net isSpecial] && ![dict exists $touched_nets [$net getName]]} {
        $net setSpecial
        lappend held_nets $net
    }
}
puts "metal: [llength $held_nets] nets held as special nets while routing"
detailed_route -output_drc $out_dir/metal_drc.rpt -bottom_routing_layer M2 -top_routing_layer $metal_top_layer \
    -no_timing
foreach net $held_nets {
    $net clearSpecial
}
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
if {[file exists $out_dir/metal_drc.rpt] && [file size $out_dir/metal_drc.rpt] > 0} {
    error "metal: the router left violations, see $out_dir/metal_drc.rpt"
}

# check the whole layout with every net regular again and the design's layers
file delete $out_dir/metal_check.rpt
detailed_route -check_only -output_drc $out_dir/metal_check.rpt -bottom_routing_layer M2 -top_routing_layer M7
if {![file exists $out_dir/metal_check.rpt] || [file size $out_dir/metal_check.rpt] > 0} {
    error "metal: the routing check found violations, see $out_dir/metal_check.rpt"
}
puts "metal: the routing check of the whole layout found no violation"
check_antennas


# check that no cell was added, removed, resized or moved
set changed 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $start_places $name]} {
        puts "metal: cell $name was added"
        incr changed
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne [dict get $start_places $name]} {
        puts "metal: cell $name was resized or moved"
        incr changed
    }
}
if {$changed || [llength [$block getInsts]] != [dict size $start_places]} {
    error "metal: the base layers changed"
}
puts "metal: every start cell kept its master, place and orientation"

# trace the chains again, which must equal release 1.2's
source [file dirname [info script]]/scan_trace.tcl
write_scan_chains $out_dir/scan_chains.txt "metal"

# record the change
set record [open $out_dir/metal_record.txt w]
foreach name $metal_registers {
    puts $record "register $name"
}
foreach entry $metal_spares {
    puts $record "used [lindex $entry 0] [lindex $entry 1]"
}
puts $record "holds $metal_holds"
puts $record "top $metal_top_layer"
foreach entry $moved_pins {
    puts $record "moved [join $entry]"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $record "net $name"
}
close $record

# save the layout before any extraction, which drops the router's patches
write_def $out_dir/final.def
write_db $out_dir/final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v

# time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "metal: routed"
hold_summary "metal: routed"
set report_file $out_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -through [get_nets metal_skip_clear_n] >> $report_file
report_checks -path_delay min -corner fast -through [get_nets metal_skip_clear_n] >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
