# =============================================================================
# pins_frozen.tcl    Pin positions of a routed bis, for the floorplan
# =============================================================================
#
# Usage: FLOW_DEF=final.def PINS_FILE=flow/pins_frozen.txt PINS_SOURCE=text
#        openroad -exit pins_frozen.tcl

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set rows {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set pins [$bterm getBPins]
    if {[llength $pins] != 1} {
        error "pin [$bterm getName] has [llength $pins] shapes"
    }
    set boxes [[lindex $pins 0] getBoxes]
    if {[llength $boxes] != 1} {
        error "pin [$bterm getName] has [llength $boxes] boxes"
    }
    set box [lindex $boxes 0]
    set width  [expr {double([$box xMax] - [$box xMin]) / $units}]
    set height [expr {double([$box yMax] - [$box yMin]) / $units}]
    set x [expr {double([$box xMin] + [$box xMax]) / 2 / $units}]
    set y [expr {double([$box yMin] + [$box yMax]) / 2 / $units}]
    lappend rows [format "%-22s %-3s %10.4f %10.4f %7.4f %7.4f" \
        [$bterm getName] [[$box getTechLayer] getName] $x $y $width $height]
}

set out [open $::env(PINS_FILE) w]
puts $out "# Written by scripts/pins_frozen.tcl from $::env(PINS_SOURCE)."
puts $out "# Port, layer, centre x and y, width and height (um)"
puts $out [join [lsort $rows] \n]
close $out
puts "PINS [llength $rows] written to $::env(PINS_FILE)"
