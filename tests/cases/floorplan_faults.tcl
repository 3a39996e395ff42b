# =============================================================================
# floorplan_faults.tcl    Placed bis with floorplan faults injected
# =============================================================================
#
# Usage: FLOW_DEF=placed.def FAULT_DEF=bad.def openroad -exit floorplan_faults.tcl
# The floorplan check must reject the result.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)
set block [ord::get_db_block]

# A queue SRAM turned R90
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $queue_sram_master} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
        break
    }
}

# clk moved to the south edge
set pin [lindex [[$block findBTerm clk] getBPins] 0]
set box [lindex [$pin getBoxes] 0]
set layer [$box getTechLayer]
set x [$box xMin]
odb::dbBox_destroy $box
odb::dbBox_create $pin $layer $x 0 [expr {$x + 24}] 240

# One scan flop cut out of its chain
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm SI] disconnect
        break
    }
}

# One flop off the supply
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}

write_def $::env(FAULT_DEF)
