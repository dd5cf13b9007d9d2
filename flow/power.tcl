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
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
# The cut pitches keep the V6 and V8 arrays within the spacing rules of the kit.
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# macros, from their M4 pins to M8
define_pdn_grid -name macros -macro -default -voltage_domains CORE -halo 0
add_pdn_stripe -grid macros -layer M5 -width $macro_strap_width -pitch $macro_strap_pitch \
    -offset $macro_strap_offset
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M8} -cut_pitch 0.078

pdngen -failed_via_report $out_dir/failed_vias.rpt

# give M8 and M9 the resistance of the extraction rules, which the platform leaves out
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
