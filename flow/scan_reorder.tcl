# =============================================================================
# scan_reorder.tcl    Chains reordered by clock leaf after the tree
# =============================================================================

# A shift step from one flop to the next has no logic, so a capture clock
# later than the launch clock must be made up by hold buffers. Each chain
# keeps its flops and its ends, and is stitched again by tiles of the
# chain's band, taken in a serpentine from west to east. Inside a tile the
# leaves of the tree follow each other from the latest clock arrival at FF
# to the earliest, so that a step between leaves launches late and
# captures early. Only the step into the next tile can go the other way.
# Repair buffers and inverter pairs on a shift step are dropped with it.
# The last flop stays last, because repair may have merged the way to
# scan_out with that flop's functional fanout.

source flow/sram_lead.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Buffers and inverters of any kind, as repair uses clock inverters too.
proc single_input {inst} {
    set master [$inst getMaster]
    if {[$master isSequential] || [$master isBlock]} { return 0 }
    set inputs 0
    set outputs 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        if {[$mterm getIoType] eq "INPUT"} { incr inputs } elseif {[$mterm getIoType] eq "OUTPUT"} { incr outputs }
    }
    expr {$inputs == 1 && $outputs == 1}
}

# Back from a pin through buffers and inverters to the flop or port that
# drives it: {flop INST} or {port NAME}, or {} for any other driver.
proc scan_source {pin} {
    set net [$pin getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} { return [list port [$bterm getName]] }
        }
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq ""} break
        if {[string match SDFH* [[$driver getMaster] getName]]} { return [list flop $driver] }
        if {[string match scan_out_gate_* [$driver getName]]} {
            set net [[$driver findITerm A] getNet]
            continue
        }
        if {![single_input $driver]} break
        foreach iterm [$driver getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return {}
}

# -----------------------------------------------------------------------------
# Chains as stitched
# -----------------------------------------------------------------------------

set successor {}
set heads {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [scan_source [$inst findITerm SI]] kind source
    switch -- $kind {
        flop    { dict set successor [$source getName] $inst }
        port    { dict set heads $source $inst }
        default { utl::error FLW 80 "scan flop [$inst getName] has no source on its SI pin" }
    }
}

for {set chain 0} {$chain < $scan_chains_main + $scan_chains_ring} {incr chain} {
    set flop [dict get $heads "scan_in\[$chain\]"]
    set head_net [[$flop findITerm SI] getNet]
    set flops [list $flop]
    while {[dict exists $successor [$flop getName]]} {
        set flop [dict get $successor [$flop getName]]
        lappend flops $flop
    }
    lassign [scan_source [$block findBTerm "scan_out\[$chain\]"]] kind last
    if {$kind ne "flop" || $last ne [lindex $flops end]} {
        utl::error FLW 81 "chain $chain does not end at scan_out\[$chain\]"
    }

    # Leaves by tile and arrival
    set clock [expr {$chain < $scan_chains_main ? "clk" : "ring_clk"}]
    set leaves {}
    foreach flop [lrange $flops 0 end-1] {
        lassign [$flop getLocation] x y
        dict lappend leaves [[[$flop findITerm CLK] getNet] getName] [list $flop $x $y]
    }
    set order {}
    dict for {leaf members} $leaves {
        set count [llength $members]
        set mean_x [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 1 }]] / $count / $dbu}]
        set mean_y [expr {[tcl::mathop::+ {*}[lmap member $members { lindex $member 2 }]] / $count / $dbu}]
        set column [expr {int(floor($mean_x / $scan_tile))}]
        set row    [expr {int(floor($mean_y / $scan_tile))}]
        if {$column % 2} { set row [expr {-$row}] }
        set time [pin_arrival [[lindex $members 0 0] getName]/CLK fast $clock]
        lappend order [list $leaf $column $row $time]
    }
    set order [lsort -integer -index 1 [lsort -integer -index 2 [lsort -real -decreasing -index 3 $order]]]
    set stitched {}
    foreach leaf $order {
        foreach member [lsort -integer -index 1 [dict get $leaves [lindex $leaf 0]]] {
            lappend stitched [lindex $member 0]
        }
    }
    lappend stitched $last

    # Stitching
    foreach flop $flops { [$flop findITerm SI] disconnect }
    set previous $head_net
    foreach flop $stitched {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
    }
    puts [format "FLOW scan_chain_%d     %10d flops %6d leaves" $chain [llength $stitched] [dict size $leaves]]
}
