# Garcinia-CTX pins

set die [$block getDieArea]
set die_width [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set middle_x [expr {$die_width / 2}]
set middle_y [expr {$die_height / 2}]

# keep pins off edge spans that a flush macro closes
set core [$block getCoreArea]
set excluded {}
foreach macro $macros {
    set box [$macro getBBox]
    set low_x [expr {double([$box xMin]) / $dbu}]
    set high_x [expr {double([$box xMax]) / $dbu}]
    set low_y [expr {double([$box yMin]) / $dbu}]
    set high_y [expr {double([$box yMax]) / $dbu}]
    if {[$box xMin] == [$core xMin]} { lappend excluded -exclude left:$low_y-$high_y }
    if {[$box xMax] == [$core xMax]} { lappend excluded -exclude right:$low_y-$high_y }
    if {[$box yMin] == [$core yMin]} { lappend excluded -exclude bottom:$low_x-$high_x }
    if {[$box yMax] == [$core yMax]} { lappend excluded -exclude top:$low_x-$high_x }
}

proc port_names {patterns} {
    lmap port [get_ports $patterns] { get_full_name $port }
}

# set the pin constraints once, since the database keeps them for later stages
if {$flow_stage eq "floorplan"} {
    # intake above replay on the west edge
    set_io_pin_constraint -region left:$middle_y-$die_height \
        -pin_names [port_names {reg_in_valid reg_in_ready reg_in_addr[*] reg_in_data[*]}]
    set_io_pin_constraint -region left:0-$middle_y \
        -pin_names [port_names {replay_valid replay_ready replay_addr[*] replay_data[*]}]

    # memory client on the south edge
    set_io_pin_constraint -region bottom:* -pin_names [port_names mem_*]

    # drain pairs on the east edge, in pipeline order from the north
    set drain_order {}
    for {set index 11} {$index >= 0} {incr index -1} {
        lappend drain_order drain_ack\[$index\] drain_req\[$index\]
    }
    set_io_pin_constraint -region right:* -pin_names $drain_order
    set_io_pin_constraint -group -order -pin_names $drain_order

    # clock at the north center, control and test ports beside it
    set_io_pin_constraint -region top:[expr {$middle_x - 2}]-[expr {$middle_x + 2}] -pin_names clk
    set_io_pin_constraint -region top:* \
        -pin_names [port_names {axi_* rst_n ctl_rst_n ctl_phase scan_en scan_in[*] scan_out[*]}]
}

place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical {*}$excluded \
    -corner_avoidance $pin_corner_avoidance -min_distance 2 -min_distance_in_tracks
