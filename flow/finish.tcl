# Garcinia-CTX finish

source [file dirname [info script]]/corners.tcl
set_propagated_clock [all_clocks]

# fill every row
# The half-site filler is barred from logic by the dont-use list, so it is freed here for the
# gaps that nothing else fits.
set fillers {}
foreach flavor {L R SL} {
    lappend fillers FILLER_ASAP7_75t_$flavor FILLERxp5_ASAP7_75t_$flavor
}
unset_dont_use $fillers
filler_placement $fillers
global_connect
check_placement -verbose

# check that the cells cover the rows
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    incr row_area [expr {([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin])}]
}
set cell_area 0
set filler_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock]} {
        incr cell_area [expr {[$master getWidth] * [$master getHeight]}]
        if {[string match FILLER* [$master getName]]} {
            incr filler_count
        }
    }
}
set dbu [$block getDbUnitsPerMicron]
set empty [expr {double($row_area - $cell_area) / $dbu / $dbu}]
puts [format "finish: %d fillers, %.3f um2 of the rows left empty" $filler_count $empty]
if {$empty > 0.001} {
    error "finish: rows are not filled"
}

# save the layout before any extraction, which drops the router's patches
write_def $out_dir/final.def
write_db $out_dir/final.odb
write_verilog -remove_cells {FILLER* TAPCELL*} $out_dir/final.v

# time the extracted layout
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules -for_timing
report_slack "finish: extracted"
set report_file $out_dir/final_timing.rpt
report_checks -path_delay max -corner slow -group_path_count 5 -format end > $report_file
report_checks -path_delay min -corner fast -group_path_count 5 -format end >> $report_file
report_checks -path_delay max -corner slow -fields {slew cap fanout} >> $report_file
report_checks -path_delay min -corner fast -fields {slew cap fanout} >> $report_file
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report_file
puts [format "finish: cell area %.0f um2" [standard_cell_area]]
