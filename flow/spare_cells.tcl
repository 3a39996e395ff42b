# =============================================================================
# spare_cells.tcl    Spare groups and revision ties, placed and fixed
# =============================================================================

set dbu        [$block getDbUnitsPerMicron]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# -----------------------------------------------------------------------------
# Free sites by row
# -----------------------------------------------------------------------------

set row_segments {}
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set row_ys [lsort -integer [dict keys $row_segments]]

# Cells that legalization cannot move (taps) block their sites.
set blocked {}
proc block_sites {box} {
    foreach y $::row_ys {
        if {$y >= [$box yMin] && $y < [$box yMax]} {
            dict lappend ::blocked $y [list [$box xMin] [$box xMax]]
        }
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} continue
    if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} { block_sites [$inst getBBox] }
}

proc site_free {y x1 x2} {
    if {![dict exists $::blocked $y]} { return 1 }
    foreach span [dict get $::blocked $y] {
        if {$x1 < [lindex $span 1] && $x2 > [lindex $span 0]} { return 0 }
    }
    return 1
}

# First free start at or after x in row y for a unit of the given width,
# or an empty list
proc free_start {y x width} {
    foreach segment [dict get $::row_segments $y] {
        lassign $segment lx ux
        if {$ux - $lx < $width} continue
        set start [expr {max($x, $lx)}]
        set start [expr {$lx + (($start - $lx + $::site_width - 1) / $::site_width) * $::site_width}]
        while {$start + $width <= $ux} {
            if {[site_free $y $start [expr {$start + $width}]]} { return [list $start [lindex $segment 2]] }
            incr start $::site_width
        }
    }
    return {}
}

# Places units (lists of instances that must abut) in rows of the given
# width about a centre, nearest rows first, and fixes them.
proc place_units {units cx cy width} {
    set cx [expr {int($cx)}]
    set cy [expr {int($cy)}]
    set order {}
    foreach y $::row_ys { lappend order [list [expr {abs($y + $::row_height / 2 - $cy)}] $y] }
    set order [lsort -integer -index 0 $order]
    set row_start [expr {$cx - $width / 2}]
    set row_end   [expr {$cx + $width / 2}]
    set index 0
    foreach entry $order {
        set y [lindex $entry 1]
        set x $row_start
        while {$index < [llength $units]} {
            set unit [lindex $units $index]
            set unit_width 0
            foreach inst $unit { incr unit_width [[$inst getMaster] getWidth] }
            set found [free_start $y $x $unit_width]
            if {$found eq "" || [lindex $found 0] + $unit_width > $row_end} break
            lassign $found x orient
            foreach inst $unit {
                $inst setOrient $orient
                $inst setLocation $x $y
                $inst setPlacementStatus FIRM
                $inst setDoNotTouch 1
                set width [[$inst getMaster] getWidth]
                dict lappend ::blocked $y [list $x [expr {$x + $width}]]
                incr x $width
            }
            incr index
        }
        if {$index == [llength $units]} { return 1 }
    }
    return 0
}

proc net_of {name} {
    set net [$::block findNet $name]
    if {$net eq "NULL"} { set net [odb::dbNet_create $::block $name] }
    return $net
}

# -----------------------------------------------------------------------------
# Revision ties
# -----------------------------------------------------------------------------

# The pairs stand side by side, one pair a unit, at the mean of the read
# logic that their nets feed.
set pairs {}
set sum_x 0.0
set sum_y 0.0
set loads 0
for {set bit 0} {$bit < 8} {incr bit} {
    set high [$block findInst "u_config.u_revision.g_bit\[$bit\].u_high"]
    set low  [$block findInst "u_config.u_revision.g_bit\[$bit\].u_low"]
    if {$high eq "NULL" || $low eq "NULL"} { utl::error FLW 40 "revision bit $bit has no tie pair" }
    lappend pairs [list $high $low]
    foreach iterm [[[$low findITerm L] getNet] getITerms] {
        if {[$iterm getInst] eq $low} continue
        lassign [[$iterm getInst] getLocation] x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
        incr loads
    }
}
if {$loads == 0} { utl::error FLW 41 "the revision nets have no loads" }
if {![place_units $pairs [expr {$sum_x / $loads}] [expr {$sum_y / $loads}] [expr {round(4.0 * $dbu)}]]} {
    utl::error FLW 42 "no room for the revision ties"
}

# -----------------------------------------------------------------------------
# Group centres
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set band {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $dir_sram_master} continue
    lappend band [$inst getBBox]
}
set band_ly [tcl::mathfunc::min {*}[lmap box $band {$box yMin}]]
set band_uy [tcl::mathfunc::max {*}[lmap box $band {$box yMax}]]
set pitch   [expr {round($spare_pitch * $dbu)}]
set halo    [expr {round($macro_halo * $dbu)}]

set centres {}
set north_height [expr {double([$core yMax] - $band_uy - $halo)}]
for {set row 0} {$row < $spare_rows_north} {incr row} {
    set y [expr {round($band_uy + $halo + ($row + 0.5) * $north_height / $spare_rows_north)}]
    set offset [expr {$row % 2 ? $pitch : $pitch / 2}]
    for {set x [expr {[$core xMin] + $offset}]} {$x < [$core xMax]} {incr x $pitch} {
        lappend centres [list $x $y]
    }
}
set y [expr {([$core yMin] + $band_ly - $halo) / 2}]
for {set x [expr {[$core xMin] + $pitch / 2}]} {$x < [$core xMax]} {incr x $pitch} {
    lappend centres [list $x $y]
}

