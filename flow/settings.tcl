# Garcinia-CTX flow settings

# design
set design_top gctx
set platform_dir $::env(FLOW_HOME)/platforms/asap7
# Runs beside others can take fewer threads through FLOW_THREADS.
set thread_count [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]
set bank_master fakeram7_256x34
set map_master fakeram7_64x28
set bitmap_master fakeregfile_64x64
set stage_master fakeram7_64x256

# floorplan
set core_utilization 0.52
set core_aspect 2.0

# outline fixed at RTL freeze, from 5,153 um2 of cells with scan flops and 9,435 um2 of macros
set core_width 236.52
set core_height 118.26
# Each margin is a whole number of rows, sites and M4 and M5 tracks, so that macros flush with
# the south edge have their pins on the tracks. The west and east margins are wider, so that
# the die is exactly twice as wide as tall: 245.16 x 122.58 um.
set core_margin_x 4.32
set core_margin_y 2.16
set bank_channel 14.04
set stage_channel 14.04
set array_row_gap 14.04
set edge_strip_min 14.04
set macro_halo 1.0
# Taps every 25 um keep every cell within the 30 um that the kit allows.
set tap_distance 25
set slice_net_fanout 32

# pins
set pin_layers_horizontal {M4 M6}
set pin_layers_vertical {M5 M7}
set pin_corner_avoidance 2.0

# power grid
set rail_width 0.018
set strap_width 1.6
set strap_spacing 1.0
set strap_pitch_m8 10.8
set strap_pitch_m9 10.8
set strap_offset 1.5
set rail_strap_width 0.12
set rail_strap_spacing 0.072
set rail_strap_pitch 10.8
set rail_strap_offset 0.3
set macro_strap_width 0.216
set macro_strap_pitch 2.16
set macro_strap_offset 1.08
# Four rows of cuts from M5 to M8 hold the bitmap, the densest macro, within its share of drop.
set macro_via_rows 4
set rail_via_rows 4
set pin_layer_supply M9

# static IR drop at the slow corner
set ir_supply 0.63
set ir_activity 0.1

# placement
set signal_layers M2-M7
set clock_layers M4-M7
set place_density 0.62
set scan_chain_count 16
set scan_balance 0.10
