# Garcinia-CTX clock arrivals

source [file dirname [info script]]/../flow/corners.tcl

# The file holds a line for every flop and macro clock pin at each corner, and the cell areas
# for the hold-buffer share, for scripts/clock_report.py to judge.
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
set written 0
foreach entry $pins {
    lassign $entry pin kind group
    foreach corner {slow fast} {
        with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
        foreach line [split $text \n] {
            if {[regexp {^\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $line -> clock early late]} {
                puts $output [join [list $corner $clock $kind $group [get_full_name $pin] $early $late] \t]
                incr written
            }
        }
    }
}
close $output
puts "clock arrivals: $written arrivals written to $arrival_file"
