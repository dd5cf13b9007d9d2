# Garcinia-CTX hand-off constraints check

source [file dirname [info script]]/../flow/settings.tcl
set_thread_count $thread_count
set corner $::env(CHECK_CORNER)
set sdc $::env(CHECK_SDC)

# read the kit's libraries at this corner
set process [dict get {slow SS fast FF} $corner]
set lib_dir $platform_dir/lib/NLDM
foreach flavor {LVT RVT SLVT} {
    foreach group [list INVBUF_%s_${process}_nldm_220122.lib.gz SIMPLE_%s_${process}_nldm_211120.lib.gz \
                       AO_%s_${process}_nldm_211120.lib.gz OA_%s_${process}_nldm_211120.lib.gz \
                       SEQ_%s_${process}_nldm_220123.lib] {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}
foreach master [list $bank_master $map_master $bitmap_master $stage_master] {
    read_liberty $lib_dir/$master.lib
}

# read the hand-off netlist, parasitics and constraints
read_verilog $::env(CHECK_NETLIST)
link_design $design_top
read_spef $::env(CHECK_SPEF)
read_sdc $sdc

# check that the constraints cover the design
# Each check prints a warning for each kind of gap, and any warning fails the check.
check_setup -verbose -no_input_delay -no_output_delay -multiple_clock -no_clock -loops -generated_clocks

# list the unconstrained endpoints, without the inputs that drive nothing
# The timer counts an input port without a load as an endpoint, such as the unused low address
# bits of AXI4-Lite, so those are listed apart.
with_output_to_variable text {check_setup -verbose -unconstrained_endpoints}
set unloaded {}
foreach line [lrange [split $text \n] 1 end] {
    set name [string trim $line]
    if {$name eq ""} {
        continue
    }
    set port [get_ports -quiet $name]
    if {[llength $port] == 1 && [get_property $port direction] eq "input"
        && ![llength [get_pins -quiet -of_objects [get_nets -quiet -of_objects $port]]]} {
        lappend unloaded $name
    } else {
        puts "Warning: unconstrained endpoint $name"
    }
}
puts "sdc check: [llength $unloaded] inputs drive nothing: [join $unloaded]"

# report the worst paths of this corner
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
puts [format "sdc check: %s at %s: setup %.1f ps, hold %.1f ps" [file tail $sdc] $corner \
    [sta::worst_slack -max] [sta::worst_slack -min]]
