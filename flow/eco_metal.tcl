# =============================================================================
# eco_metal.tcl    Metal-only ECO on the routed base
# =============================================================================

source flow/settings.tcl
# The router runs on the thread count of the make call.
if {[info exists ::env(ECO_THREADS)]} { set threads $::env(ECO_THREADS) }
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# M8 and M9 carry only the grid, and the platform leaves them without
# resistance. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Lookups and checks of the change list
proc eco_fail {text} {
    utl::error FLW 90 "ECO $::eco_file: $text"
}

proc eco_iterm {name} {
    set slash [string last / $name]
    set inst [$::block findInst [string range $name 0 $slash-1]]
    if {$slash < 1 || $inst eq "NULL"} {
        eco_fail "no instance for $name; a metal-only change cannot add a cell"
    }
    set iterm [$inst findITerm [string range $name $slash+1 end]]
    if {$iterm eq "NULL"} { eco_fail "[[$inst getMaster] getName] has no pin [string range $name $slash+1 end]" }
    if {[$iterm getSigType] in {POWER GROUND}} { eco_fail "$name is a supply pin" }
    return $iterm
}

# A net may be named by a pin on it, as @INST/PIN, so that a list can name
# the register that drives it rather than the net's generated name.
proc eco_net {name} {
    if {[string index $name 0] eq "@"} {
        set net [[eco_iterm [string range $name 1 end]] getNet]
        if {$net eq "NULL"} { eco_fail "pin [string range $name 1 end] is not connected" }
    } else {
        set net [$::block findNet $name]
    }
    if {$net eq "NULL"} { eco_fail "no net $name" }
    if {[$net isSpecial]} { eco_fail "$name is a supply net" }
    return $net
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} { return $bterm }
    }
    return ""
}

proc iterm_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# -----------------------------------------------------------------------------
# Change list
# -----------------------------------------------------------------------------

# One change a line: "create NET", "disconnect INST/PIN" or
# "connect INST/PIN NET". Names are those of the base layout.
set eco_file $::env(ECO_CHANGES)
set changes {}
set named_nets {}
set handle [open $eco_file]
set line_number 0
foreach line [split [read $handle] \n] {
    incr line_number
    set line [string trim [regsub {#.*} $line {}]]
    if {$line eq ""} continue
    set words [regexp -all -inline {\S+} $line]
    switch -- [lindex $words 0] {
        create     { set count 2 }
        disconnect { set count 2 }
        connect    { set count 3 }
        default    { eco_fail "line $line_number: unknown change [lindex $words 0]" }
    }
    if {[llength $words] != $count} { eco_fail "line $line_number: \"$line\" needs [expr {$count - 1}] names" }
    lappend changes $words
    if {[lindex $words 0] eq "connect"} { lappend named_nets [lindex $words 2] }
}
close $handle
if {![llength $changes]} { eco_fail "no changes" }

# Base nets that the list names, by origin: those of the RTL (a net named
# by a register's pin counts so), those the flow gives (spare ties, clock
# tree), and those that synthesis or repair makes up, which a rebuild of
# the changed unit renames. Nets that the list creates are its own.
set origins {rtl 0 flow 0 generated 0}
set created {}
foreach change $changes {
    lassign $change verb first second
    if {$verb eq "create"} { lappend created $first }
    if {$verb ne "connect" || $second in $created} continue
    if {[regexp {^@.*\$_} $second] || ![regexp {(^|\.)_\d+_$|^(spare_g\d+_|clknet_|net\d|rebuffer|split|hold)} $second]} {
        dict incr origins rtl
    } elseif {[regexp {^(spare_g\d+_|clknet_)} $second]} {
        dict incr origins flow
    } else {
        dict incr origins generated
    }
}
puts "ECO base nets [dict get $origins rtl] of the RTL, [dict get $origins flow] of the flow,\
    [dict get $origins generated] generated"

# -----------------------------------------------------------------------------
# Clock leaves on the base parasitics
# -----------------------------------------------------------------------------

# A spare flop that joins a clock tree loads a leaf net, so each clock net
# of the list is measured before and after the change.
set base_spef [file rootname $::env(FLOW_DB)].spef
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef

# Leaf load, sink arrivals and skew
proc clock_arrival {pin corner} {
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_pins $pin]]
    if {![regexp {\((\S+) \^\) r ([-0-9.]+):([-0-9.]+)} $text -> clock early late]} {
        eco_fail "no clock arrival at $pin in $corner"
    }
    list $clock [expr {($early + $late) / 2}]
}

proc leaf_figures {label} {
    foreach name $::named_nets {
        set net [$::block findNet $name]
        if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
        set driver [net_driver $net]
        foreach corner {slow fast} {
            with_output_to_variable text [list report_net -corner $corner -digits 3 $name]
            if {![regexp {Total capacitance:\s+(\S+)} $text -> load]} { eco_fail "no load on $name in $corner" }
            set arrivals {}
            foreach iterm [$net getITerms] {
                if {$iterm eq $driver} continue
                lassign [clock_arrival [iterm_name $iterm] $corner] clock time
                lappend arrivals $time
            }
            puts [format "ECO %-6s leaf %s %-4s load %s fF  sinks %3d  arrival mean %7.1f  latest %7.1f ps" \
                $label $name $corner $load [llength $arrivals] \
                [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}] [tcl::mathfunc::max {*}$arrivals]]
            with_output_to_variable text [list report_clock_skew -clock $clock -corner $corner -digits 1]
            foreach line [split $text \n] {
                if {[string trim $line] ne ""} { puts "ECO $label skew $corner | $line" }
            }
        }
    }
}
leaf_figures before

