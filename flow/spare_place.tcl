# Garcinia-CTX spare cells before the clock tree

source [file dirname [info script]]/corners.tcl
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# read the planned cells
source $::env(SPARE_CELLS)
puts "spare place: [llength $spare_cells] planned cells"

# create the cells at their planned sites
# They are fixed, so that the tree and the repairs place their buffers around them. Cells in a
# tile channel join that tile's group, since the channel's region keeps other cells out.
set clusters {}
set orients {N R0 FS MX FN MY S R180}
foreach entry $spare_cells {
    lassign $entry name master x y orient region
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "spare place: cannot create $name of $master"
    }
    $inst setOrient [dict get $orients $orient]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    if {$region ne ""} {
        set group [$block findGroup $region]
        if {$group eq "NULL"} {
            error "spare place: no group $region for $name"
        }
        $group addInst $inst
    }
    regexp {^spare_([0-9]+)_(.*)$} $name -> cluster role
    dict lappend clusters $cluster $inst
}
puts "spare place: [dict size $clusters] clusters created"

# check that the planned sites are legal and free
detailed_placement
check_placement -verbose

# tie the logic inputs and the flop's D low through the cluster's tie cell
# Only the logic cells are held against repair. A held flop would stop the tree builder.
dict for {cluster members} $clusters {
    set tie [$block findInst spare_${cluster}_tie]
    set low [odb::dbNet_create $block spare_${cluster}_lo]
    [$tie findITerm L] connect $low
    foreach inst $members {
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni {CLK SE SI}} {
                $iterm connect $low
            }
        }
        if {![string match *_flop [$inst getName]]} {
            set_dont_touch [get_cells [$inst getName]]
        }
    }
    set_dont_touch [get_nets spare_${cluster}_lo]
}

# find the free-running clk net and the scan flops on it
# Before the tree every flop that no clock gate feeds hangs on the net of the clk port, so each
# spare flop joins that net and the tree builder gives it the leaf of its neighbours.
set clock_net [[$block findBTerm clk] getNet]
set partners {}
foreach iterm [$clock_net getITerms] {
    set inst [$iterm getInst]
    if {[string match SDFH* [[$inst getMaster] getName]] && ![string match *_sync.* [$inst getName]]} {
        lappend partners $inst
    }
}
puts "spare place: [llength $partners] scan flops on the clk net"

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    expr {abs($x1 - $x2) + abs($y1 - $y2)}
}

# hang each spare flop on clk and stitch it into the chain ahead of the nearest such flop
dict for {cluster members} $clusters {
    set flop [$block findInst spare_${cluster}_flop]
    set partner ""
    foreach candidate $partners {
        set gap [distance $flop $candidate]
        if {$partner eq "" || $gap < $partner_gap} {
            set partner $candidate
            set partner_gap $gap
        }
    }
    [$flop findITerm CLK] connect $clock_net
    [$flop findITerm SE] connect [[$partner findITerm SE] getNet]
    [$flop findITerm SI] connect [[$partner findITerm SI] getNet]
    set scan [odb::dbNet_create $block spare_${cluster}_scan]
    [$flop findITerm QN] connect $scan
    [$partner findITerm SI] disconnect
    [$partner findITerm SI] connect $scan
    puts [format "spare place: spare_%s_flop ahead of %s, %.1f um away" $cluster [$partner getName] \
        [expr {double($partner_gap) / $dbu}]]
}

# trace the chains again
source [file dirname [info script]]/scan_trace.tcl
write_scan_chains $out_dir/scan_chains_spared.txt "spare place"

# connect the supplies of the new cells
global_connect

# save the stage
write_db $out_dir/spared.odb
write_def $out_dir/spared.def
write_verilog $out_dir/spared.v
