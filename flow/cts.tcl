# Garcinia-CTX clock tree

source [file dirname [info script]]/corners.tcl
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# take the middle of the early and late arrival of a rising clock at a pin
proc arrival_mid {pin corner} {
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        error "no rising clock arrival at [get_full_name $pin]"
    }
    expr {($early + $late) / 2}
}

# follow a clock net back through buffers and tell whether a clock gate drives it
proc behind_gate {net} {
    while {[set driver [driver_of $net]] ne ""} {
        set inst [$driver getInst]
        if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            return 1
        }
        set net [[$inst findITerm A] getNet]
    }
    return 0
}

# Leave scan_en free. Sign-off times each mode with its own case analysis.
free_scan_enable

# move the clk_ctl gate and its enable flop beside the clock port
# The gate sits near the root, so that the clk_ctl tree starts where the clk trunk starts and
# both can be balanced from the same point.
set clock_pin [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set root_x [expr {([$clock_pin xMin] + [$clock_pin xMax]) / 2}]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set root_y [expr {[[$block getCoreArea] yMax] - 4 * $row_height}]
set ctl_gate [$block findInst u_clocks.u_ctl_gate.u_cell]
set enable_driver [driver_of [[$ctl_gate findITerm ENA] getNet]]
$ctl_gate setLocation [expr {$root_x - 2 * $dbu}] $root_y
if {$enable_driver ne ""} {
    [$enable_driver getInst] setLocation [expr {$root_x - 6 * $dbu}] $root_y
}
detailed_placement
puts [format "cts: clk_ctl gate at %.2f %.2f um" {*}[lmap value [$ctl_gate getLocation] { expr {double($value) / $dbu} }]]

# take the macro clock pins off the clock
# The tree builder would put them on a tree of their own, clocked well before the flops around
# them. They are hung on the register tree once it is built. With FLOW_MACRO_CLOCK_GATES set,
# each macro clock pin stays on its own clock gate, and the gate's clock pin is set aside instead.
set macro_gates [expr {[info exists ::env(FLOW_MACRO_CLOCK_GATES)] && $::env(FLOW_MACRO_CLOCK_GATES)}]
set macro_clock_pins {}
set gate_clock_pins {}
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} {
            continue
        }
        lappend macro_clock_pins $iterm
        if {!$macro_gates} {
            $iterm disconnect
            continue
        }
        set gate [[driver_of [$iterm getNet]] getInst]
        if {![string match ICG* [[$gate getMaster] getName]]} {
            error "macro clock pin [$iterm getName /] is driven by [$gate getName], not a clock gate"
        }
        lappend gate_clock_pins [$gate findITerm CLK]
        [$gate findITerm CLK] disconnect
    }
}
puts "cts: [llength $macro_clock_pins] macro clock pins set aside"
if {$macro_gates} {
    puts "cts: [llength $gate_clock_pins] macro clock gates set aside"
}

# build the tree
set cell_area_placed [standard_cell_area]
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx16f_ASAP7_75t_L -buf_list $clock_buffers -max_skew 40 \
    -sink_clustering_size 24 -sink_clustering_max_diameter 30

# find the clk leaf nets ahead of every clock gate
# A leaf net is driven by a tree buffer and has registers among its loads.
set leaf_nets {}
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" && ![string match clknet* [$net getName]]} {
        continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set registers 0
    foreach iterm [$net getITerms] {
        if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    if {$registers} {
        lappend leaf_nets $net
    }
}
set ungated {}
foreach net $leaf_nets {
    if {![behind_gate $net]} {
        lappend ungated $net
    }
}
puts "cts: [llength $leaf_nets] leaf nets, [llength $ungated] on clk ahead of any gate"

