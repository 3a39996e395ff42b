# =============================================================================
# spare_cells.tcl    Spare-cell groups, ties, spread and record
# =============================================================================
#
# Usage: FLOW_DEF=layout.def SPARE_RECORD=3_place_spares.txt openroad -exit spare_cells.tcl
# Exits 1 after any FAIL line, and when the layout or the record is missing,
# empty or unreadable.

source flow/settings.tcl

set failures 0
proc fail {message} {
    puts "FAIL $message"
    incr ::failures
}

foreach var {FLOW_DEF SPARE_RECORD} {
    if {![info exists ::env($var)] || $::env($var) eq ""} {
        fail "$var is not set"
    } elseif {![file isfile $::env($var)] || [file size $::env($var)] == 0} {
        fail "$var $::env($var) is missing or empty"
    }
}
if {$failures} { exit 1 }

# -----------------------------------------------------------------------------
# Insertion record
# -----------------------------------------------------------------------------

# One line a spare: name, master, x and y in um. Blank and comment lines are
# not part of the format, so they fail like any other unparsed line.
set record {}
set line_number 0
set file [open $::env(SPARE_RECORD)]
while {[gets $file line] >= 0} {
    incr line_number
    if {![regexp {^\s*(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*$} $line -> name master x y] \
            || ![string is double -strict $x] || ![string is double -strict $y]} {
        fail "unparsed line $line_number of $::env(SPARE_RECORD): $line"
        continue
    }
    if {[dict exists $record $name]} {
        fail "spare $name stands twice in $::env(SPARE_RECORD)"
    }
    dict set record $name [list $master $x $y]
}
close $file
if {[dict size $record] == 0} {
    fail "no spares in $::env(SPARE_RECORD)"
}

# Spares that a metal ECO has put to use (SPARE_USED) are logic now, so
# their ties and open outputs are not checked. Each must be a recorded spare.
set used {}
if {[info exists ::env(SPARE_USED)]} {
    foreach name $::env(SPARE_USED) {
        if {![dict exists $record $name]} { fail "used spare $name is not in $::env(SPARE_RECORD)" }
        dict set used $name 1
    }
}

# -----------------------------------------------------------------------------
# Layout
# -----------------------------------------------------------------------------

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
if {[catch {read_def $::env(FLOW_DEF)} message]} {
    fail "cannot read $::env(FLOW_DEF): $message"
    exit 1
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

set kinds {}
foreach {kind master count} $spare_group {
    dict set kinds $kind [list $master $count]
}

# Spares by group, the rest of the standard cells as logic. Fill, decap and
# tap cells are no logic, as in hold_buffers.tcl.
set groups {}
set spare_group_of {}
set logic {}
set cell_area  0.0
set spare_area 0.0
set kind_count {}
set kind_area  {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} continue
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {![regexp {^spare_g(\d\d)_(.+)_(\d+)$} [$inst getName] -> group kind index]} {
        lappend logic $inst
        set cell_area [expr {$cell_area + $area}]
        continue
    }
    dict lappend groups $group $inst
    dict set spare_group_of [$inst getName] $group
    set spare_area [expr {$spare_area + $area}]
    dict incr kind_count $kind
    if {![dict exists $kind_area $kind]} { dict set kind_area $kind 0.0 }
    dict set kind_area $kind [expr {[dict get $kind_area $kind] + $area}]
    if {![dict exists $kinds $kind]} {
        fail "spare [$inst getName] is of no kind in spare_group"
        continue
    }
    lassign [dict get $kinds $kind] expected count
    if {$index >= $count} {
        fail "spare [$inst getName] is beyond the $count of kind $kind in a group"
    }
    if {[$master getName] ne $expected} {
        fail "spare [$inst getName] is [$master getName], not $expected"
    }
}
if {[dict size $groups] == 0} {
    fail "no spare cells in $::env(FLOW_DEF)"
    exit 1
}

# -----------------------------------------------------------------------------
# Group contents
# -----------------------------------------------------------------------------

set spare_count [tcl::mathop::+ {*}[dict values $kind_count]]
puts [format "SPARE groups %d cells %d" [dict size $groups] $spare_count]
foreach kind [lsort [dict keys $kind_count]] {
    puts [format "SPARE kind %-10s cells %4d area_um2 %7.2f" $kind [dict get $kind_count $kind] [dict get $kind_area $kind]]
}

foreach group [lsort [dict keys $groups]] {
    foreach {kind master count} $spare_group {
        for {set k 0} {$k < $count} {incr k} {
            if {[$block findInst spare_g${group}_${kind}_$k] eq "NULL"} {
                fail "spare spare_g${group}_${kind}_$k is missing"
            }
        }
    }
}

# -----------------------------------------------------------------------------
# Tie nets and open outputs
# -----------------------------------------------------------------------------

proc pin_name {iterm} {
    return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

proc group_of {inst} {
    if {[dict exists $::spare_group_of [$inst getName]]} {
        return [dict get $::spare_group_of [$inst getName]]
    }
    return ""
}

# A spare tie net is one that a spare tie-low cell drives or that carries a
# tie-net name. Only its own tie cell and spare inputs of its group may sit
# on it.
set tie_nets {}
foreach net [$block getNets] {
    if {[regexp {^spare_g(\d\d)_low_\d+$} [$net getName] -> group]} {
        dict set tie_nets [$net getName] $group
    }
}

foreach group [lsort [dict keys $groups]] {
    foreach inst [dict get $groups $group] {
        if {[dict exists $used [$inst getName]]} continue
        set tie_low [expr {[[$inst getMaster] getType] eq "CORE_TIELOW"}]
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
            set net [$iterm getNet]

            if {[$iterm isInputSignal]} {
                if {$net eq "NULL"} {
                    fail "spare input [pin_name $iterm] is floating, on no net"
                    continue
                }
                set drivers {}
                foreach other [$net getITerms] {
                    if {[$other isOutputSignal]} { lappend drivers [$other getInst] }
                }
                set tie_drivers {}
                foreach driver $drivers {
                    if {[[$driver getMaster] getType] eq "CORE_TIELOW" \
                            && [group_of $driver] eq $group} {
                        lappend tie_drivers $driver
                    }
                }
                if {[llength $tie_drivers] == 0} {
                    fail "spare input [pin_name $iterm] is floating, net [$net getName] has no tie cell of group $group"
                } else {
                    dict set tie_nets [$net getName] $group
                }
                continue
            }

            if {$net eq "NULL"} continue
            if {$tie_low} {
                dict set tie_nets [$net getName] $group
                continue
            }
            if {[llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0} {
                fail "spare output [pin_name $iterm] is in use on net [$net getName]"
            }
        }
    }
}

foreach name [lsort [dict keys $tie_nets]] {
    set group [dict get $tie_nets $name]
    set net [$block findNet $name]
    foreach bterm [$net getBTerms] {
        fail "spare tie net $name reaches port [$bterm getName]"
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[group_of $inst] ne $group} {
            fail "spare tie net $name reaches [pin_name $iterm], which is no spare of group $group"
        } elseif {[$iterm isOutputSignal] && [[$inst getMaster] getType] ne "CORE_TIELOW"} {
            fail "spare tie net $name is driven by [pin_name $iterm], which is no tie-low cell"
        }
    }
}

# -----------------------------------------------------------------------------
# Area
# -----------------------------------------------------------------------------

lassign $spare_area_pct low_pct high_pct
set share [expr {$cell_area > 0.0 ? 100.0 * $spare_area / $cell_area : 0.0}]
puts [format "SPARE area_um2 %.1f cell_area_um2 %.1f share_pct %.2f range_pct %.1f-%.1f cell_area_without fill,decap,tap,spares" \
    $spare_area $cell_area $share $low_pct $high_pct]
if {$cell_area == 0.0} {
    fail "no logic cells in $::env(FLOW_DEF)"
} elseif {$share < $low_pct || $share > $high_pct} {
    fail [format "spares take %.2f%% of the standard-cell area, outside %.1f%% to %.1f%%" $share $low_pct $high_pct]
}

# -----------------------------------------------------------------------------
# Distance from logic to the nearest group
# -----------------------------------------------------------------------------

# Group centre is the centre of the bounding box of its cells.
set centres {}
foreach group [dict keys $groups] {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach inst [dict get $groups $group] {
        set box [$inst getBBox]
        set x0 [expr {min($x0, [$box xMin])}]
        set y0 [expr {min($y0, [$box yMin])}]
        set x1 [expr {max($x1, [$box xMax])}]
        set y1 [expr {max($y1, [$box yMax])}]
    }
    lappend centres [expr {($x0 + $x1) / 2.0}] [expr {($y0 + $y1) / 2.0}]
}

set worst 0.0
set worst_cell none
foreach inst $logic {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
    set nearest Inf
    foreach {cx cy} $centres {
        set distance [expr {abs($x - $cx) + abs($y - $cy)}]
        if {$distance < $nearest} { set nearest $distance }
    }
    if {$nearest > $worst} {
        set worst $nearest
        set worst_cell [$inst getName]
    }
}
set worst [expr {$worst / $dbu}]
puts [format "SPARE distance worst_um %.2f cell %s limit_um %.1f logic_cells %d" \
    $worst $worst_cell $spare_max_distance [llength $logic]]
if {$worst > $spare_max_distance} {
    fail [format "cell %s lies %.2f um from the nearest spare group" $worst_cell $worst]
}

# -----------------------------------------------------------------------------
# Placement status and record
# -----------------------------------------------------------------------------

set layout_spares {}
foreach group [dict keys $groups] {
    foreach inst [dict get $groups $group] {
        lassign [$inst getLocation] x y
        dict set layout_spares [$inst getName] [list [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        if {[$inst getPlacementStatus] ne "FIRM"} {
            fail "spare [$inst getName] is [$inst getPlacementStatus], not FIXED"
        }
    }
}

puts [format "SPARE record %d layout %d used %d" [dict size $record] [dict size $layout_spares] [dict size $used]]
# The spares are fixed, so each must still stand at its recorded origin.
dict for {name placement} $layout_spares {
    if {![dict exists $record $name]} {
        fail "spare $name is in the layout but not in the record"
        continue
    }
    lassign $placement master x y
    lassign [dict get $record $name] record_master record_x record_y
    if {$record_master ne $master} {
        fail "spare $name is $master in the layout and $record_master in the record"
    }
    if {abs($x - $record_x) > 0.001 || abs($y - $record_y) > 0.001} {
        fail [format "spare %s stands at (%.3f, %.3f) in the layout and (%.3f, %.3f) in the record" \
            $name $x $y $record_x $record_y]
    }
}
dict for {name placement} $record {
    if {![dict exists $layout_spares $name]} {
        fail "spare $name is in the record but not in the layout"
    }
}

if {$failures} {
    puts "SPARE failures $failures"
    exit 1
}
