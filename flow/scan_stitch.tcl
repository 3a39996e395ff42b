# =============================================================================
# scan_stitch.tcl    Chains by location, west to east
# =============================================================================

# Each chain starts at its scan_in pin on the west edge and ends at its
# scan_out pin on the east edge. The main domain is cut into horizontal
# strips of equal flop count, one chain a strip, and the ring domain makes
# one chain. SDFH has only QN, so every stage inverts the shifted data.

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] { return [$bterm getName] }
        set driver [net_driver $net]
        if {$driver eq ""} break
        set inst [$driver getInst]
        set next "NULL"
        foreach input {CLK A} {
            set pin [$inst findITerm $input]
            if {$pin ne "NULL"} { set next [$pin getNet]; break }
        }
        set net $next
    }
    return ""
}

proc port_net {block name} {
    set bterm [$block findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $name]
        $bterm connect $net
    }
    return $net
}

# The RTL ties each scan_out low, through the port buffers of synthesis.
# The chain's last QN reaches the last buffer through an AND gate with
# test_mode, so that scan_out stays low in functional use as in the RTL,
# even where the last flop has no reset.
proc end_chain {block chain net} {
    set name "scan_out\[$chain\]"
    set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] scan_out_gate_$chain]
    set last [lindex [$net getITerms] 0]
    $gate setLocation {*}[[$last getInst] getLocation]
    $gate setPlacementStatus PLACED
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect [port_net $block test_mode]
    set net [odb::dbNet_create $block scan_out_gated_$chain]
    [$gate findITerm Y] connect $net

    set bterm [$block findBTerm $name]
    set sink_net [$bterm getNet]
    set sink ""
    while {1} {
        set driver [net_driver $sink_net]
        if {$driver eq ""} { utl::error FLW 30 "$name has no driver" }
        set inst [$driver getInst]
        if {[string match TIE* [[$inst getMaster] getName]]} break
        set sink [$inst findITerm A]
        if {$sink eq "NULL" || [llength [$inst getITerms]] > 4} {
            utl::error FLW 31 "$name is driven by [[$inst getMaster] getName], not by a tie through buffers"
        }
        set sink_net [$sink getNet]
    }
    if {$sink eq ""} {
        $bterm disconnect
        $bterm connect $net
    } else {
        $sink disconnect
        $sink connect $net
    }
}

# -----------------------------------------------------------------------------
# Flops by domain
# -----------------------------------------------------------------------------

set main_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] x y
    set port [clock_port [$inst findITerm CLK]]
    switch -- $port {
        clk      { lappend main_flops [list $inst $x $y] }
        ring_clk { lappend ring_flops [list $inst $x $y] }
        default  { utl::error FLW 32 "scan flop [$inst getName] has no clock port" }
    }
}

set chains {}
set main_flops [lsort -integer -index 2 $main_flops]
set flop_count [llength $main_flops]
for {set chain 0} {$chain < $scan_chains_main} {incr chain} {
    set first [expr {$chain * $flop_count / $scan_chains_main}]
    set last  [expr {($chain + 1) * $flop_count / $scan_chains_main - 1}]
    lappend chains [lsort -integer -index 1 [lrange $main_flops $first $last]]
}
lappend chains [lsort -integer -index 1 $ring_flops]

# -----------------------------------------------------------------------------
# Stitching
# -----------------------------------------------------------------------------

set chain 0
foreach flops $chains {
    set previous [port_net $block "scan_in\[$chain\]"]
    foreach flop $flops {
        set inst [lindex $flop 0]
        [$inst findITerm SI] connect $previous
        set previous [[$inst findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "[$inst getName]_scan"]
            [$inst findITerm QN] connect $previous
        }
    }
    end_chain $block $chain $previous
    puts [format "FLOW scan_chain_%d     %10d" $chain [llength $flops]]
    incr chain
}

foreach inst [$block getInsts] {
    if {![string match TIE* [[$inst getMaster] getName]] || [$inst isDoNotTouch]} continue
    set net [[lindex [$inst getITerms] 0] getNet]
    if {$net eq "NULL" || [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
        odb::dbInst_destroy $inst
    }
}
