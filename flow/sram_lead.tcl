# =============================================================================
# sram_lead.tcl    Trim of the SRAM clock lead, one step at a time
# =============================================================================

# Each SRAM group is clocked through a short chain of clk_sram_* buffers
# from a tree net. A step slows the pins by a few ps: the buffer at the
# pins is made weaker, and once the weakest is reached a full-size buffer
# is added in series. A step back does the reverse, and at the end moves
# the chain's input one tree level up.

proc pin_arrival {pin corner {clock clk}} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 6 [get_pins $pin]]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        utl::error FLW 60 "no clock arrival at $pin"
    }
    expr {($early + $late) / 2}
}

proc tree_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
}

proc centre {box} {
    list [expr {double([$box xMin] + [$box xMax]) / 2 / $::dbu}] [expr {double([$box yMin] + [$box yMax]) / 2 / $::dbu}]
}

proc sram_pin_net {pin} {
    lassign [split $pin /] inst_name pin_name
    [[$::block findInst $inst_name] findITerm $pin_name] getNet
}

proc sram_driver {pin} {
    tree_driver [sram_pin_net $pin]
}

proc sram_size {inst} {
    lsearch $::clock_sram_sizes [[$inst getMaster] getName]
}

proc sram_resize {inst size} {
    $inst swapMaster [[ord::get_db] findMaster [lindex $::clock_sram_sizes $size]]
}

proc sram_slower {group pin} {
    set last [sram_driver $pin]
    set size [sram_size $last]
    if {$size < [llength $::clock_sram_sizes] - 1} {
        sram_resize $last [incr size]
        return 1
    }
    set stage [llength [lsearch -all [lmap inst [$::block getInsts] { $inst getName }] clk_sram_${group}_stage*]]
    set location [centre [$last getBBox]]
    set added [insert_buffer -net [[sram_pin_net $pin] getName] -buffer_cell $::clock_sram_cell -location $location \
        -buffer_name clk_sram_${group}_stage[incr stage] -net_name clk_sram_${group}_net$stage]
    sram_resize $added 0
    return 1
}

proc sram_faster {group pin} {
    set last [sram_driver $pin]
    set size [sram_size $last]
    if {$size > 0} {
        sram_resize $last [incr size -1]
        return 1
    }
    set input [$last findITerm A]
    set upper [tree_driver [$input getNet]]
    if {[string match clk_sram_${group}* [$upper getName]]} {
        # The series buffer ahead of the last one goes, and the last one
        # takes the weakest size, which undoes one step of sram_slower.
        set upper_input [[$upper findITerm A] getNet]
        set between [$input getNet]
        $input disconnect
        $input connect $upper_input
        odb::dbInst_destroy $upper
        odb::dbNet_destroy $between
        sram_resize $last [expr {[llength $::clock_sram_sizes] - 1}]
        return 1
    }
    set parent [[[$upper findITerm A] getNet] getName]
    if {[llength [[$::block findNet $parent] getBTerms]]} { return 0 }
    $input disconnect
    $input connect [$::block findNet $parent]
    return 1
}

# Steps until the lead at SS lies within the window, or the steps turn
# back and forth. The script given re-estimates the wires after each step.
proc sram_trim {group pin flop_mean estimate} {
    set last_direction 0
    set turns 0
    for {set step 0} {$step < 16} {incr step} {
        set lead [expr {$flop_mean - [pin_arrival $pin slow]}]
        if {abs($lead - $::sram_clock_lead) <= $::sram_lead_window} break
        set direction [expr {$lead > $::sram_clock_lead ? 1 : -1}]
        if {$last_direction && $direction != $last_direction && [incr turns] > 1} break
        set last_direction $direction
        if {$direction > 0} {
            set moved [sram_slower $group $pin]
        } else {
            set moved [sram_faster $group $pin]
        }
        if {!$moved} break
        uplevel #0 $estimate
    }
    expr {$flop_mean - [pin_arrival $pin slow]}
}

proc sram_hold {held} {
    foreach inst [$::block getInsts] {
        if {![string match clk_sram_* [$inst getName]]} continue
        $inst setDoNotTouch $held
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && [[$iterm getMTerm] getSigType] eq "SIGNAL"} {
                $net setSigType CLOCK
                $net setDoNotTouch $held
            }
        }
    }
}
