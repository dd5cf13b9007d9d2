# Garcinia-CTX hand-off views

source [file dirname [info script]]/corners.tcl
set corner [lindex $corners 0]
set_propagated_clock [all_clocks]

# extract and write the timing view of this corner
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $out_dir/${design_top}_$corner.spef
read_spef $out_dir/${design_top}_$corner.spef
write_timing_model -library_name ${design_top}_$corner -cell_name $design_top $out_dir/${design_top}_$corner.lib

# write the abstract and the netlist once, with the slow view
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $out_dir/$design_top.lef

    # allow the top to mirror the block, which the writer leaves unstated
    set handle [open $out_dir/$design_top.lef]
    set lef [read $handle]
    close $handle
    if {![regsub {(\n\s*CLASS BLOCK ;\n)} $lef "\\1  SYMMETRY X Y ;\n" lef]} {
        error "views: the abstract has no CLASS BLOCK line"
    }
    set handle [open $out_dir/$design_top.lef w]
    puts -nonewline $handle $lef
    close $handle
    write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/$design_top.v
}
puts "views: $corner written to $out_dir"
