# Garcinia-CTX flow stage

set flow_stage $::env(FLOW_STAGE)
set flow_dir [file dirname [info script]]
source $flow_dir/setup.tcl

switch $flow_stage {
    floorplan {
        set saved floorplan
        source $flow_dir/scan_swap.tcl
        source $flow_dir/floorplan.tcl
        source $flow_dir/pins.tcl
        source $flow_dir/power.tcl
        source $flow_dir/checks.tcl
    }
    place {
        set saved placed
        source $flow_dir/place.tcl
        source $flow_dir/checks.tcl
    }
    default {
        error "unknown flow stage $flow_stage"
    }
}

# save the stage
write_db $out_dir/$saved.odb
write_def $out_dir/$saved.def
write_verilog $out_dir/$saved.v
