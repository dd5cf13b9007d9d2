# Garcinia-CTX floorplan

set site_width 0.054
set row_height 0.270
set grid_step 0.001
set track_step 0.048

proc snap {value step} {
    expr {round($value / $step) * $step}
}

proc size_um {inst} {
    set master [$inst getMaster]
    list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# size the core from the cell area with the scan flops in
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    lassign [size_um $inst] width height
    if {[[$inst getMaster] isBlock]} {
        set macro_area [expr {$macro_area + $width * $height}]
    } else {
        set cell_area [expr {$cell_area + $width * $height}]
    }
}
set sized_area [expr {($cell_area + $macro_area) / $core_utilization}]
set sized_height [snap [expr {sqrt($sized_area / $core_aspect)}] [expr {2 * $row_height}]]
puts [format "floorplan: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um, utilization %.1f%%" \
    $cell_area $macro_area $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

# stop if the netlist no longer fits the frozen outline at the starting utilization
# A change of one row pair either way is within the synthesis noise of the frozen RTL.
if {abs($sized_height - $core_height) > 2 * $row_height + 0.001} {
    error "floorplan: the netlist sizes a core $sized_height um tall, the frozen outline is $core_height um"
}

# make the die and the rows
set core_left $core_margin_x
set core_bottom $core_margin_y
set core_right [expr {$core_left + $core_width}]
set core_top [expr {$core_bottom + $core_height}]
initialize_floorplan -site asap7sc7p5t \
    -die_area [list 0 0 [expr {$core_right + $core_margin_x}] [expr {$core_top + $core_margin_y}]] \
    -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform_dir/openRoad/make_tracks.tcl

# group the macros by role
set banks {}
foreach inst $macros {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    if {$master eq $bank_master && [regexp {gen_slice\\?\[([0-9]+)\\?\]} $name -> index]} {
        dict set banks $index $inst
    } elseif {$master eq $map_master} {
        set map_macro $inst
    } elseif {$master eq $bitmap_master} {
        set bitmap_macro $inst
    } elseif {$master eq $stage_master && [string match *even* $name]} {
        set stage_even $inst
    } elseif {$master eq $stage_master && [string match *odd* $name]} {
        set stage_odd $inst
    }
}
if {[dict size $banks] != 16 || ![info exists map_macro] || ![info exists bitmap_macro]
    || ![info exists stage_even] || ![info exists stage_odd]} {
    error "floorplan: expected 16 banks, the page map, the bitmap and two staging macros"
}
lassign [size_um [dict get $banks 0]] bank_width bank_height
lassign [size_um $stage_even] stage_width stage_height
lassign [size_um $bitmap_macro] bitmap_width bitmap_height

# share the width between the edge strips, the bank arrays and the center
# Every gap beside a macro is either closed or at least edge_strip_min wide, because shorter
# rows get no taps.
set pair_width [expr {2 * $bank_width + $bank_channel}]
set array_width [expr {2 * $pair_width}]
set spare [expr {$core_width - 2 * $array_width - 2 * $stage_width - $stage_channel}]
if {$spare < 0} {
    error "floorplan: core $core_width um is too narrow for both bank arrays and the staging pair"
}
# The arrays close up to the west and east edges when both strips cannot be kept.
if {$spare / 4 >= $edge_strip_min} {
    set edge_strip [snap [expr {$spare / 4}] $site_width]
} elseif {$spare >= 2 * $edge_strip_min} {
    set edge_strip $edge_strip_min
} else {
    set edge_strip 0.0
}
set center_spare [expr {$spare - 2 * $edge_strip}]
set stage_gap 0.0
if {$center_spare >= 2 * $edge_strip_min} {
    set stage_gap [expr {$center_spare / 2}]
} else {
    set stage_channel [expr {$stage_channel + $center_spare}]
}

# stack the array rows from the north edge
set row_upper [expr {$core_top - $bank_height}]
set row_lower [expr {$row_upper - $array_row_gap - $bank_height}]
if {$row_lower - $core_bottom < $edge_strip_min} {
    set row_lower $core_bottom
}
if {$row_upper - $row_lower - $bank_height < $array_row_gap - $grid_step} {
    error "floorplan: core $core_height um is too low for two bank rows"
}
# Round the rows down onto the M4 tracks, which the bank pins must meet.
set row_upper [expr {floor($row_upper / $track_step) * $track_step}]
set row_lower [expr {floor($row_lower / $track_step) * $track_step}]

# place the west array and its mirror image in the east
# Each pair turns its pins into its own channel: the west bank of a pair is MY and the east one R0.
set placed {}
for {set index 0} {$index < 8} {incr index} {
    set row_y [expr {$index < 4 ? $row_upper : $row_lower}]
    set pair [expr {($index % 4) / 2}]
    set side [expr {$index % 2}]
    set west_x [expr {$core_left + $edge_strip + $pair * $pair_width + $side * ($bank_width + $bank_channel)}]
    set west_x [snap $west_x $grid_step]
    set east_x [snap [expr {$core_left + $core_right - $west_x - $bank_width}] $grid_step]
    set west_orient [expr {$side ? "R0" : "MY"}]
    set east_orient [expr {$side ? "MY" : "R0"}]
    lappend placed [list [dict get $banks $index] $west_x $row_y $west_orient]
    lappend placed [list [dict get $banks [expr {$index + 8}]] $east_x $row_y $east_orient]
}

# place the staging pair on the south edge, pins facing each other
set stage_x [snap [expr {$core_left + $edge_strip + $array_width + $stage_gap}] $grid_step]
lappend placed [list $stage_even $stage_x $core_bottom MY]
lappend placed [list $stage_odd [snap [expr {$core_left + $core_right - $stage_x - $stage_width}] $grid_step] \
    $core_bottom R0]

# place the bitmap in the center, above the staging pair
set center_x [expr {($core_left + $core_right) / 2}]
set bitmap_y [expr {($core_bottom + $stage_height + $core_top - $bitmap_height) / 2}]
lappend placed [list $bitmap_macro [snap [expr {$center_x - $bitmap_width / 2}] $grid_step] \
    [expr {floor($bitmap_y / $track_step) * $track_step}] R0]

# place the page map in the south-west corner, pins toward the intake logic
lappend placed [list $map_macro $core_left $core_bottom MY]

foreach entry $placed {
    lassign $entry inst x y orient
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orient -exact
    $inst setPlacementStatus LOCKED
}
puts [format "floorplan: edge strips %.2f um, bank channels %.2f um, staging channel %.2f um, staging gaps %.2f um" \
    $edge_strip $bank_channel $stage_channel $stage_gap]

# cut the rows round the macros and place the taps
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# collect the cells of each slice
# A gate from synthesis joins a slice when every cell across its inputs, or every cell across
# its outputs, is of that slice. Nets to ports or wider than slice_net_fanout (clock, scan
# enable, broadcast buses) tie nothing, and buffers stay free for the wires to the center.
set slice_of {}
set candidates {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    if {[regexp {^gen_slice\\?\[([0-9]+)\\?\]\.u_slice\.} [$inst getName] -> index]} {
        dict set slice_of $inst $index
    } elseif {[regexp {^_[0-9]+_$} [$inst getName]] && ![regexp {^(BUF|HB)} [$master getName]]} {
        lappend candidates $inst
    }
}
set named_count [dict size $slice_of]
set neighbours {}
foreach inst $candidates {
    set across {inputs {} outputs {}}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getBTerms]]
            || [llength [$net getITerms]] > $slice_net_fanout + 1} {
            continue
        }
        set side [expr {[$iterm isOutputSignal] ? "outputs" : "inputs"}]
        foreach other [$net getITerms] {
            if {[$other getInst] ne $inst && [$other isOutputSignal] == ($side eq "inputs")} {
                dict lappend across $side [$other getInst]
            }
        }
    }
    dict set neighbours $inst $across
}
set changed 1
while {$changed} {
    set changed 0
    foreach inst $candidates {
        if {[dict exists $slice_of $inst]} {
            continue
        }
        foreach side {inputs outputs} {
            set slices [lsort -unique [lmap other [dict get $neighbours $inst $side] {
                expr {[dict exists $slice_of $other] ? [dict get $slice_of $other] : "none"}
            }]]
            if {[llength $slices] == 1 && $slices ne "none"} {
                dict set slice_of $inst $slices
                set changed 1
                break
            }
        }
    }
}

