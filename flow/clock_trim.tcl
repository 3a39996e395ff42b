# =============================================================================
# clock_trim.tcl    Late clock leaves sped up on the routed tree
# =============================================================================

# The tree builder balances the branches behind the clock gates coarsely.
# It may hang a gate on a leaf net and then build three more levels behind
# it, so that after detailed routing the latest leaves stand up to 40 ps
# after the mean flop arrival at SS. That end of the spread, with the SRAM
# lead at the other end, sets the skew. A late leaf behind a gate moves the
# gate's clock pin one level up the tree. Any other late leaf has its driver
# sized up. Steps go on until every leaf lies within the limit.

proc leaf_time {pin} {
    with_output_to_variable text [list report_arrival -scene slow -digits 6 [get_pins $pin]]
    set at [string first "(clk ^) r " $text]
    if {$at < 0 || [scan [string range $text $at+10 end] %f:%f early late] != 2} { return "" }
    expr {($early + $late) / 2}
}

proc leaf_arrivals {} {
    set leaves {}
    foreach inst [$::block getInsts] {
        if {[[$inst getMaster] getName] ni $::clock_tree_cells} continue
        set net [[$inst findITerm Y] getNet]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
                set time [leaf_time "[[$iterm getInst] getName]/CLK"]
                if {$time ne ""} { lappend leaves [list $inst $time] }
                break
            }
        }
    }
    lsort -real -decreasing -index 1 $leaves
}

# The clock gate above a tree cell, or "" when the cell hangs on no gate
proc leaf_gate {inst} {
    while {1} {
        set net [[$inst findITerm A] getNet]
        if {[llength [$net getBTerms]]} { return "" }
        set inst [tree_driver $net]
        if {$inst eq ""} { return "" }
        if {[string match ICG* [[$inst getMaster] getName]]} { return $inst }
    }
}

proc gate_up {gate} {
    set pin [$gate findITerm CLK]
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} { return 0 }
    set driver [tree_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni [concat $::clock_tree_cells $::clock_root_cell]} { return 0 }
    set upper [[$driver findITerm A] getNet]
    set held [list [$net isDoNotTouch] [$upper isDoNotTouch]]
    $net setDoNotTouch 0
    $upper setDoNotTouch 0
    $pin disconnect
    $pin connect $upper
    $net setDoNotTouch [lindex $held 0]
    $upper setDoNotTouch [lindex $held 1]
    return 1
}

proc clock_upsize {inst} {
    set sizes $::clock_tree_cells
    set size [lsearch $sizes [[$inst getMaster] getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} { return 0 }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    return 1
}

proc clock_trim {flop_mean limit steps} {
    set moved 0
    set first [expr {[lindex [leaf_arrivals] 0 1] - $flop_mean}]
    for {set step 0} {$step < $steps} {incr step} {
        lassign [lindex [leaf_arrivals] 0] leaf time
        if {$time - $flop_mean <= $limit} break
        set gate [leaf_gate $leaf]
        if {$gate ne ""} {
            set done [gate_up $gate]
        } else {
            set done [clock_upsize $leaf]
        }
        if {!$done} break
        incr moved
    }
    set last [expr {[lindex [leaf_arrivals] 0 1] - $flop_mean}]
    puts [format "FLOW clock_trim_steps %10d latest leaf %.1f to %.1f ps after the mean" $moved $first $last]
    return $moved
}
