# =============================================================================
# hold_buffers.tcl    Hold-buffer area against standard-cell area
# =============================================================================
#
# Usage: FLOW_DEF=final.def openroad -exit hold_buffers.tcl
# Exits 1 at 10% or more, or when the layout holds no standard cells.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set limit_pct 10.0

# The timing repair names every hold buffer it adds hold<N>. Fill, decap and
# tap cells are no logic and stay out of the standard-cell area. So do the
# spare cells (spare_g<NN>_<kind>_<k>), which would otherwise lower the share.
set cell_area 0.0
set hold_area 0.0
set hold_count 0
set spare_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    if {[regexp {^spare_g\d\d_.+_\d+$} [$inst getName]]} {
        incr spare_count
        continue
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + $area}]
        incr hold_count
    }
}
if {$cell_area == 0.0} {
    puts "FAIL no standard cells in $::env(FLOW_DEF)"
    exit 1
}

set share [expr {100.0 * $hold_area / $cell_area}]
puts [format "HOLD buffers %d area_um2 %.1f cell_area_um2 %.1f share_pct %.2f limit_pct %.1f spares_excluded %d" \
    $hold_count $hold_area $cell_area $share $limit_pct $spare_count]
if {$share >= $limit_pct} {
    puts [format "FAIL hold buffers take %.2f%% of the standard-cell area" $share]
    exit 1
}
