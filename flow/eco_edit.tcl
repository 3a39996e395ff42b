# =============================================================================
# eco_edit.tcl    Connection changes and reroute of a metal ECO
# =============================================================================

set base_spef [file rootname $::env(FLOW_DB)].spef
read_spef -corner slow $base_spef
read_spef -corner fast $base_spef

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

# ECO_TOP_LAYER holds every mask above it: only the touched nets are routed,
# on the layers up to it, and every other wire stays as it is.
set held_top [expr {[info exists ::env(ECO_TOP_LAYER)] ? $::env(ECO_TOP_LAYER) : ""}]
if {$held_top eq ""} {
    global_route -start_incremental
}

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

# A touched net is routed again whole, so under held masks its base wires
# must lie on the layers that may change.
proc wire_levels {net} {
    set levels {}
    if {[$net getWire] eq "NULL"} { return $levels }
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    $shapes begin [$net getWire]
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} { set via [$shape getVia] }
            lappend levels [[$via getTopLayer] getRoutingLevel]
        } else {
            lappend levels [[$shape getTechLayer] getRoutingLevel]
        }
    }
    return [lsort -integer -unique $levels]
}

if {$held_top ne ""} {
    set top_level [[[ord::get_db_tech] findLayer $held_top] getRoutingLevel]
    dict for {name net} $touched_nets {
        set highest [lindex [wire_levels $net] end]
        if {$highest ne "" && $highest > $top_level} {
            eco_fail "net $name has base wires up to level $highest, above $held_top, which is held"
        }
    }
}

# Touched nets lose their wires
dict for {name net} $touched_nets {
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
}

# -----------------------------------------------------------------------------
# Reroute under held masks
# -----------------------------------------------------------------------------

# The router moves neighbours and clock trunks too, whatever their wire type
# or marks. Here every other net becomes a special net of its own shapes,
# which both routers take as fixed, and the touched nets are routed alone.
# Their wires are then spliced into the edited DEF, which a second session
# reads.
if {$held_top ne ""} {
    foreach inst [$block getInsts] {
        if {[dict get $base_cells [$inst getName]] ne [cell_state $inst]} { eco_fail "cell [$inst getName] was changed" }
    }
    write_def $out_dir/eco_edit.def

    set held_nets 0
    set shapes [odb::dbWireShapeItr]
    set shape [odb::dbShape]
    foreach net [$block getNets] {
        set wire [$net getWire]
        if {[$net isSpecial] || $wire eq "NULL" || [dict exists $touched_nets [$net getName]]} continue
        set special [odb::dbSWire_create $net ROUTED]
        $shapes begin $wire
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} { set via [$shape getVia] }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $special $via $x $y STRIPE
            } else {
                odb::dbSBox_create $special [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] STRIPE
            }
        }
        odb::dbWire_destroy $wire
        $net setSpecial
        incr held_nets
    }
    puts "ECO held    $held_nets nets, routing on $min_routing_layer to $held_top"

    set route_start [clock milliseconds]
    set_routing_layers -signal $min_routing_layer-$held_top -clock $min_routing_layer-$held_top
    global_route
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $held_top
    set route_seconds [expr {([clock milliseconds] - $route_start) / 1000.0}]
    flow_hook post_route
    write_def $out_dir/eco_route.def

    set handle [open $out_dir/eco_touched.tcl w]
    puts $handle "set touched_net_names [list [dict keys $touched_nets]]"
    puts $handle "set touched_pin_names [list [dict keys $touched_pins]]"
    puts $handle "set touched_cell_names [list [dict keys $touched_cells]]"
    puts $handle "set removed_nets [list $removed_nets]"
    puts $handle "set extra_nets {}"
    puts $handle "set route_seconds $route_seconds"
    close $handle
    set handle [open $out_dir/eco_touched_nets.txt w]
    puts $handle [join [dict keys $touched_nets] \n]
    close $handle
    exit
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