# -----------------------------------------------------------------------------
# Base cells
# -----------------------------------------------------------------------------

# Every cell, fill included, must keep its master, place and orientation.
proc cell_state {inst} {
    list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}
set base_cells {}
foreach inst [$block getInsts] {
    dict set base_cells [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# Connection changes
# -----------------------------------------------------------------------------

# Spares, their tie nets and the revision ties are dont_touch, which bars
# any new connection. The mark is lifted for each change and set again.
proc with_touch {objects body} {
    set marks {}
    foreach object $objects {
        lappend marks [$object isDoNotTouch]
        $object setDoNotTouch 0
    }
    uplevel 1 $body
    foreach object $objects mark $marks {
        $object setDoNotTouch $mark
    }
}

global_route -start_incremental

# Edits in the order of the list
set touched_nets  {}
set touched_cells {}
set touched_pins  {}
foreach change $changes {
    lassign $change verb first second
    switch -- $verb {
        create {
            if {[$block findNet $first] ne "NULL"} { eco_fail "net $first exists already" }
            set net [odb::dbNet_create $block $first]
            dict set touched_nets [$net getName] $net
        }
        disconnect {
            set iterm [eco_iterm $first]
            set net [$iterm getNet]
            if {$net eq "NULL"} { eco_fail "$first is not connected" }
            with_touch [list [$iterm getInst] $net] { $iterm disconnect }
            dict set touched_nets [$net getName] $net
            dict set touched_cells [[$iterm getInst] getName] 1
            dict set touched_pins [iterm_name $iterm] $iterm
        }
        connect {
            set iterm [eco_iterm $first]
            set net [eco_net $second]
            if {[$iterm getNet] ne "NULL"} {
                eco_fail "$first is on [[$iterm getNet] getName]; disconnect it first"
            }
            if {[$iterm isOutputSignal] && [net_driver $net] ne ""} {
                eco_fail "$second has a driver already, so $first cannot drive it"
            }
            with_touch [list [$iterm getInst] $net] { $iterm connect $net }
            dict set touched_nets [$net getName] $net
            dict set touched_cells [[$iterm getInst] getName] 1
            dict set touched_pins [iterm_name $iterm] $iterm
        }
    }
}

# A net that the changes left without pins goes, as an open output's net.
set removed_nets {}
dict for {name net} $touched_nets {
    if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
    lappend removed_nets $name
    $net setDoNotTouch 0
    odb::dbNet_destroy $net
    dict unset touched_nets $name
}
dict for {name net} $touched_nets {
    if {[net_driver $net] eq ""} { eco_fail "net $name is left without a driver" }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} { eco_fail "net $name is left without a load" }
}

# -----------------------------------------------------------------------------
# Reroute
# -----------------------------------------------------------------------------

# Touched nets lose their wires
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}
set route_start [clock milliseconds]
global_route -end_incremental

