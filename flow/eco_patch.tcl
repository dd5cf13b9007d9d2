# Garcinia-CTX functional ECO

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# read the patch
source $::env(ECO_PATCH)
puts "eco patch: [llength $eco_cells] cells, [llength $eco_nets] nets, [llength $eco_endpoints] start pins to reconnect"

# record the start cells and their places
# Global routing starts here, so that it follows every edit of the patch.
remove_fillers
global_route -start_incremental
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco patch: [dict size $start_places] start cells"

# note every net whose pins change, so that its wires are redone
set touched_nets {}
proc connect_pin {iterm net} {
    global touched_nets
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        dict set touched_nets [$old getName] 1
        $iterm disconnect
    }
    $iterm connect $net
    dict set touched_nets [$net getName] 1
}

# give a name as the database holds it, with the brackets of a register name escaped
proc db_name {name} {
    return [string map {\\\[ \\\[ \\\] \\\] [ \\\[ ] \\\]} $name]
}

# find the start layout's net that a patch reference names
proc patch_net {reference} {
    global block
    lassign $reference kind name pin
    switch $kind {
        new {
            set net [$block findNet $name]
        }
        pin {
            set inst [$block findInst [db_name $name]]
            if {$inst eq "NULL"} {
                error "eco patch: start cell $name is missing"
            }
            set net [[$inst findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "eco patch: reference $reference not understood"
        }
    }
    if {$net eq "NULL"} {
        error "eco patch: reference $reference has no net"
    }
    return $net
}

# create the nets and cells
foreach name $eco_nets {
    odb::dbNet_create $block $name
}
set new_insts {}
set new_flops {}
foreach entry $eco_cells {
    lassign $entry name master
    # Flops of the patch are scan flops of the same drive and threshold, as in the start.
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(L|R|SL)$} $master -> drive flavor]} {
        set master SDFHx${drive}_ASAP7_75t_$flavor
    }
    set inst [odb::dbInst_create $block [$db findMaster $master] [db_name $name]]
    if {$inst eq "NULL"} {
        error "eco patch: cannot create $name of $master"
    }
    lappend new_insts $inst
    if {[string match SDFH* $master]} {
        lappend new_flops $inst
    }
}

# wire the cells of the patch
foreach entry $eco_connections {
    lassign $entry name pin reference
    connect_pin [[$block findInst [db_name $name]] findITerm $pin] [patch_net $reference]
}

# move the start pins onto the patch
set old_nets {}
foreach entry $eco_endpoints {
    lassign $entry name pin reference
    set iterm [[$block findInst [db_name $name]] findITerm $pin]
    lappend old_nets [$iterm getNet]
    connect_pin $iterm [patch_net $reference]
}

# remove the start cells that drive nothing now
# A cell is dead when none of its outputs has a load. Sequential cells, macros and the clock
# tree are never removed here.
set removed {}
set work {}
foreach net $old_nets {
    if {[set driver [driver_of $net]] ne ""} {
        lappend work [[$driver getInst] getName]
    }
}
while {[llength $work]} {
    set inst [$block findInst [lindex $work 0]]
    set work [lrange $work 1 end]
    if {$inst eq "NULL"} {
        continue
    }
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(SDF|DFF|ICG|TAPCELL)} [$master getName]]} {
        continue
    }
    set loaded 0
    set inputs {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$iterm getSigType] in {POWER GROUND}} {
            continue
        }
        if {[$iterm isOutputSignal]} {
            if {[llength [$net getBTerms]]} {
                set loaded 1
            }
            foreach load [$net getITerms] {
                if {[$load isInputSignal]} {
                    set loaded 1
                }
            }
        } else {
            lappend inputs $net
        }
    }
    if {$loaded} {
        continue
    }
    dict set removed [$inst getName] [[$inst getMaster] getName]
    set outputs {}
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend outputs [$iterm getNet]
        }
    }
    odb::dbInst_destroy $inst
    foreach net $outputs {
        dict set touched_nets [$net getName] 1
        if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
            odb::dbNet_destroy $net
        }
    }
    foreach net $inputs {
        dict set touched_nets [$net getName] 1
        if {[set driver [driver_of $net]] ne ""} {
            lappend work [[$driver getInst] getName]
        }
    }
}
puts "eco patch: [dict size $removed] start cells removed as dead"

