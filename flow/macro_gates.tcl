# Garcinia-CTX macro clock gates

set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCKED)] && $::env(FLOW_CLOCKED)}]
source [file dirname [info script]]/corners.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# time the wires as routed, or as placed before routing
set routed 0
foreach net [$block getNets] {
    if {[$net getWire] ne "NULL" && [$net getSigType] eq "SIGNAL"} {
        set routed 1
        break
    }
}
if {$routed} {
    extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
} else {
    estimate_parasitics -placement
}

# Before the tree the clocks are ideal, so no arrival is given.
proc arrival_mid {pin corner} {
    if {!$::clock_tree_built} {
        return nan
    }
    with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
    if {![regexp {\(\S+ \^\) r ([-0-9.]+):([-0-9.]+)} $text -> early late]} {
        return nan
    }
    expr {($early + $late) / 2}
}

proc figure {value} {
    if {$value eq "nan"} {
        return "-"
    }
    format %.1f $value
}

proc worst_slack {kind corner args} {
    set paths [find_timing_paths -path_delay $kind -corner $corner -group_path_count 1 {*}$args]
    if {[llength $paths] == 0} {
        return nan
    }
    expr {[get_property [lindex $paths 0] slack]}
}

# report each macro clock pin with the gate in front of it
set report [open $out_dir/macro_gates.rpt w]
set header [format "%-32s %-5s %-18s %8s %8s %8s %8s %8s %8s %8s %8s" macro pin gate enable_ss \
    gate_ss pin_ss pin_ff in_hold out_hold in_setup out_setup]
puts $header
puts $report $header
set gates 0
foreach macro $macros {
    foreach iterm [$macro getITerms] {
        set pin_name [[$iterm getMTerm] getName]
        if {$pin_name ni {clk rclk wclk}} {
            continue
        }
        set driver [driver_of [$iterm getNet]]
        set gate [expr {$driver eq "" ? "" : [$driver getInst]}]
        if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
            puts "macro gates: [$iterm getName /] is not driven by a clock gate"
            continue
        }
        incr gates
        set macro_name [$macro getName]
        set sta_pin [sta::find_pin [$iterm getName /]]
        set gate_clock [sta::find_pin [[$gate findITerm CLK] getName /]]
        set enable [sta::find_pin [[$gate findITerm ENA] getName /]]

        # the macro's inputs on the port of this clock pin
        set inputs [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $macro_name]/*_in*]
        if {$pin_name eq "rclk"} {
            set inputs [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $macro_name]/r*_in*]
        } elseif {$pin_name eq "wclk"} {
            set inputs [get_pins -quiet [string map {\\ \\\\ [ \\[ ] \\]} $macro_name]/w*_in*]
        }
        # a write clock launches no read data
        set out_hold nan
        set out_setup nan
        if {$pin_name ne "wclk"} {
            set out_hold [worst_slack min fast -from $sta_pin]
            set out_setup [worst_slack max slow -from $sta_pin]
        }
        set line [format "%-32s %-5s %-18s %8s %8s %8s %8s %8s %8s %8s %8s" \
            [string map {\\ {}} $macro_name] $pin_name [[$gate getMaster] getName] \
            [figure [worst_slack max slow -to $enable]] [figure [arrival_mid $gate_clock slow]] \
            [figure [arrival_mid $sta_pin slow]] [figure [arrival_mid $sta_pin fast]] \
            [figure [worst_slack min fast -to $inputs]] [figure $out_hold] \
            [figure [worst_slack max slow -to $inputs]] [figure $out_setup]]
        puts $line
        puts $report $line
    }
}
puts $report "macro clock gates: $gates"
close $report
puts "macro gates: $gates macro clock pins behind a clock gate, report in $out_dir/macro_gates.rpt"
