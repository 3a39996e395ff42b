# =============================================================================
# utilization.tcl    Core utilization of a placed or routed layout
# =============================================================================
#
# Usage: FLOW_DEF=layout.def openroad -exit utilization.tcl
# Exits 1 when the layout has no core rows or no placed cells.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
if {[llength [$block getRows]] == 0 || $core_area == 0.0} {
    puts "FAIL $::env(FLOW_DEF) has no core rows"
    exit 1
}

# Fill and decap cells are free area. Taps count, as in the floorplan.
# Spare cells hold their sites, so they count too, and their own sum gives
# the logic area without them.
set area {logic 0.0 tap 0.0 macro 0.0}
set spare_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$inst getPlacementStatus] eq "NONE" || [regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set kind [expr {[$master isBlock] ? "macro" : ([string match TAPCELL* [$master getName]] ? "tap" : "logic")}]
    set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    dict set area $kind [expr {[dict get $area $kind] + $cell_area}]
    if {$kind eq "logic" && [regexp {^spare_g\d\d_.+_\d+$} [$inst getName]]} {
        set spare_area [expr {$spare_area + $cell_area}]
    }
}
if {[dict get $area logic] == 0.0} {
    puts "FAIL no placed standard cells in $::env(FLOW_DEF)"
    exit 1
}

set used [tcl::mathop::+ {*}[dict values $area]]
set free [expr {$core_area - [dict get $area macro]}]
puts [format "UTIL core_um2 %.1f cells_um2 %.1f taps_um2 %.1f macros_um2 %.1f utilization_pct %.1f cell_share_of_free_pct %.1f spares_um2 %.1f logic_without_spares_um2 %.1f" \
    $core_area [dict get $area logic] [dict get $area tap] [dict get $area macro] \
    [expr {100.0 * $used / $core_area}] [expr {100.0 * ([dict get $area logic] + [dict get $area tap]) / $free}] \
    $spare_area [expr {[dict get $area logic] - $spare_area}]]