# place each new cell where its start neighbours are
# Cells that meet only other new cells take their place from those, so a few rounds settle it.
set places {}
for {set round 0} {$round < 8} {incr round} {
    foreach inst $new_insts {
        set xs {}
        set ys {}
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$iterm getMTerm] eq "NULL"
                || [[$iterm getMTerm] getName] in {SE SI CLK}} {
                continue
            }
            foreach other [$net getITerms] {
                set other_inst [$other getInst]
                if {$other_inst eq $inst} {
                    continue
                }
                if {[dict exists $start_places [$other_inst getName]]} {
                    lassign [$other_inst getLocation] x y
                } elseif {[dict exists $places [$other_inst getName]]} {
                    lassign [dict get $places [$other_inst getName]] x y
                } else {
                    continue
                }
                lappend xs $x
                lappend ys $y
            }
        }
        if {[llength $xs]} {
            dict set places [$inst getName] [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
                [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
        }
    }
}
foreach inst $new_insts {
    if {![dict exists $places [$inst getName]]} {
        error "eco patch: no place found for [$inst getName]"
    }
    $inst setLocation {*}[dict get $places [$inst getName]]
    $inst setPlacementStatus PLACED
}

# legalize the new cells with every start cell locked
proc legalize_new_cells {} {
    global block start_places
    foreach inst [$block getInsts] {
        if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    detailed_placement
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $start_places $name]} {
            continue
        }
        lassign [dict get $start_places $name] x y orient status
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            error "eco patch: start cell $name moved in legalization"
        }
        $inst setPlacementStatus $status
    }
}
legalize_new_cells

# spread the new cells by timing, around the locked start
# The centres of their neighbours are only a first guess: timing-driven placement then pulls
# each cone toward the paths that it serves, and legalization settles it.
foreach inst [$block getInsts] {
    if {[dict exists $start_places [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
global_placement -incremental -timing_driven -density 0.9 -skip_io
legalize_new_cells
check_placement -verbose
set moved 0
foreach inst $new_insts {
    lassign [dict get $places [$inst getName]] x y
    lassign [$inst getLocation] placed_x placed_y
    set moved [expr {max($moved, abs($placed_x - $x) + abs($placed_y - $y))}]
}
puts [format "eco patch: %d new cells placed, at most %.1f um from the centre of their neighbours" \
    [llength $new_insts] [expr {double($moved) / $dbu}]]

# find the clock root of every start flop
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return "port [$bterm getName]"
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return ""
        }
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            return "pin [$inst getName] [[$driver getMTerm] getName]"
        }
        set net [[$inst findITerm A] getNet]
    }
}
set start_flops {}
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [dict exists $start_places [$inst getName]]} {
        lappend start_flops $inst
    }
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# hang each new flop on a clock leaf of its own clock, beside a flop of that leaf
# A leaf is chosen by its distance plus a price on the load that it gains, 1 um for each percent
# of its sinks, so that the new flops spread over the leaves and each arrival stays near that of
# the tree. The new flop then moves next to the chosen sink, where the leaf wire already runs,
# and legalization settles it.
set load_price_um 100.0
set leaves {}
foreach flop $start_flops {
    set leaf [[$flop findITerm CLK] getNet]
    if {![dict exists $leaves [$leaf getName]]} {
        dict set leaves [$leaf getName] root [clock_root $leaf]
        dict set leaves [$leaf getName] sinks {}
    }
    dict with leaves [$leaf getName] {
        lappend sinks $flop
    }
}
set gained {}
dict for {leaf fields} $leaves {
    dict set gained $leaf 0
}
set hung {}
foreach entry $eco_flops {
    lassign $entry name kind where
    set inst [$block findInst [db_name $name]]
    set root [expr {$kind eq "port" ? "port $where" : "pin [lindex $where 0] [lindex $where 1]"}]
    set nearest ""
    dict for {leaf fields} $leaves {
        if {[dict get $fields root] ne $root} {
            continue
        }
        set sinks [dict get $fields sinks]
        set price [expr {$load_price_um * $dbu * ([dict get $gained $leaf] + 1) / [llength $sinks]}]
        foreach flop $sinks {
            set gap [distance $inst $flop]
            if {$nearest eq "" || $gap + $price < $nearest_cost} {
                set nearest $flop
                set nearest_gap $gap
                set nearest_cost [expr {$gap + $price}]
                set nearest_leaf $leaf
            }
        }
    }
    if {$nearest eq ""} {
        error "eco patch: no clock leaf of $root for $name"
    }
    dict incr gained $nearest_leaf
    lappend hung [list $inst $nearest $nearest_gap]
    $inst setLocation {*}[$nearest getLocation]
}
legalize_new_cells
check_placement -verbose
foreach entry $hung {
    lassign $entry inst nearest gap
    connect_pin [$inst findITerm CLK] [[$nearest findITerm CLK] getNet]
    connect_pin [$inst findITerm SE] [[$nearest findITerm SE] getNet]
    puts [format "eco patch: %s on the clock leaf %s beside %s, moved %.1f um from its placement" [$inst getName] \
        [[[$nearest findITerm CLK] getNet] getName] [$nearest getName] [expr {double($gap) / $dbu}]]
}

