# Garcinia-CTX static IR drop

source [file dirname [info script]]/setup.tcl

# give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# set the supply of the slow corner
set_pdnsim_net_voltage -net VDD -voltage $ir_supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

# set the cell activity
# Until the workload gives the activity, every input and register output toggles at
# ir_activity a cycle.
set_power_activity -global -activity $ir_activity
set_power_activity -input -activity $ir_activity

# add the specification's macro powers from the limits
set limits [open [file dirname [info script]]/../signoff/gctx.limits.toml]
set macro_mw {}
foreach line [split [read $limits] \n] {
    if {[regexp {^\s*macro_mw\.(\S+)\s*=\s*([0-9.]+)} $line -> master milliwatts]} {
        dict set macro_mw $master $milliwatts
    }
    regexp {^\s*ir_drop_pct\s*=\s*([0-9.]+)} $line -> drop_limit
}
close $limits
set corner [sta::cmd_corner]
set macro_computed 0.0
set macro_total 0.0
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {![dict exists $macro_mw $master]} {
        error "ir: the limits give no power for $master"
    }
    set computed [lindex [sta::instance_power [sta::find_instance [$inst getName]] $corner] 3]
    set watts [expr {$computed + [dict get $macro_mw $master] * 1e-3}]
    set_pdnsim_inst_power -inst [$inst getName] -power $watts
    set macro_computed [expr {$macro_computed + $computed}]
    set macro_total [expr {$macro_total + $watts}]
}
set cell_total [expr {[lindex [sta::design_power $corner] 3] - $macro_computed}]
report_power > $out_dir/ir_power.rpt

# solve each rail, fed over the whole of its M9 pins
set failures 0
set report [open $out_dir/ir.rpt w]
set line [format "ir: cells %.1f mW at activity %.2f, macros %.1f mW with the limits' figures added" \
    [expr {$cell_total * 1e3}] $ir_activity [expr {$macro_total * 1e3}]]
puts $line
puts $report $line
set macro_names [lmap inst $macros { $inst getName }]
foreach supply {VDD VSS} {
    analyze_power_grid -net $supply -corner $corner -source_type FULL \
        -voltage_file $out_dir/ir_$supply.csv -error_file $out_dir/ir_$supply.err

    # find the worst cell and the worst macro
    set worst {cell {-1.0 {}} macro {-1.0 {}}}
    set csv [open $out_dir/ir_$supply.csv]
    gets $csv
    while {[gets $csv line] >= 0} {
        lassign [split $line ,] instance - - x y volts
        set drop [expr {$supply eq "VDD" ? $ir_supply - $volts : $volts}]
        set kind [expr {$instance in $macro_names ? "macro" : "cell"}]
        if {$drop > [lindex [dict get $worst $kind] 0]} {
            dict set worst $kind [list $drop [format "%s at %.1f, %.1f um" $instance $x $y]]
        }
    }
    close $csv
    foreach kind {cell macro} {
        lassign [dict get $worst $kind] drop place
        set line [format "ir: %s worst %s drop %.2f mV (%.2f%% of %.2f V), %s" $supply $kind \
            [expr {$drop * 1e3}] [expr {100 * $drop / $ir_supply}] $ir_supply $place]
        puts $line
        puts $report $line
        if {100 * $drop / $ir_supply > $drop_limit} {
            incr failures
        }
    }
}
close $report
if {$failures} {
    error "ir: $failures drops over the limit of $drop_limit%"
}
puts "ir: every drop within $drop_limit% per rail"
