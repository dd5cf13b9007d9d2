# Garcinia-CTX worst paths by class

set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCKED)] && $::env(FLOW_CLOCKED)}]
source [file dirname [info script]]/setup.tcl
if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
}
estimate_parasitics -placement
set report_file $out_dir/path_classes.rpt
set report [open $report_file w]

# take the worst setup slack of every endpoint
with_output_to_variable text {
    report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end
}
set endpoints {}
foreach line [split $text \n] {
    if {[regexp {^(\S+)\s+\(\S+\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]
        || [regexp {^(\S+)\s+\((?:output|input)\)\s+[-0-9.]+\s+[-0-9.]+\s+([-0-9.]+)} $line -> pin slack]} {
        dict set endpoints $pin $slack
    }
}
puts $report "endpoints timed: [dict size $endpoints]"

# sort the endpoints into the classes of the save and restore paths
set classes {
    scanner u_scanner.*
    expander u_expander.*
    compaction {u_compactor.* u_assembler.*}
    memory_port {u_mem.* mem_*}
    staging u_staging.*
    banks gen_slice*
    drain {u_drain_seq.* drain_*}
    control {u_ctrl.* u_axi.* u_clocks.* axi_* ctl_phase}
    intake {u_intake.* u_bitmap.* u_owner.* reg_in_*}
    replay {u_replay.* replay_*}
}
set members {}
dict for {pin slack} $endpoints {
    set found other
    dict for {class patterns} $classes {
        foreach pattern $patterns {
            if {[string match $pattern $pin]} {
                set found $class
                break
            }
        }
        if {$found ne "other"} {
            break
        }
    }
    dict lappend members $found [list $pin $slack]
}
foreach class [concat [dict keys $classes] other] {
    if {![dict exists $members $class]} {
        continue
    }
    set sorted [lsort -real -index 1 [dict get $members $class]]
    set failing [llength [lmap entry $sorted { if {[lindex $entry 1] < 0} { set entry } else { continue } }]]
    set line [format "class %-12s %5d endpoints, %4d below zero, worst %8.1f ps at %s" $class [llength $sorted] \
        $failing {*}[lindex $sorted 0 1] [lindex $sorted 0 0]]
    puts $line
    puts $report $line
    foreach entry [lrange $sorted 0 4] {
        puts $report [format "    %8.1f ps  %s" [lindex $entry 1] [lindex $entry 0]]
    }
}

# the memory port's ready into clock-gate enables and the spare head
puts $report "memory port ready into clock-gate enables"
foreach pin {u_mem.u_port_gate.u_cell/ENA u_mem.u_write_address_gate.u_cell/ENA u_mem.u_return_gate.u_cell/ENA} {
    set line [format "gate %-40s %8.1f ps" $pin [dict get $endpoints $pin]]
    puts $line
    puts $report $line
}
foreach pin [lsort [dict keys $endpoints {u_mem.spare_head_q*}]] {
    set line [format "gate %-40s %8.1f ps" $pin [dict get $endpoints $pin]]
    puts $line
    puts $report $line
}
close $report
report_checks -path_delay max -through [get_ports mem_wr_ready] -fields {slew cap fanout} >> $report_file
puts "path classes: report in $report_file"
