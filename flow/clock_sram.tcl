# =============================================================================
# clock_sram.tcl    SRAM clock pins back on the tree, early
# =============================================================================

# Each way pair gets one buffer at the top of its channel, and each queue
# SRAM one beside its pins. The SRAM inputs need more hold than a flop, so
# the pins are clocked ahead of the mean flop arrival. A buffer takes its
# clock from the nearby tree net that comes just early enough for that
# lead, and the lead is then trimmed in small steps.

source flow/sram_lead.tcl

proc clock_cell {master name x y} {
    set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create $::block $name]
    $net setSigType CLOCK
    return $net
}

# A tree net behind a clock gate stops with its registers, so it never
# clocks an SRAM. Only nets that reach the clk port count.
proc ungated {net} {
    while {[llength [$net getBTerms]] == 0} {
        set driver ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
        }
        if {$driver eq "" || [string match ICG* [[$driver getMaster] getName]]} { return 0 }
        set net [[$driver findITerm A] getNet]
    }
    expr {[[lindex [$net getBTerms] 0] getName] eq "clk"}
}

set sram_groups {}
foreach entry $sram_clock_pins {
    lassign $entry inst_name pin_name
    if {[regexp {u_dir_b\d_w(\d)} $inst_name -> way]} {
        dict lappend sram_groups way$way $entry
    } else {
        dict lappend sram_groups [lindex [split $inst_name .] 0] $entry
    }
}

# -----------------------------------------------------------------------------
# Ungated tree nets of clk
# -----------------------------------------------------------------------------

estimate_parasitics -placement
set flop_mean [mean_clock_arrival clk slow]

set tree_points {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ni [concat $clock_tree_cells $clock_root_cell]} continue
    set output [$inst findITerm Y]
    set net [$output getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK" || ![ungated $net]} continue
    lappend tree_points [list $net {*}[centre [$inst getBBox]]]
}
puts [format "FLOW tree_points      %10d" [llength $tree_points]]

# -----------------------------------------------------------------------------
# One driver a pair and a queue SRAM
# -----------------------------------------------------------------------------

dict for {group pins} $sram_groups {
    lassign [lindex $pins 0] inst_name pin_name
    lassign [centre [[[$block findInst $inst_name] findITerm $pin_name] getBBox]] pin_x pin_y
    if {[regexp {^way(\d)$} $group -> way]} {
        set left  [[[$block findInst u_dir_b0_w$way.u_macro] getBBox] xMax]
        set right [[[$block findInst u_dir_b1_w$way.u_macro] getBBox] xMin]
        set x [expr {double($left + $right) / 2 / $dbu}]
        set y [expr {double([[[$block findInst u_dir_b0_w$way.u_macro] getBBox] yMax]) / $dbu - 0.81}]
    } else {
        set x [expr {$pin_x < double([[$block getCoreArea] xMax]) / 2 / $dbu ? $pin_x + 1.0 : $pin_x - 1.5}]
        set y $pin_y
    }

    set driver [clock_cell $clock_sram_cell clk_sram_$group $x $y]
    set sram_net [clock_net clk_sram_${group}_pins]
    [$driver findITerm Y] connect $sram_net
    foreach entry $pins {
        lassign $entry inst_name pin_name
        [[$block findInst $inst_name] findITerm $pin_name] connect $sram_net
    }

    # Candidates are the tree nets near the driver and every tree level
    # above the nearest one. Each is tried, and the one with the smallest
    # lead that still reaches the target is kept, because the trim below
    # slows the pins in small steps but speeds them up only a level at a time.
    set nearest ""
    set candidates {}
    foreach point $tree_points {
        lassign $point net point_x point_y
        set distance [expr {abs($point_x - $x) + abs($point_y - $y)}]
        if {$distance <= $sram_attach_radius} { lappend candidates $net }
        if {$nearest eq "" || $distance < $nearest_distance} {
            set nearest $net
            set nearest_distance $distance
        }
    }
    set net $nearest
    while {![llength [$net getBTerms]]} {
        lappend candidates $net
        set net [[[tree_driver $net] findITerm A] getNet]
    }

    set pin "$inst_name/$pin_name"
    set best ""
    foreach net [lsort -unique $candidates] {
        [$driver findITerm A] disconnect
        [$driver findITerm A] connect $net
        estimate_parasitics -placement
        set lead [expr {$flop_mean - [pin_arrival $pin slow]}]
        set early [expr {$lead >= $sram_clock_lead - $sram_lead_window}]
        if {$best eq "" || ($early && (!$best_early || $lead < $best_lead)) || (!$early && !$best_early && $lead > $best_lead)} {
            set best $net
            set best_lead $lead
            set best_early $early
        }
    }
    [$driver findITerm A] disconnect
    [$driver findITerm A] connect $best
}
detailed_placement
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Lead on the mean flop arrival at SS
# -----------------------------------------------------------------------------

dict for {group pins} $sram_groups {
    set pin [join [lindex $pins 0] /]
    set lead [sram_trim $group $pin $flop_mean {detailed_placement; estimate_parasitics -placement}]
    puts [format "FLOW sram_lead_%-14s %8.1f ps" $group $lead]
}

# The later repairs would size or remove these buffers for data slack and
# undo the lead, so they are held as they are.
sram_hold 1
puts [format "FLOW flop_mean_ss        %8.1f ps" $flop_mean]
