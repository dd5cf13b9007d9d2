# Garcinia-CTX pins
#
# Every signal pin has a recorded place (flow/pin_places.txt): its edge, layer and offset from
# the core's lower-left corner along that edge. The record was written from the signed-off
# layout when the outline was frozen, so that pins keep their edges and their order when a die
# margin changes. Each pin goes onto the nearest free track of its layer at that offset, and is
# fixed, so that no later stage moves it.

if {$flow_stage eq "floorplan"} {
    set die [$block getDieArea]
    set core [$block getCoreArea]
    set die_width [expr {double([$die xMax]) / $dbu}]
    set die_height [expr {double([$die yMax]) / $dbu}]
    set core_x [expr {double([$core xMin]) / $dbu}]
    set core_y [expr {double([$core yMin]) / $dbu}]

    set place_file [file join [file dirname [info script]] pin_places.txt]
    set handle [open $place_file]
    set placed_count 0
    while {[gets $handle line] >= 0} {
        if {[string trim $line] eq "" || [string index $line 0] eq "#"} { continue }
        if {[llength $line] != 6} { error "pins: line not understood in $place_file: $line" }
        lassign $line edge name layer offset width height
        switch $edge {
            west  { set location [list [expr {$width / 2}] [expr {$core_y + $offset}]] }
            east  { set location [list [expr {$die_width - $width / 2}] [expr {$core_y + $offset}]] }
            north { set location [list [expr {$core_x + $offset}] [expr {$die_height - $height / 2}]] }
            south { set location [list [expr {$core_x + $offset}] [expr {$height / 2}]] }
            default { error "pins: unknown edge $edge in $place_file" }
        }
        if {[$block findBTerm $name] eq "NULL"} { error "pins: $place_file names $name, which is no port" }
        place_pin -pin_name $name -layer $layer -location $location -pin_size [list $width $height] \
            -force_to_die_boundary
        incr placed_count
    }
    close $handle

    # every signal port has a place
    set unplaced {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} { continue }
        if {[$bterm getFirstPinPlacementStatus] eq "NONE" || [$bterm getFirstPinPlacementStatus] eq "UNPLACED"} {
            lappend unplaced [$bterm getName]
        }
    }
    if {[llength $unplaced]} { error "pins: [llength $unplaced] ports have no recorded place: [lrange $unplaced 0 9]" }
    puts "pins: $placed_count pins placed at their recorded offsets"
}
