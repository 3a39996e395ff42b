# =============================================================================
# way_regions.tcl    Capture registers of each way in its channel
# =============================================================================

# The capture register of a way and the bank multiplexer in front of it
# belong between the two SRAMs of the pair, so the read data crosses only
# the channel. The rest of the way slice is left to the placer.
proc driver_inst {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

for {set way 0} {$way < 8} {incr way} {
    set bank0 [$block findInst "u_dir_b0_w$way.u_macro"]
    set bank1 [$block findInst "u_dir_b1_w$way.u_macro"]
    set lx [[$bank0 getBBox] xMax]
    set ux [[$bank1 getBBox] xMin]
    set ly [[$bank0 getBBox] yMin]
    set uy [[$bank0 getBBox] yMax]

    set region [odb::dbRegion_create $block "way$way\_channel"]
    $region setRegionType $way_region_type
    odb::dbBox_create $region $lx $ly $ux $uy
    set group [odb::dbGroup_create $region "way$way\_capture"]

    set members 0
    foreach inst [$block getInsts] {
        if {![string match "u_way$way.$way_capture_register*" [$inst getName]]} continue
        $group addInst $inst
        incr members
        set mux [driver_inst [[$inst findITerm D] getNet]]
        if {$mux ne "" && ![[$mux getMaster] isSequential] && [$mux getGroup] eq "NULL"} {
            $group addInst $mux
            incr members
        }
    }
    puts [format "FLOW way%d_channel      %8d" $way $members]
}
