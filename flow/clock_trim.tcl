# =============================================================================
# clock_trim.tcl    Late clock leaves sped up on the routed tree
# =============================================================================

# The tree builder balances the branches behind the clock gates coarsely.
# It may hang a gate on a leaf net and then build three more levels behind
# it, so that after detailed routing the latest leaves stand up to 40 ps
# after the mean flop arrival at SS. That end of the spread, with the SRAM
# lead at the other end, sets the skew. Steps go on until every leaf lies
# within the limit.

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
    pin_up [$gate findITerm CLK]
}

# Moves a clock input pin to a net, with both nets' dont_touch held.
proc pin_move {pin net} {
    set old [$pin getNet]
    set held [list [$old isDoNotTouch] [$net isDoNotTouch]]
    $old setDoNotTouch 0
    $net setDoNotTouch 0
    $pin disconnect
    $pin connect $net
    $old setDoNotTouch [lindex $held 0]
    $net setDoNotTouch [lindex $held 1]
}

# Each step below returns the script that takes it back, or "" when it
# cannot be made. pin_up moves a clock input pin from its net to the net
# that feeds that net's driver.
proc pin_up {pin} {
    set net [$pin getNet]
    if {[llength [$net getBTerms]]} { return "" }
    set driver [tree_driver $net]
    if {$driver eq "" || [[$driver getMaster] getName] ni [concat $::clock_tree_cells $::clock_root_cell]} { return "" }
    pin_move $pin [[$driver findITerm A] getNet]
    return [list pin_move $pin $net]
}

proc clock_upsize {inst} {
    if {$inst eq ""} { return "" }
    set sizes $::clock_tree_cells
    set master [$inst getMaster]
    set size [lsearch $sizes [$master getName]]
    if {$size < 0 || $size == [llength $sizes] - 1} { return "" }
    $inst swapMaster [[ord::get_db] findMaster [lindex $sizes $size+1]]
    return [list $inst swapMaster $master]
}

# A late leaf behind a gate moves the gate up. Any other late leaf is sized
# up, or has its driver sized up, or hangs one level up, and the first of
# these that makes the latest leaf earlier is kept. A step that does not is
# taken back, and the trim ends when none does.
proc clock_trim {flop_mean limit steps} {
    set moved 0
    set leaves [leaf_arrivals]
    set first [expr {[lindex $leaves 0 1] - $flop_mean}]
    for {set step 0} {$step < $steps} {incr step} {
        lassign [lindex $leaves 0] leaf time
        if {$time - $flop_mean <= $limit} break
        set gate [leaf_gate $leaf]
        if {$gate ne ""} {
            set tries [list [list gate_up $gate]]
        } else {
            set tries [list [list clock_upsize $leaf] \
                            [list clock_upsize [tree_driver [[$leaf findITerm A] getNet]]] \
                            [list pin_up [$leaf findITerm A]]]
        }
        set kept 0
        foreach try $tries {
            set undo [eval $try]
            if {$undo eq ""} continue
            set leaves [leaf_arrivals]
            if {[lindex $leaves 0 1] < $time} {
                set kept 1
                break
            }
            eval $undo
            set leaves [leaf_arrivals]
        }
        if {!$kept} break
        incr moved
    }
    set last [expr {[lindex $leaves 0 1] - $flop_mean}]
    puts [format "FLOW clock_trim_steps %10d latest leaf %.1f to %.1f ps after the mean" $moved $first $last]
    return $moved
}
