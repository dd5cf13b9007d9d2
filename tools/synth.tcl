# Garcinia-CTX synthesis

# take the output folder, the constraints and the RTL files
lassign $argv out_dir sdc_file
set rtl_files [lrange $argv 2 end]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
file mkdir $out_dir

# read libraries, LVT first
foreach flavor {LVT RVT SLVT} {
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${flavor}_SS_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_AO_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_OA_${flavor}_SS_nldm_211120.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${flavor}_SS_nldm_220123.lib
}
foreach macro {fakeram7_256x34 fakeram7_64x28 fakeregfile_64x64 fakeram7_64x256} {
    read_liberty $lib_dir/$macro.lib
}

# bar flops without a scan twin of the same polarity, the scan flops, latches and the kit's
# congested small cells
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* DFFASRHQN* SDF* DHL* DLL*}
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L}
set threads 8
if {[info exists ::env(SYNTH_THREADS)]} { set threads $::env(SYNTH_THREADS) }
set_thread_count $threads

# keep every register of the RTL, at its own polarity
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# read the design
set parameters {}
if {[info exists ::env(COMPACT_LANES)] && $::env(COMPACT_LANES) ne ""} {
    lappend parameters -parameter COMPACT_LANES=$::env(COMPACT_LANES)
}
read_rtl -top gctx {*}$parameters {*}$rtl_files
link_design gctx
read_sdc -read_dir /opt/signoff $sdc_file

# keep the clock gates as instantiated
set_dont_touch [get_cells *.u_cell]

# build
synthesize -stages $out_dir/stages
report_results
report_results > $out_dir/results.txt
report_cell_usage -flat > $out_dir/cells.txt
report_checks -path_count 20 > $out_dir/paths.txt
write_netlist $out_dir/gctx.v
