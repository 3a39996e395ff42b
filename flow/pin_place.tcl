# =============================================================================
# pin_place.tcl    Pin positions of bis
# =============================================================================

# Every pin stands where release 1.4 placed it, so that the abutting home
# agent, the channel to the link layer and the ring keep their wiring from
# one release to the next. The sides are the floorplan's: home agent and
# main reset on the north edge centre, clock at mid-north, link on the south
# edge centre, ring input and test ports west, ring output and scan outputs
# east.
set pins_file flow/pins_frozen.txt
set source [open $pins_file]
set placed 0
foreach line [split [read $source] \n] {
    if {[regexp {^\s*(#|$)} $line]} continue
    lassign $line name layer x y width height
    place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list $width $height] \
        -force_to_die_boundary
    incr placed
}
close $source

# Every signal port must have a position.
set ports 0
foreach bterm [[ord::get_db_block] getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr ports }
}
if {$placed != $ports} {
    error "$pins_file places $placed pins, the design has $ports signal ports"
}
