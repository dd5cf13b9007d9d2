# Garcinia-CTX flow setup

source [file dirname [info script]]/settings.tcl
set out_dir $::env(FLOW_OUT)
file mkdir $out_dir
set_thread_count $thread_count

# read the libraries at the slow corner
set lib_dir $platform_dir/lib/NLDM
set macro_masters [list $bank_master $map_master $bitmap_master $stage_master]
foreach flavor {LVT RVT SLVT} {
    foreach group {INVBUF_%s_SS_nldm_220122.lib.gz SIMPLE_%s_SS_nldm_211120.lib.gz AO_%s_SS_nldm_211120.lib.gz
                   OA_%s_SS_nldm_211120.lib.gz SEQ_%s_SS_nldm_220123.lib} {
        read_liberty $lib_dir/asap7sc7p5t_[format $group $flavor]
    }
}
foreach master $macro_masters {
    read_liberty $lib_dir/$master.lib
}

# read the design, from the netlist or from the last stage
if {[info exists ::env(FLOW_DB)]} {
    read_db $::env(FLOW_DB)
} else {
    read_lef $platform_dir/lef/asap7_tech_1x_201209.lef
    foreach flavor {L R SL} {
        read_lef $platform_dir/lef/asap7sc7p5t_28_${flavor}_1x_220121a.lef
    }
    foreach master $macro_masters {
        read_lef $platform_dir/lef/$master.lef
    }
    read_verilog $::env(FLOW_NETLIST)
    link_design $design_top
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl

# repair with the cells that synthesis may use, and with the scan flops
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* DHL* DLL*}

# find the macros
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
