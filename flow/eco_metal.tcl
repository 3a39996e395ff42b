# =============================================================================
# eco_metal.tcl    Metal-only ECO on the routed base
# =============================================================================

source flow/settings.tcl
# The router runs on the thread count of the make call.
if {[info exists ::env(ECO_THREADS)]} { set threads $::env(ECO_THREADS) }

# A change routed under held masks comes back as a spliced DEF, which a
# second session reads in place of the base database.
set spliced [info exists ::env(ECO_SPLICED)]
if {$spliced} {
    set ::env(FLOW_READ_DEF) $::env(ECO_SPLICED)
}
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

# The first session makes the edits and routes them. A spliced DEF brings
# the names of what the first session touched.
if {$spliced} {
    source $out_dir/eco_touched.tcl
    set touched_nets {}
    foreach name $touched_net_names { dict set touched_nets $name [$block findNet $name] }
    set touched_pins {}
    foreach name $touched_pin_names { dict set touched_pins $name [eco_iterm $name] }
    set touched_cells {}
    foreach name $touched_cell_names { dict set touched_cells $name 1 }
    flow_hook post_route
} else {
    source flow/eco_edit.tcl
}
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
