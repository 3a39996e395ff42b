# =============================================================================
# pin_place.tcl    Port sides of bis
# =============================================================================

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

set die_ux   [expr {$core_ux + $core_margin}]
set die_uy   [expr {$core_uy + $core_margin}]
set centre_x [expr {$die_ux / 2}]

# -----------------------------------------------------------------------------
# Clock at mid-north
# -----------------------------------------------------------------------------

place_pin -pin_name clk -layer $pin_layer_vertical \
    -location [list [snap $centre_x 0.048] $die_uy] -pin_size {0.024 0.240} -force_to_die_boundary

# -----------------------------------------------------------------------------
# Home agent and main reset, north edge centre
# -----------------------------------------------------------------------------

set north_lx [expr {$centre_x - $north_pin_span / 2}]
set north_ux [expr {$centre_x + $north_pin_span / 2}]
set_io_pin_constraint -region top:$north_lx-$north_ux -pin_names [ports_matching {ha_* rst_n}]

# -----------------------------------------------------------------------------
# GPU link, south edge centre
# -----------------------------------------------------------------------------

set south_lx [expr {$centre_x - $south_pin_span / 2}]
set south_ux [expr {$centre_x + $south_pin_span / 2}]
set_io_pin_constraint -region bottom:$south_lx-$south_ux -pin_names [ports_matching {link_*}]

# -----------------------------------------------------------------------------
# Ring and test, west in and east out
# -----------------------------------------------------------------------------

# Both side groups stay beside the north band, clear of the SRAM band.
set side_ly $band_uy
set side_uy $core_uy
set_io_pin_constraint -region left:$side_ly-$side_uy \
    -pin_names [ports_matching {ring_in_* ring_clk ring_rst_n scan_in* scan_en test_mode}]
set_io_pin_constraint -region right:$side_ly-$side_uy \
    -pin_names [ports_matching {ring_out_* scan_out*}]

place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -min_distance 2 -min_distance_in_tracks
