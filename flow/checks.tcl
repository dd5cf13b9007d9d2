# Garcinia-CTX stage checks

set failures {}

# count constraint queries that match nothing
# The constraints are read once more with each query counted, so that a name that has gone
# from the netlist fails the stage instead of leaving a warning in the log.
set unmatched {}
set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
foreach query $queries {
    rename $query checked_$query
    proc $query {args} [string map [list QUERY $query] {
        set found [checked_QUERY {*}$args]
        if {![llength $found]} {
            lappend ::unmatched "QUERY $args"
        }
        return $found
    }]
}
read_sdc $::env(FLOW_SDC)
foreach query $queries {
    rename $query {}
    rename checked_$query $query
}
foreach entry $unmatched {
    lappend failures "constraint matches nothing: $entry"
}

# check that every endpoint is constrained, once the scan inputs are stitched
if {$flow_stage ne "floorplan"} {
    set setup_report $out_dir/${flow_stage}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -no_clock \
        -generated_clocks -loops > $setup_report
    set report [open $setup_report]
    set setup_text [string trim [read $report]]
    close $report
    if {$setup_text ne ""} {
        lappend failures "check_setup is not clean, see $setup_report"
    }
}

# check that every macro is legal
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
foreach macro $macros {
    set name [$macro getName]
    set box [$macro getBBox]
    if {![$macro isFixed]} {
        lappend failures "macro $name is not fixed"
    }
    if {[$macro getOrient] ni {R0 MY}} {
        lappend failures "macro $name is [$macro getOrient], not R0 or MY"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend failures "macro $name leaves the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend failures "macro $name is off the manufacturing grid"
    }
    foreach other $macros {
        if {$other eq $macro || [string compare [$other getName] $name] < 0} {
            continue
        }
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend failures "macros $name and [$other getName] overlap"
        }
    }
}

# check that every supply pin is on its net and the grid holds together
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set kind [$iterm getSigType]
        if {$kind ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $kind} {
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    lappend failures "$open_supplies supply pins are not on their net"
}
foreach supply {VDD VSS} {
    set grid_options [expr {$flow_stage eq "floorplan" ? "-floorplanning" : ""}]
    if {[catch {check_power_grid -net $supply {*}$grid_options -error_file $out_dir/${flow_stage}_$supply.rpt} message]} {
        lappend failures "power grid $supply: $message"
    }
}

# end the stage on any failure
foreach failure $failures {
    puts "check failed: $failure"
}
if {[llength $failures]} {
    error "$flow_stage: [llength $failures] checks failed"
}
puts "$flow_stage: checks passed"
