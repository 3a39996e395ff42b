# =============================================================================
# pin_place.tcl    Pin positions of bis
# =============================================================================

# The sides are the floorplan's: home agent and main reset on the north edge
# centre, clock at mid-north, link on the south edge centre, ring input and
# test ports west, ring output and scan outputs east. A part without a pin
# file gets its pins placed on those sides, for its pins to be planned.
if {$pins_file eq ""} {
    proc ports_matching {patterns} {
        set names {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            foreach pattern $patterns {
                if {[string match $pattern $name]} { lappend names $name; break }
            }
        }
        return $names
    }

    set centre_x [expr {$die_width / 2}]
    place_pin -pin_name clk -layer $pin_layer_vertical \
        -location [list [snap $centre_x 0.048] $die_height] -pin_size {0.024 0.240} -force_to_die_boundary

    set north_lx [expr {$centre_x - $north_pin_span / 2}]
    set north_ux [expr {$centre_x + $north_pin_span / 2}]
    set_io_pin_constraint -region top:$north_lx-$north_ux -pin_names [ports_matching {ha_* rst_n}]

    set south_lx [expr {$centre_x - $south_pin_span / 2}]
    set south_ux [expr {$centre_x + $south_pin_span / 2}]
    set_io_pin_constraint -region bottom:$south_lx-$south_ux -pin_names [ports_matching {link_*}]

    # Both side groups stay beside the north band, clear of the SRAMs.
    set side_ly [expr {$band_uy + $macro_halo}]
    set side_uy $core_uy
    set_io_pin_constraint -region left:$side_ly-$side_uy \
        -pin_names [ports_matching {ring_in_* ring_clk ring_rst_n scan_in* scan_en test_mode}]
    set_io_pin_constraint -region right:$side_ly-$side_uy \
        -pin_names [ports_matching {ring_out_* scan_out*}]

    place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 \
        -min_distance_in_tracks
    return
}

# Every pin stands where it was frozen, so that the abutting home agent, the
# channel to the link layer and the ring keep their wiring from one release
# to the next. The strip's pins are where release 1.4 placed them.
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
