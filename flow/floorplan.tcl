# =============================================================================
# floorplan.tcl    Outline, macros, pins, taps, grid and scan flops
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

proc snap {value grid} { expr {round($value / $grid) * $grid} }

# -----------------------------------------------------------------------------
# Core size from the synthesized netlist
# -----------------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

set core_area   [expr {($cell_area + $macro_area) / $core_utilization}]
set core_width  [snap [expr {sqrt($core_area * $core_aspect)}] 0.432]
set core_height [snap [expr {$core_area / $core_width}] 0.54]
if {[llength $core_size] == 2} {
    lassign $core_size core_width core_height
}

# The SRAM band and the north band set a lower bound on the outline. The
# strip's band holds the eight way pairs in one row, and the derivative's
# two rows of four.
set dir_master  [[ord::get_db] findMaster $dir_sram_master]
set sram_width  [expr {double([$dir_master getWidth]) / $dbu}]
set pair_width  [expr {2 * $sram_width + $way_channel_width}]
if {$sram_arrangement eq "band"} {
    set band_length [expr {8 * $pair_width + $spine_width}]
    set min_height  [expr {$south_band_height + $sram_band_height + $north_band_min}]
} else {
    set band_length [expr {4 * $pair_width + $spine_width}]
    set min_height  [expr {$south_band_height + 2 * $sram_band_height + $row_gap + $north_band_min}]
}
if {$core_width < $band_length + 2 * $macro_halo} {
    utl::warn FLW 1 "core width [format %.2f $core_width] um is below the SRAM band, widened"
    set core_width [snap [expr {$band_length + 2 * $macro_halo + 0.432}] 0.432]
}
if {$core_height < $min_height} {
    utl::warn FLW 2 "core height [format %.2f $core_height] um leaves no north band, raised"
    set core_height [snap [expr {$min_height + 0.27}] 0.54]
}

puts [format "FLOW cell_area_um2   %10.1f" $cell_area]
puts [format "FLOW macro_area_um2  %10.1f" $macro_area]
puts [format "FLOW core_um         %10.2f x %.2f" $core_width $core_height]
puts [format "FLOW utilization     %10.3f" [expr {($cell_area + $macro_area) / $core_width / $core_height}]]

# A fixed die holds the core at its centre, on the site and row grid.
if {[llength $die_size] == 2} {
    lassign $die_size die_width die_height
    set core_lx [snap [expr {($die_width - $core_width) / 2}] 0.054]
    set core_ly [snap [expr {($die_height - $core_height) / 2}] 0.27]
} else {
    set core_lx $core_margin
    set core_ly $core_margin
}
set core_ux [expr {$core_lx + $core_width}]
set core_uy [expr {$core_ly + $core_height}]
if {[llength $die_size] != 2} {
    set die_width  [expr {$core_ux + $core_margin}]
    set die_height [expr {$core_uy + $core_margin}]
}
if {$core_lx < $core_margin || $core_ly < $core_margin ||
    $die_width - $core_ux < $core_margin - 1e-6 || $die_height - $core_uy < $core_margin - 1e-6} {
    utl::error FLW 4 "the core leaves less than $core_margin um to the die"
}
initialize_floorplan -site $site_name \
    -die_area  [list 0 0 $die_width $die_height] \
    -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform_dir/openRoad/make_tracks.tcl

set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Metal revision
# -----------------------------------------------------------------------------

# Its tie cells and their nets stay as synthesized, with no buffer, resize
# or removal, so that a new revision changes metal alone.
set revision_ties 0
foreach inst [$block getInsts] {
    if {![string match {u_config.u_revision.*} [$inst getName]]} continue
    $inst setDoNotTouch 1
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} { [$iterm getNet] setDoNotTouch 1 }
    }
    incr revision_ties
}
if {$revision_ties != 16} { utl::error FLW 3 "the metal revision has $revision_ties tie cells, not 16" }

# -----------------------------------------------------------------------------
# Stages
# -----------------------------------------------------------------------------

source flow/macro_place.tcl
source flow/pin_place.tcl
source flow/tapcell.tcl
source flow/pdn.tcl
source flow/scan_swap.tcl

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

write_db  $out_dir/2_floorplan.odb
write_def $out_dir/2_floorplan.def
