# Garcinia-CTX clock arrivals

source [file dirname [info script]]/../flow/corners.tcl

# The file holds a line for every flop and macro clock pin at each corner, another for each port
# register under its interface, and the cell areas for the hold-buffer share, for
# scripts/clock_report.py to judge.
set arrival_file $::env(CLOCK_ARRIVALS)
set_propagated_clock [all_clocks]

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

# name the macro groups by master
set groups [dict create $bank_master state_bank $stage_master staging $bitmap_master bitmap $map_master page_map]

# measure the cell areas
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set hold_area 0.0
set hold_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[string match hold* [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}

set output [open $arrival_file w]
puts $output "# routed $routed"
puts $output "# cell_area_um2 $cell_area"
puts $output "# hold_area_um2 $hold_area"
puts $output "# hold_cells $hold_count"
puts $output "corner\tclock\tkind\tgroup\tpin\tearly_ps\tlate_ps"

# write the arrival of the rising edge at every flop and macro clock pin
set pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [[$block findInst [get_full_name [$pin instance]]] getMaster]
    if {$master ne "NULL" && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        lappend pins [list $pin flop -]
    }
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        continue
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
            lappend pins [list [sta::find_pin [$iterm getName /]] macro [dict get $groups [$master getName]]]
        }
    }
}

# find the port registers of each interface
# A port register takes an input port at its D pin, or drives an output port, through
# combinational cells alone. Clock gates and macros reached from a port are not registers.
set flop_clocks [dict create]
foreach entry $pins {
    lassign $entry pin kind
    if {$kind eq "flop"} {
        dict set flop_clocks [get_full_name [$pin instance]] $pin
    }
}
set interfaces {intake reg_in_* replay replay_* memory mem_* drain drain_* axi axi_*}
foreach {interface pattern} $interfaces {
    set registers [dict create]
    foreach port [get_ports -quiet -filter "direction == input" $pattern] {
        foreach pin [get_fanout -from $port -flat -endpoints_only] {
            if {[regexp {^(.*)/D$} [get_full_name $pin] -> inst] && [dict exists $flop_clocks $inst]} {
                dict set registers $inst 1
            }
        }
    }
    foreach port [get_ports -quiet -filter "direction == output" $pattern] {
        foreach pin [get_fanin -to $port -flat -startpoints_only] {
            set inst [get_full_name [$pin instance]]
            if {[dict exists $flop_clocks $inst] && [dict get $flop_clocks $inst] eq $pin} {
                dict set registers $inst 1
            }
        }
    }
    foreach inst [dict keys $registers] {
        lappend pins [list [dict get $flop_clocks $inst] port $interface]
    }
    puts "clock arrivals: $interface has [dict size $registers] port registers"
}

# write the arrival of the rising edge at every pin, once for each role
set written 0
set arrivals [dict create]
foreach entry $pins {
    lassign $entry pin kind group
    set name [get_full_name $pin]
    foreach corner {slow fast} {
        if {![dict exists $arrivals $corner $name]} {
            with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
            set edges {}
            foreach line [split $text \n] {
                if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                    lappend edges [list $clock $early $late]
                }
            }
            dict set arrivals $corner $name $edges
        }
        foreach edge [dict get $arrivals $corner $name] {
            lassign $edge clock early late
            puts $output [join [list $corner $clock $kind $group $name $early $late] \t]
            incr written
        }
    }
}
close $output
puts "clock arrivals: $written arrivals written to $arrival_file"
