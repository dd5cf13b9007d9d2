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

# collect the sinks of the free-running clk leaves, flops and clock gates, with each leaf's
# latest arrival at SS
# A spare flop must load on every clock: behind a clock gate its next state would hang on its
# own unmatched output, which no equivalence proof can decide. A clock gate on such a leaf is a
# sink beside which a spare may hang.
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
set sinks {}
set leaf_latest {}
set flops_of_leaf {}
set flop_arrivals {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^(SDFH|ICG)} $master] || ![dict exists $start_places [$inst getName]]} {
        continue
    }
    set leaf [[$inst findITerm CLK] getNet]
    set root [clock_root $leaf]

    # Scan flops of a free-running leaf may take a spare ahead of them. A hop from a spare to a
    # flop behind a gate missed hold at FF by up to 58.5 ps, so flops behind gates take none.
    # Synchronizer stages are left out, so that each first stage still feeds only its second.
    if {[string match SDFH* $master] && $root eq "clk" && ![string match *_sync.* [$inst getName]]} {
        dict lappend flops_of_leaf [$leaf getName] $inst
    }
    if {$root ne "clk"} {
        continue
    }
    with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [$inst getName]/CLK]}
    if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "spare: no arrival of clk at [$inst getName]/CLK"
    }
    set middle [expr {($early + $late) / 2}]
    if {[string match SDFH* $master]} {
        lappend flop_arrivals $middle
    }
    if {![dict exists $leaf_latest [$leaf getName]] || $middle > [dict get $leaf_latest [$leaf getName]]} {
        dict set leaf_latest [$leaf getName] $middle
    }
    lappend sinks $inst
}
puts "spare: [llength $sinks] flops and clock gates on [dict size $leaf_latest] free-running clk leaves"

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# hang each spare flop on a free-running clk leaf and stitch it into the chain there
# A branch of wire to a far spare slows its whole leaf, by about 0.3 ps a um at SS in the first
# spare layout, whose long branches put clk skew 0.9 ps over its limit. So each spare takes the
# nearest sink whose leaf, with the wire of every spare on it, is foreseen within the skew limit
# of the earliest clock pin, less a margin for the estimate. The spare goes into the chain ahead of the nearest
# scan flop of that leaf, so that both ends of the new scan hop share a leaf, and the old hop into
# that flop now ends at the spare.
set wire_ps_per_um 0.3
set skew_limit_ps 80.0
set skew_margin_ps 8.0
set earliest [tcl::mathfunc::min {*}$flop_arrivals]
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            with_output_to_variable text {report_arrival -scene slow -digits 3 [get_pins [$iterm getName /]]}
            if {![regexp -line {^\(clk \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
                error "spare: no arrival of clk at [$iterm getName /]"
            }
            set earliest [expr {min($earliest, ($early + $late) / 2)}]
        }
    }
}
set latest_allowed [expr {$earliest + $skew_limit_ps - $skew_margin_ps}]
puts [format "spare: earliest flop or macro clock pin at %.1f ps, so a leaf may be foreseen at %.1f ps" $earliest \
    $latest_allowed]
set gained {}
set stitched {}
dict for {cluster members} $clusters {
    set flop [$block findInst spare_${cluster}_flop]
    set nearest ""
    foreach sink $sinks {
        set leaf [[[$sink findITerm CLK] getNet] getName]
        if {![dict exists $flops_of_leaf $leaf]} {
            continue
        }
        set gap [distance $flop $sink]
        set latest [expr {[dict get $leaf_latest $leaf] + ([dict exists $gained $leaf] ? [dict get $gained $leaf] : 0)
                          + $wire_ps_per_um * $gap / $dbu}]
        set fits [expr {$latest <= $latest_allowed}]
        if {$nearest eq "" || ($fits && (!$nearest_fits || $gap < $nearest_gap))
            || (!$fits && !$nearest_fits && $latest < $nearest_latest)} {
            set nearest $sink
            set nearest_gap $gap
            set nearest_latest $latest
            set nearest_fits $fits
            set nearest_leaf $leaf
        }
    }
    dict set gained $nearest_leaf [expr {([dict exists $gained $nearest_leaf] ? [dict get $gained $nearest_leaf] : 0)
                                         + $wire_ps_per_um * $nearest_gap / $dbu}]
    set partner ""
    foreach candidate [dict get $flops_of_leaf $nearest_leaf] {
        set gap [distance $flop $candidate]
        if {$partner eq "" || $gap < $partner_gap} {
            set partner $candidate
            set partner_gap $gap
        }
    }
    connect_pin [$flop findITerm CLK] [[$nearest findITerm CLK] getNet]
    connect_pin [$flop findITerm SE] [[$partner findITerm SE] getNet]
    connect_pin [$flop findITerm SI] [[$partner findITerm SI] getNet]
    set scan [odb::dbNet_create $block spare_${cluster}_scan]
    connect_pin [$flop findITerm QN] $scan
    connect_pin [$partner findITerm SI] $scan
    lappend stitched [$partner getName]
    puts [format "spare: spare_%s_flop on %s beside %s, %.1f um away, foreseen at %.1f ps, ahead of %s, %.1f um away" \
        $cluster $nearest_leaf [$nearest getName] [expr {double($nearest_gap) / $dbu}] $nearest_latest \
        [$partner getName] [expr {double($partner_gap) / $dbu}]]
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