# give each bank pair and each other macro a clock buffer of its own, fed from the tree
# A macro clock pin loads a leaf as much as 40 flops, which made the macro and every flop on
# that leaf late. The two banks of a pair face their pins into one channel, so one buffer in
# the channel serves the tile. Each buffer is sized below to set its macros' arrival.
set macro_groups {}
foreach iterm $macro_clock_pins {
    set name [[$iterm getInst] getName]
    if {[regexp {gen_slice\\?\[([0-9]+)\\?\]} $name -> index]} {
        set group bank_pair_[expr {$index / 2}]
    } else {
        set group [regsub -all {[^A-Za-z0-9]+} $name _]
    }
    dict lappend macro_groups $group $iterm
}
set macro_buffers {}
dict for {group pins} $macro_groups {
    set pin_x 0
    set pin_y 0
    foreach iterm $pins {
        lassign [$iterm getAvgXY] - x y
        set pin_x [expr {$pin_x + $x / [llength $pins]}]
        set pin_y [expr {$pin_y + $y / [llength $pins]}]
    }
    set best ""
    foreach net $ungated {
        lassign [[driver_of $net] getAvgXY] - x y
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $net
            set best_distance $distance
        }
    }

    # collect the nets above the nearest leaf, up to three levels
    # A pin behind a clock gate lands a gate delay later, so its buffer may be fed up to six.
    set feeds {}
    set net $best
    set levels [expr {$macro_gates ? 6 : 3}]
    while {[llength $feeds] < $levels && [set driver [driver_of $net]] ne ""
           && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
        set net [[[$driver getInst] findITerm A] getNet]
        lappend feeds $net
    }
    set buffer [odb::dbInst_create $block [$db findMaster BUFx6f_ASAP7_75t_L] clkbuf_macro_$group]
    set net [odb::dbNet_create $block clknet_macro_$group]
    $net setSigType CLOCK
    set tap ""
    if {!$macro_gates} {
        [$buffer findITerm A] connect [lindex $feeds 0]
        [$buffer findITerm Y] connect $net
    } else {

        # tap a gated group's feed beside its driver
        # A gated group is fed high in the tree, and the long wire to it slowed every register
        # below that net by about 30 ps. The tap carries the wire on a net of its own.
        set tap [odb::dbInst_create $block [$db findMaster BUFx12f_ASAP7_75t_L] clktap_macro_$group]
        set tap_net [odb::dbNet_create $block clknet_tap_$group]
        $tap_net setSigType CLOCK
        [$tap findITerm A] connect [lindex $feeds 0]
        [$tap findITerm Y] connect $tap_net
        [$buffer findITerm A] connect $tap_net
        [$buffer findITerm Y] connect $net
        $tap setLocation {*}[[[driver_of [lindex $feeds 0]] getInst] getLocation]
        $tap setPlacementStatus PLACED
    }
    foreach iterm $pins {
        if {!$macro_gates} {
            $iterm connect $net
            continue
        }

        # hang the pin's gate on the buffer and move it beside the pin
        set gate [[driver_of [$iterm getNet]] getInst]
        [$gate findITerm CLK] connect $net
        lassign [$iterm getAvgXY] - x y
        $gate setLocation [expr {int($x)}] [expr {int($y)}]
        $gate setPlacementStatus PLACED
    }
    $buffer setLocation [expr {int($pin_x)}] [expr {int($pin_y)}]
    $buffer setPlacementStatus PLACED
    lappend macro_buffers [list $buffer $pins $feeds $tap]
}
detailed_placement

# order the scan chains by clock leaf
# With FLOW_SCAN_BY_LEAF set, each chain keeps its flops and takes them leaf by leaf, so that
# fewer scan hops cross between leaves and need hold buffers.
if {[info exists ::env(FLOW_SCAN_BY_LEAF)] && $::env(FLOW_SCAN_BY_LEAF)} {
    source [file dirname [info script]]/scan_reorder.tcl
}

# time the tree with port budgets from the mean register arrival
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)
free_scan_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# size each macro buffer so that its macro is clocked a little ahead of the flops
# The advance gives hold margin on the macro inputs, whose library hold is 50 ps, and costs
# little setup, because a macro read has 218 ps of clock to output against a flop's 40 ps.
set macro_advance 25
# The buffers keep the tree's threshold, so that the advance holds at the fast corner too.
set sizes [lmap drive {2 3 4 4f 5 6f 8 10 12 12f 16f} { string cat BUFx $drive _ASAP7_75t_L }]
set target [expr {[mean_clock_arrival clk slow] - $macro_advance}]
puts [format "cts: macro clock target %.1f ps at slow" $target]

