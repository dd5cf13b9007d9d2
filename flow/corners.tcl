# Garcinia-CTX two-corner setup

source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# read the libraries at each corner
# Setup is judged at slow (SS, 0.63 V, 100 C) and hold at fast (FF, 0.77 V, 0 C). The macros
# have one typical view, which serves both corners.
# A session that writes timing views reads one corner alone (FLOW_CORNERS), because with both
# loaded the fast view takes the slow clock-to-output.
set corners [expr {[info exists ::env(FLOW_CORNERS)] ? $::env(FLOW_CORNERS) : "slow fast"}]
define_corners {*}$corners
set lib_dir $platform_dir/lib/NLDM
set macro_masters [list $bank_master $map_master $bitmap_master $stage_master]
foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach flavor {LVT RVT SLVT} {
        foreach group [list INVBUF_%s_${process}_nldm_220122.lib.gz SIMPLE_%s_${process}_nldm_211120.lib.gz \
                           AO_%s_${process}_nldm_211120.lib.gz OA_%s_${process}_nldm_211120.lib.gz \
                           SEQ_%s_${process}_nldm_220123.lib] {
            read_liberty -corner $corner $lib_dir/asap7sc7p5t_[format $group $flavor]
        }
    }
    foreach master $macro_masters {
        read_liberty -corner $corner $lib_dir/$master.lib
    }
}

# read the last stage and its constraints
read_db $::env(FLOW_DB)
set block [ord::get_db_block]
set ::clock_tree_built [expr {[info exists ::env(FLOW_CLOCKED)] && $::env(FLOW_CLOCKED)}]
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL* ICGx*DC*}
set_routing_layers -signal $signal_layers -clock $clock_layers

# Estimate clock wires on M5, where the tree is routed, instead of the platform's 51 ohm/um.
set_wire_rc -clock -layer M5

# find the macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}

# shared reports
proc report_slack {label} {
    puts [format "%s: setup slow %.1f ps (tns %.1f), hold fast %.1f ps (tns %.1f), hold slow %.1f ps" $label \
        [sta::worst_slack -max -corner slow] [sta::total_negative_slack -max -corner slow] \
        [sta::worst_slack -min -corner fast] [sta::total_negative_slack -min -corner fast] \
        [sta::worst_slack -min -corner slow]]
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return ""
}

# standard-cell area, without taps and fill
proc standard_cell_area {} {
    set area 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {![$master isBlock] && ![regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} {
            incr area [expr {[$master getWidth] * [$master getHeight]}]
        }
    }
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    expr {double($area) / $dbu / $dbu}
}

# free scan_en, so that the shift paths along the chains get hold repair and scan_en a buffer tree
# At 1.2 GHz half a functional period cannot carry scan_en to every scan flop and clock gate.
# Sign-off holds it at 0 in the functional mode, and from release 2.2 times it in shift against
# that mode's port budget (constraints/gctx_fast_shift.sdc). With FLOW_SCAN_ENABLE_HOLD_ONLY set,
# its paths are therefore kept out of setup repair. Releases 2.0 and 2.1 time it in no mode.
proc free_scan_enable {} {
    unset_case_analysis [get_ports scan_en]
    if {[info exists ::env(FLOW_SCAN_ENABLE_HOLD_ONLY)] && $::env(FLOW_SCAN_ENABLE_HOLD_ONLY)} {
        set_false_path -setup -from [get_ports scan_en]
    }
}

# count the endpoints that miss hold at fast, by kind of pin
proc hold_summary {label} {
    with_output_to_variable text {
        report_checks -path_delay min -corner fast -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max 0 -format end
    }
    set kinds {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)/(\S+) \((\S+)\)\s+\S+\s+\S+\s+(-[0-9.]+)} $line -> inst pin cell slack]} {
            set kind [expr {[string match fake* $cell] ? "macro" : $pin}]
            dict incr kinds $kind
        }
    }
    if {![dict size $kinds]} {
        set kinds none
    }
    puts "$label: hold misses at fast by pin: $kinds"
}