# fence the two slices of each tile into its channel
# Every fence is found from its own pair of banks, so the fences are the same box in every
# tile and mirror each other between the arrays.
set tile_members {}
dict for {inst index} $slice_of {
    dict lappend tile_members [expr {$index / 2 * 2}] $inst
}
set fence_sizes {}
for {set index 0} {$index < 16} {incr index 2} {
    set box_a [[dict get $banks $index] getBBox]
    set box_b [[dict get $banks [expr {$index + 1}]] getBBox]
    set left [expr {min([$box_a xMax], [$box_b xMax])}]
    set right [expr {max([$box_a xMin], [$box_b xMin])}]
    set bottom [$box_a yMin]
    set top [$box_a yMax]
    set region [odb::dbRegion_create $block tile_$index]
    odb::dbBox_create $region $left $bottom $right $top
    set group [odb::dbGroup_create $region tile_$index]
    foreach inst [dict get $tile_members $index] {
        $group addInst $inst
    }
    lappend fence_sizes [list [expr {$right - $left}] [expr {$top - $bottom}]]
}
if {[llength [lsort -unique $fence_sizes]] != 1} {
    error "floorplan: the tile fences differ in size: $fence_sizes"
}
puts [format "floorplan: 8 tile fences of %.2f x %.2f um, %d slice cells, %d of them gates joined by their nets" \
    {*}[lmap size [lindex $fence_sizes 0] { expr {double($size) / $dbu} }] [dict size $slice_of] \
    [expr {[dict size $slice_of] - $named_count}]]
