# =============================================================================
# tapcell.tcl    Row cuts, end caps and well taps
# =============================================================================

tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
    -halo_width_x $macro_halo -halo_width_y $macro_halo

# Short row segments in the way channels can be left without a tap. Each
# row that has none gets one at its west end.
set tap_cell  [[ord::get_db] findMaster $tap_master]
set tap_sites {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
        lassign [$inst getLocation] x y
        dict lappend tap_sites $y $x
    }
}
set added 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set covered 0
    if {[dict exists $tap_sites [$box yMin]]} {
        foreach x [dict get $tap_sites [$box yMin]] {
            if {$x >= [$box xMin] && $x < [$box xMax]} { set covered 1; break }
        }
    }
    if {$covered} continue
    set tap [odb::dbInst_create $block $tap_cell "TAP_ROW_[$row getName]"]
    $tap setOrient [$row getOrient]
    $tap setLocation [$box xMin] [$box yMin]
    $tap setPlacementStatus FIRM
    incr added
}
puts [format "FLOW taps_added      %10d" $added]
