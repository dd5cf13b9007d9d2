# Garcinia-CTX power grid

# join every supply pin
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails, thin M5 straps and the block straps and pins on M8 and M9
# The rails run parallel to M8, and a stack from a rail to M9 would cross the M8 straps of the
# other net, so thin M5 straps pick the rails up and carry them to M8.
define_pdn_grid -name core -voltage_domains CORE -pins $pin_layer_supply
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
    -pitch $rail_strap_pitch -offset $rail_strap_offset
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch_m8 -offset $strap_offset
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing \
    -pitch $strap_pitch_m9 -offset $strap_offset

# find the center between the bank arrays
set core [$block getCoreArea]
set core_middle [expr {([$core xMin] + [$core xMax]) / 2}]
set center_left [$core xMin]
set center_right [$core xMax]
foreach inst $macros {
    if {[[$inst getMaster] getName] ne $bank_master} {
        continue
    }
    set box [$inst getBBox]
    if {[$box xMax] <= $core_middle} {
        set center_left [expr {max($center_left, [$box xMax])}]
    } else {
        set center_right [expr {min($center_right, [$box xMin])}]
    }
}
set center_left [expr {double($center_left - [$core xMin]) / $dbu}]
set center_right [expr {double($center_right - [$core xMin]) / $dbu}]

# add rail straps midway between the others over the center
# The compaction network draws the most current there, while the read bus over the arrays keeps
# the sparse pitch.
set half_pitch [expr {$rail_strap_pitch / 2}]
set center_offset [expr {$rail_strap_offset + $half_pitch
    + ceil(($center_left - $rail_strap_offset - $half_pitch) / $rail_strap_pitch) * $rail_strap_pitch}]
add_pdn_stripe -grid core -layer M5 -width $rail_strap_width -spacing $rail_strap_spacing \
    -pitch $rail_strap_pitch -offset $center_offset \
    -number_of_straps [expr {int(($center_right - $center_offset) / $rail_strap_pitch) + 1}]

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitches keep the V6 and V8 arrays within the spacing rules of the kit. Short stacks
# keep the M6 landings under the strap within the M6 width limit of 0.64 um.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078 -max_rows $rail_via_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, from their M4 pins to M8
# Short via stacks over the macros leave most M6 tracks under the M8 straps to the read bus.
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078 -max_rows $macro_via_rows

pdngen -failed_via_report $out_dir/failed_vias.rpt
