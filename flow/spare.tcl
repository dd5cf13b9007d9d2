# Garcinia-CTX spare cells

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]
unset_case_analysis [get_ports scan_en]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# read the planned cells
source $::env(SPARE_CELLS)
puts "spare: [llength $spare_cells] planned cells"

# record the start cells and nets
remove_fillers
global_route -start_incremental
set start_places {}
foreach inst [$block getInsts] {
    dict set start_places [$inst getName] [list {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
set start_nets {}
foreach net [$block getNets] {
    dict set start_nets [$net getName] 1
}
puts "spare: [dict size $start_places] start cells locked, [dict size $start_nets] start nets"

# note every net whose pins change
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

# create the cells at their planned sites
# Cells in a tile channel join that tile's group, since the channel's region keeps other cells out.
set clusters {}
set orients {N R0 FS MX FN MY S R180}
foreach entry $spare_cells {
    lassign $entry name master x y orient region
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spare: cannot create $name of $master"
    }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    if {$region ne ""} {
        set group [$block findGroup $region]
        if {$group eq "NULL"} {
            error "spare: no group $region for $name"
        }
        $group addInst $inst
    }
    regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role
    dict lappend clusters $cluster $inst
}
puts "spare: [dict size $clusters] clusters created"

# check that the planned sites are legal and free
detailed_placement
foreach entry $spare_cells {
    lassign $entry name master x y orient
    set inst [$block findInst $name]
    if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y [dict get $orients $orient]]} {
        error "spare: $name moved from its planned site in legalization"
    }
}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $start_places $name]} {
        lassign [dict get $start_places $name] x y orient status
        if {[list {*}[$inst getLocation] [$inst getOrient]] ne [list $x $y $orient]} {
            error "spare: start cell $name moved in legalization"
        }
        $inst setPlacementStatus $status
    }
}
check_placement -verbose

# tie the logic inputs and the flop's D low through the cluster's tie cell
dict for {cluster members} $clusters {
    set tie [$block findInst spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    connect_pin [$tie findITerm L] $low
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                connect_pin $iterm $low
            }
        }
    }
}

# collect the sinks of clk, and the chain of each start flop
# Flops of clk_ctl and synchronizer stages are left out, so that each first stage still feeds
# only its second. A leaf may sit behind a clock gate, as its neighbours do.
set ctl_sinks {}
foreach pin [all_registers -clock [get_clocks clk_ctl] -edge_triggered -clock_pins] {
    dict set ctl_sinks [get_full_name [$pin instance]] 1
}
set sinks {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]] || ![dict exists $start_places [$inst getName]]
        || [string match *_sync.* [$inst getName]] || [dict exists $ctl_sinks [$inst getName]]} {
        continue
    }
    lappend sinks $inst
}
puts "spare: [llength $sinks] start flops of clk, [dict size $ctl_sinks] of clk_ctl left out"

# find the root of a clock leaf: the clk port, or the clock gate that drives it
proc clock_root {net} {
    while {1} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [driver_of $net]
        if {$driver eq ""} {
            return "none"
        }
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
}

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# hang each spare flop on the clk leaf of its nearest sink and stitch it into the chain there
# The nearest leaf keeps the new branch short: spares hung on free-running leaves alone stood up
# to 64.5 um from them and put 19 ps on those leaves' arrivals. The spare goes into the chain
# ahead of that sink, so that both ends of the new scan hop share a leaf and the old hop into the
# sink now ends at the spare.
set stitched {}
dict for {cluster members} $clusters {
    set flop [$block findInst spare_${cluster}_flop]
    set nearest ""
    foreach sink $sinks {
        set gap [distance $flop $sink]
        if {$nearest eq "" || $gap < $nearest_gap} {
            set nearest $sink
            set nearest_gap $gap
        }
    }
    connect_pin [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
    connect_pin [$flop findITerm SE] [[$nearest findITerm SE] getNet]
    connect_pin [$flop findITerm SI] [[$nearest findITerm SI] getNet]
    set scan [odb::dbNet_create $block spare_${cluster}_scan]
    connect_pin [$flop findITerm QN] $scan
    connect_pin [$nearest findITerm SI] $scan
    lappend stitched [$nearest getName]
    set leaf [[$flop findITerm CLK] getNet]
    puts [format "spare: spare_%s_flop on %s from %s, ahead of %s, %.1f um away" $cluster [$leaf getName] \
        [clock_root $leaf] [$nearest getName] [expr {double($nearest_gap) / $dbu}]]
}

# trace the chains again
source [file dirname [info script]]/scan_trace.tcl
write_scan_chains $out_dir/scan_chains.txt "spare"

# connect the supplies of the new cells
global_connect

# route the touched nets with every other net held
# Wires of the nets whose pins changed are removed and rebuilt from the incremental global routes.
# Every other net is kept out of the router's reach, so that no neighbour or clock wire moves.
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
puts "spare: $rerouted nets to route, [expr {[dict size $touched_nets] - $rerouted}] touched nets skipped"
global_route -end_incremental
detailed_route -output_drc $out_dir/spare_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7
foreach net [$block getNets] {
    $net setDoNotTouch 0
}
if {[file size $out_dir/spare_drc.rpt] > 0} {
    error "spare: the router left violations, see $out_dir/spare_drc.rpt"
}
check_antennas

# record the change
set record [open $out_dir/spare_record.txt w]
foreach entry $spare_cells {
    puts $record "added [lindex $entry 0] [lindex $entry 1]"
}
foreach name $stitched {
    puts $record "stitched $name"
}
foreach name [lsort [dict keys $touched_nets]] {
    puts $record "net $name"
}
close $record

# save the stage
write_db $out_dir/spare.odb
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "spare: routed"
hold_summary "spare: routed"
