# =============================================================================
# macro_place.tcl    Directory band and queue SRAMs of bis
# =============================================================================

# The band holds eight way pairs, four on each side of the spine. In a pair
# the bank 0 SRAM is mirrored so that its pins face the bank 1 SRAM across
# the way channel, and pairs abut back to back. The derivative's grid folds
# the band into two rows: ways 0 to 3 west of the spine and 4 to 7 east,
# the lower two of each side in the south row.
set band_lx [snap [expr {$core_lx + ($core_width - $band_length) / 2}] 0.054]
set band_ly [expr {$core_ly + $south_band_height}]
set band_uy [expr {$band_ly + $sram_band_height}]
if {$sram_arrangement ne "band"} {
    set band_uy [expr {$band_ly + 2 * $sram_band_height + $row_gap}]
}

proc pair_origin {way} {
    global sram_arrangement band_lx band_ly pair_width spine_width sram_band_height row_gap
    if {$sram_arrangement eq "band"} {
        return [list [expr {$band_lx + $way * $pair_width + ($way >= 4 ? $spine_width : 0)}] $band_ly]
    }
    set column [expr {2 * ($way / 4) + $way % 2}]
    set row    [expr {($way % 4) / 2}]
    set x [expr {$band_lx + $column * $pair_width + ($column >= 2 ? $spine_width : 0)}]
    set y [expr {$band_ly + $row * ($sram_band_height + $row_gap)}]
    return [list $x $y]
}

set dir_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $dir_sram_master} continue
    if {![regexp {u_dir_b(\d+)_w(\d+)} [$inst getName] -> bank way]} {
        utl::error FLW 10 "directory SRAM [$inst getName] has no bank and way in its name"
    }
    lassign [pair_origin $way] pair_lx pair_ly
    if {$bank == 0} {
        place_macro -macro_name [$inst getName] -location [list $pair_lx $pair_ly] -orientation MY
    } else {
        set sram_lx [expr {$pair_lx + $sram_width + $way_channel_width}]
        place_macro -macro_name [$inst getName] -location [list $sram_lx $pair_ly] -orientation R0
    }
    lappend dir_srams $inst
}
if {[llength $dir_srams] != 16} {
    utl::error FLW 11 "expected 16 directory SRAMs, found [llength $dir_srams]"
}

# Queue SRAMs stand upright on the band, either side of the centre, with
# their pins facing the pipeline logic under the home-agent pins. A north
# band too low for them puts them beside the band's ends, level with the
# gap between the rows.
set centre_x [expr {$core_lx + $core_width / 2}]
set queue_master [[ord::get_db] findMaster $queue_sram_master]
set queue_width  [expr {double([$queue_master getWidth]) / $dbu}]
set queue_height [expr {double([$queue_master getHeight]) / $dbu}]
set queue_ly $band_uy
if {$core_ly + $core_height - $band_uy < $queue_height + 2 * $macro_halo} {
    set queue_ly [snap [expr {$band_ly + $sram_band_height + $row_gap / 2 - $queue_height / 2}] 0.048]
}
set queue_srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $queue_sram_master} continue
    if {[string match *replay* [$inst getName]]} {
        set x [snap [expr {$centre_x - $queue_sram_offset - $queue_width}] 0.054]
        place_macro -macro_name [$inst getName] -location [list $x $queue_ly] -orientation MY
    } else {
        set x [snap [expr {$centre_x + $queue_sram_offset}] 0.054]
        place_macro -macro_name [$inst getName] -location [list $x $queue_ly] -orientation R0
    }
    lappend queue_srams $inst
}
if {[llength $queue_srams] != 2} {
    utl::error FLW 12 "expected 2 queue SRAMs, found [llength $queue_srams]"
}

foreach inst [concat $dir_srams $queue_srams] {
    $inst setPlacementStatus FIRM
}