# stitch each new flop into the chain ahead of its nearest start flop on the same clock leaf
# Both ends of each new scan hop then share a leaf, so the hops need no hold repair. The stages
# of the reset synchronizers are passed over, so that each first stage still feeds only its
# second stage.
foreach inst $new_flops {
    set leaf [[$inst findITerm CLK] getNet]
    set nearest ""
    foreach flop $start_flops {
        if {[string match *_sync.* [$flop getName]]} {
            continue
        }
        set gap [distance $inst $flop]
        if {[[$flop findITerm CLK] getNet] ne $leaf} {
            set gap [expr {$gap + 1000 * $dbu}]
        }
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $flop
            set nearest_gap $gap
        }
    }
    set scan_in [[$nearest findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    if {$output eq "NULL"} {
        set output [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $output
    }
    connect_pin [$inst findITerm SI] $scan_in
    connect_pin [$nearest findITerm SI] $output
    puts "eco patch: [$inst getName] stitched ahead of [$nearest getName]"
}

# trace the chains again from their scan inputs
proc next_flop {net} {
    # Search through buffers and inverter pairs, since a QN net may feed functional buffers
    # beside the hold buffers of the scan path, and timing repair rebuffers with inverters.
    set found {}
    set nets [list $net]
    set seen 0
    while {[llength $nets] && [incr seen] < 256} {
        set net [lindex $nets 0]
        set nets [lrange $nets 1 end]
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
                lappend found [list port [$bterm getName]]
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
                lappend found [list flop $inst]
            } elseif {[regexp {^(BUF|HB|INV)} $master]} {
                foreach pin [$inst getITerms] {
                    if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
                        lappend nets [$pin getNet]
                    }
                }
            }
        }
    }
    if {[llength $found] != 1} {
        return ""
    }
    return [lindex $found 0]
}
set chain_file [open $out_dir/scan_chains.txt w]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set members {}
    while {1} {
        set step [next_flop $net]
        if {$step eq ""} {
            error "eco patch: chain $chain breaks after [llength $members] flops"
        }
        lassign $step kind object
        if {$kind eq "port"} {
            if {$object ne "scan_out\[$chain\]"} {
                error "eco patch: chain $chain ends on $object"
            }
            break
        }
        lappend members $object
        set net [[$object findITerm QN] getNet]
    }
    puts $chain_file "$chain [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    puts "eco patch: chain $chain has [llength $members] flops"
}
close $chain_file

# connect the supplies of the new cells
global_connect

# route the changed nets again
# Wires of every net whose pins changed are removed, and the router rebuilds them from the
# incremental global routes.
set rerouted 0
foreach name [dict keys $touched_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "eco patch: $rerouted nets to route again"
global_route -end_incremental
detailed_route -output_drc $out_dir/patch_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
if {[file size $out_dir/patch_drc.rpt] > 0} {
    error "eco patch: the router left violations, see $out_dir/patch_drc.rpt"
}
check_antennas

# record the change
set record [open $out_dir/patch_cells.txt w]
foreach inst $new_insts {
    puts $record "added [$inst getName] [[$inst getMaster] getName]"
}
dict for {name master} $removed {
    puts $record "removed $name $master"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $record "net $name"
}
close $record

# save the stage
write_db $out_dir/patched.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "eco patch: routed"