# The router can stop on a pin without an access point (DRT-1231) on a net
# that was not touched. The nets and pins that its message names lose their
# wires too, and the route is run again, twice at most.
set extra_nets {}
for {set attempt 0} {1} {incr attempt} {
    if {![catch {detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer} message]} break
    set stuck {}
    if {$attempt < 2 && [string match "*DRT-1231*" $message]} {
        foreach word [regexp -all -inline {[^\s'",;()]+} $message] {
            set net [$block findNet $word]
            set slash [string last / $word]
            if {$net eq "NULL" && $slash > 0} {
                set inst [$block findInst [string range $word 0 $slash-1]]
                if {$inst ne "NULL"} {
                    set iterm [$inst findITerm [string range $word $slash+1 end]]
                    if {$iterm ne "NULL"} { set net [$iterm getNet] }
                }
            }
            if {$net ne "NULL" && ![$net isSpecial] && [$net getWire] ne "NULL"} { lappend stuck $net }
        }
    }
    if {![llength $stuck]} { error $message }
    foreach net $stuck {
        lappend extra_nets [$net getName]
        odb::dbWire_destroy [$net getWire]
    }
}
set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
flow_hook post_route

# Cells against the base
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $base_cells $name]} { eco_fail "cell $name was added" }
    if {[dict get $base_cells $name] ne [cell_state $inst]} { eco_fail "cell $name was changed or moved" }
    dict unset base_cells $name
}
if {[dict size $base_cells]} { eco_fail "cells removed: [dict keys $base_cells]" }

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
write_db      $out_dir/eco.odb
write_def     $out_dir/eco.def
write_verilog $out_dir/eco.v

# Extracted timing
extract_parasitics -for_timing
write_spef $out_dir/eco.spef
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $out_dir/eco.spef
read_spef -corner fast $out_dir/eco.spef

# -----------------------------------------------------------------------------
# Changed paths
# -----------------------------------------------------------------------------

# Touched objects and reroute time
puts "ECO cells   [join [lsort [dict keys $touched_cells]]]"
puts "ECO nets    [join [lsort [dict keys $touched_nets]]]"
puts "ECO removed [join $removed_nets]"
puts "ECO stuck   [join $extra_nets]"
puts [format "ECO reroute %.1f s" $route_seconds]
leaf_figures after

# Setup at the slow corner and hold at the fast one, through every pin
# that changed its net. A tie has no timing arc and holds its loads
# constant, so a pin without a path is timed through the outputs of the
# cells that it belongs to or drives.
proc path_line {check corner pins label} {
    set side [expr {$check eq "setup" ? "max" : "min"}]
    set paths [find_timing_paths -through $pins -path_delay $side -corner $corner -group_path_count 1]
    if {![llength $paths]} { return 0 }
    set path [lindex $paths 0]
    puts [format "ECO %-5s %-4s %8.1f ps  %s  from %s to %s" $check $corner [get_property $path slack] $label \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
    report_checks -through $pins -path_delay $side -corner $corner -digits 1 -fields {capacitance slew} \
        >> $::out_dir/eco_paths.rpt
    return 1
}

proc cell_outputs {iterm} {
    set cells [list [$iterm getInst]]
    if {[$iterm isOutputSignal]} {
        set cells {}
        foreach load [[$iterm getNet] getITerms] {
            if {$load ne $iterm} { lappend cells [$load getInst] }
        }
    }
    set outputs {}
    foreach inst $cells {
        foreach other [$inst getITerms] {
            if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { lappend outputs [iterm_name $other] }
        }
    }
    return [lsort -unique $outputs]
}

# Path report
close [open $out_dir/eco_paths.rpt w]
dict for {label iterm} $touched_pins {
    if {[$iterm getNet] eq "NULL"} continue
    foreach {check corner} {setup slow hold fast} {
        if {[path_line $check $corner [get_pins $label] $label]} continue
        set outputs [cell_outputs $iterm]
        if {![llength $outputs] || ![path_line $check $corner [get_pins $outputs] "$label (through [join $outputs])"]} {
            puts [format "ECO %-5s %-4s  no path  %s" $check $corner $label]
        }
    }
}
