# =============================================================================
# pins_plan.tcl    Pins of a part placed against its placed logic
# =============================================================================
#
# Usage: FLOW_DB=3_place.odb FLOW_SDC=constraints/bis_flow.sdc
#        PINS_DEF=planned.def laypnr -exit pins_plan.tcl
# Places every signal pin on the floorplan's sides again, now that the logic
# behind each pin has its place, and writes the DEF for scripts/pins_frozen.tcl.
# Run from the repository root with the part's FLOW_OUTLINE.

source flow/settings.tcl
source flow/load.tcl

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
proc snap {value grid} { expr {round($value / $grid) * $grid} }

set die        [$block getDieArea]
set die_width  [expr {double([$die xMax]) / $dbu}]
set die_height [expr {double([$die yMax]) / $dbu}]
set core_uy    [expr {double([[$block getCoreArea] yMax]) / $dbu}]
set band_uy 0.0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $dir_sram_master} continue
    set band_uy [expr {max($band_uy, double([[$inst getBBox] yMax]) / $dbu)}]
}

# Pins placed from a frozen file are fixed, and place_pins would keep them.
foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] { $pin setPlacementStatus PLACED }
}
set pins_file {}
source flow/pin_place.tcl
write_def $::env(PINS_DEF)