# size each macro clock gate so that the slew at its macro pin stays inside the macro's table
# The table of the macro views ends at 227 ps. An ICGx1 into the 25 fF pin gives about 270 ps.
if {$macro_gates} {
    set gate_sizes {ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
    set gate_slew_limit 100
    foreach iterm $macro_clock_pins {
        set gate [[driver_of [$iterm getNet]] getInst]
        set pin [sta::find_pin [$iterm getName /]]
        foreach size $gate_sizes {
            $gate swapMaster [$db findMaster $size]
            set slew [expr {[get_property $pin slew_max] * 1.0}]
            if {$slew <= $gate_slew_limit} {
                break
            }
        }
        set_dont_touch [get_cells [$gate getName]]
        puts [format "cts: %s %s, %.1f ps of slew at %s" [$gate getName] $size $slew [$iterm getName /]]
    }
}
# With FLOW_MACRO_TAP_SIZES set, each tap is sized with its buffer. Where one level of the tree
# lands a group too early and the next too late, a weaker tap on the long wire fills the gap.
set tap_sizes {BUFx12f_ASAP7_75t_L}
if {[info exists ::env(FLOW_MACRO_TAP_SIZES)] && $::env(FLOW_MACRO_TAP_SIZES)} {
    set tap_sizes [lmap drive {12f 8 6f 4 3 2} { string cat BUFx $drive _ASAP7_75t_L }]
}
foreach entry $macro_buffers {
    lassign $entry buffer pins feeds tap
    set sta_pins [lmap iterm $pins { sta::find_pin [$iterm getName /] }]
    set input [expr {$tap eq "" ? [$buffer findITerm A] : [$tap findITerm A]}]
    set best ""
    foreach feed $feeds {

        # a tap goes beside a cell, so the clock port's own net is left to the ungated groups
        if {$tap ne "" && [driver_of $feed] eq ""} {
            continue
        }
        $input disconnect
        $input connect $feed
        if {$tap ne ""} {
            $tap setLocation {*}[[[driver_of $feed] getInst] getLocation]
        }
        foreach tap_size [expr {$tap eq "" ? {-} : $tap_sizes}] {
            if {$tap ne "" && [llength $tap_sizes] > 1} {
                $tap swapMaster [$db findMaster $tap_size]
            }
            foreach size $sizes {
                $buffer swapMaster [$db findMaster $size]
                set error [tcl::mathfunc::max {*}[lmap pin $sta_pins { expr {abs([arrival_mid $pin slow] - $target)} }]]
                if {$best eq "" || $error < $best_error} {
                    set best [list $feed $tap_size $size]
                    set best_error $error
                }
            }
        }
    }
    lassign $best feed tap_size size
    $input disconnect
    $input connect $feed
    if {$tap ne ""} {
        if {[llength $tap_sizes] > 1} {
            $tap swapMaster [$db findMaster $tap_size]
        }
        $tap setLocation {*}[[[driver_of $feed] getInst] getLocation]
        set_dont_touch [get_cells [$tap getName]]
    }
    $buffer swapMaster [$db findMaster $size]
    set_dont_touch [get_cells [$buffer getName]]
    set tap_text [expr {$tap eq "" || [llength $tap_sizes] == 1 ? "" : " through a $tap_size tap"}]
    puts [format "cts: %s %s on %s%s, %d macro clock pins at %s ps" [$buffer getName] $size [$feed getName] \
        $tap_text [llength $sta_pins] [join [lmap pin $sta_pins { format %.1f [arrival_mid $pin slow] }] " and "]]
}

report_clock_latency
report_clock_skew
report_slack "cts: tree built"

# repair setup at slow, then hold at both corners
repair_design
repair_timing -setup -setup_margin 10
report_slack "cts: setup repaired"
hold_summary "cts"
set cell_area_before_hold [standard_cell_area]
set hold_cells_before [llength [get_cells -quiet hold*]]
repair_timing -hold -hold_margin 12
set hold_area [expr {[standard_cell_area] - $cell_area_before_hold}]
report_slack "cts: hold repaired"

# legalize
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_slack "cts: legalized"

# report the stage
set report_file $out_dir/cts_timing.rpt
report_clock_latency > $report_file
report_clock_skew >> $report_file
report_checks -path_delay max -corner slow -group_path_count 5 -format end >> $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report_file
set cell_area [standard_cell_area]
puts [format "cts: cell area %.0f um2 (placed %.0f), hold cells %d, hold area %.1f um2 (%.1f%%)" $cell_area \
    $cell_area_placed [expr {[llength [get_cells -quiet hold*]] - $hold_cells_before}] $hold_area \
    [expr {100 * $hold_area / $cell_area}]]

# save the stage
write_db $out_dir/cts.odb
write_def $out_dir/cts.def