# Groups in each gap of the SRAM band wide enough to hold one: the way
# channels, the spine and both ends. A gap wider than two pitches gets
# columns at most a pitch apart, spread evenly across it. The band's height
# holds spare_rows_band rows of them, and each gap between two rows of SRAMs
# a row along the band.
# Intervals {low high} joined where they overlap or touch, in order
proc joined {intervals} {
    set result {}
    foreach interval [lsort -integer -index 0 $intervals] {
        lassign $interval low high
        if {[llength $result] && $low <= [lindex $result end 1]} {
            lset result end 1 [expr {max($high, [lindex $result end 1])}]
        } else {
            lappend result [list $low $high]
        }
    }
    return $result
}

set spans [joined [lmap box $band {list [$box xMin] [$box xMax]}]]
set edges [list [$core xMin]]
foreach span $spans { lappend edges {*}$span }
lappend edges [$core xMax]
set width [expr {round($spare_group_width * $dbu)}]
set band_rows {}
for {set row 0} {$row < $spare_rows_band} {incr row} {
    lappend band_rows [expr {$band_ly + (2 * $row + 1) * ($band_uy - $band_ly) / (2 * $spare_rows_band)}]
}
foreach {lx ux} $edges {
    if {$ux - $lx < $width + 2 * $halo} continue
    if {$ux - $lx < 2 * $pitch} {
        set xs [list [expr {($lx + $ux) / 2}]]
    } else {
        set columns [expr {int(ceil(double($ux - $lx) / $pitch))}]
        set xs {}
        for {set column 0} {$column < $columns} {incr column} {
            lappend xs [expr {$lx + (2 * $column + 1) * ($ux - $lx) / (2 * $columns)}]
        }
    }
    foreach x $xs {
        foreach y $band_rows { lappend centres [list $x $y] }
    }
}

set levels [joined [lmap box $band {list [$box yMin] [$box yMax]}]]
set band_lx [lindex $spans 0 0]
set band_ux [lindex $spans end 1]
for {set level 1} {$level < [llength $levels]} {incr level} {
    set ly [lindex $levels [expr {$level - 1}] 1]
    set uy [lindex $levels $level 0]
    if {$uy - $ly < 2 * $halo + $row_height} continue
    for {set x [expr {$band_lx + $pitch / 2}]} {$x < $band_ux} {incr x $pitch} {
        lappend centres [list $x [expr {($ly + $uy) / 2}]]
    }
}

# A centre inside another macro moves to the nearer side of it.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set moved {}
    foreach centre $centres {
        lassign $centre x y
        if {$x > [$box xMin] - $width / 2 - $halo && $x < [$box xMax] + $width / 2 + $halo &&
            $y > [$box yMin] && $y < [$box yMax]} {
            if {$x - [$box xMin] < [$box xMax] - $x} {
                set x [expr {[$box xMin] - $halo - $width / 2 - $site_width}]
            } else {
                set x [expr {[$box xMax] + $halo + $width / 2 + $site_width}]
            }
        }
        lappend moved [list $x $y]
    }
    set centres $moved
}

# -----------------------------------------------------------------------------
# Groups
# -----------------------------------------------------------------------------

set record [open $out_dir/3_place_spares.txt w]
set group_count 0
set spare_count 0
foreach centre [lsort -integer -index 1 [lsort -integer -index 0 $centres]] {
    set prefix [format "spare_g%02d" $group_count]
    set units {}
    set lows {}
    foreach {kind master_name count} $spare_group {
        set master [[ord::get_db] findMaster $master_name]
        if {$master eq "NULL"} { utl::error FLW 43 "no master $master_name" }
        for {set k 0} {$k < $count} {incr k} {
            set inst [odb::dbInst_create $block $master "${prefix}_${kind}_$k"]
            lappend units [list $inst]
            if {$kind eq "tielo"} {
                set net [net_of "${prefix}_low_$k"]
                [$inst findITerm L] connect $net
                lappend lows $net
            }
        }
    }

    # Inputs alternate between the tie-low cells.
    set pin 0
    foreach unit $units {
        set inst [lindex $unit 0]
        foreach iterm [$inst getITerms] {
            if {[$iterm getSigType] in {POWER GROUND} || [$iterm getIoType] ne "INPUT"} continue
            $iterm connect [lindex $lows [expr {$pin % [llength $lows]}]]
            incr pin
        }
    }
    foreach net $lows { $net setDoNotTouch 1 }

    lassign $centre x y
    if {![place_units $units $x $y $width]} {
        utl::error FLW 44 "no room for spare group $prefix at [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]"
    }
    foreach unit $units {
        set inst [lindex $unit 0]
        lassign [$inst getLocation] ix iy
        puts $record [format "%s %s %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
            [expr {double($ix) / $dbu}] [expr {double($iy) / $dbu}]]
        incr spare_count
    }
    incr group_count
}
close $record
global_connect

puts [format "FLOW spare_groups    %10d" $group_count]
puts [format "FLOW spare_cells     %10d" $spare_count]
