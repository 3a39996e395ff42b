# =============================================================================
# read_path.tcl    Read-data wire lengths of a placed bis
# =============================================================================
#
# Usage: FLOW_DEF=placed.def openroad -exit read_path.tcl
# Half-perimeter lengths of the SRAM read-data nets into the bank
# multiplexers, and of the way results into the decision logic, with the
# distance from each way channel to the centre of that logic. Exits 1 when
# the layout has no such nets.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

proc hpwl {net} {
    set x0 Inf; set y0 Inf; set x1 -Inf; set y1 -Inf
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
        set x0 [expr {min($x0, $x)}]; set x1 [expr {max($x1, $x)}]
        set y0 [expr {min($y0, $y)}]; set y1 [expr {max($y1, $y)}]
    }
    expr {($x1 - $x0 + $y1 - $y0) / $::dbu}
}

# -----------------------------------------------------------------------------
# Nets by kind
# -----------------------------------------------------------------------------

set kinds {sram_to_mux way_to_decide}
foreach kind $kinds {
    dict set count $kind 0
    dict set total $kind 0.0
    dict set worst $kind 0.0
}
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL"} continue
    set driver ""
    set decide_load 0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[string match u_decide.* [[$iterm getInst] getName]]} {
            set decide_load 1
        }
    }
    if {$driver eq ""} continue
    set inst [$driver getInst]
    if {[[$inst getMaster] getName] eq $dir_sram_master} {
        set kind sram_to_mux
    } elseif {$decide_load && [string match u_way* [$inst getName]]} {
        set kind way_to_decide
    } else {
        continue
    }
    set length [hpwl $net]
    dict incr count $kind
    dict set total $kind [expr {[dict get $total $kind] + $length}]
    dict set worst $kind [expr {max([dict get $worst $kind], $length)}]
}

foreach kind $kinds {
    set nets [dict get $count $kind]
    if {$nets == 0} {
        puts "FAIL no $kind nets in $::env(FLOW_DEF)"
        exit 1
    }
    puts [format "READ %-14s nets %5d total_um %9.1f mean_um %6.1f worst_um %6.1f" $kind $nets \
        [dict get $total $kind] [expr {[dict get $total $kind] / $nets}] [dict get $worst $kind]]
}

# -----------------------------------------------------------------------------
# Way channels against the decision logic
# -----------------------------------------------------------------------------

set sum_x 0.0
set sum_y 0.0
set cells 0
foreach inst [$block getInsts] {
    if {![string match u_decide.* [$inst getName]]} continue
    set box [$inst getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr cells
}
set decide_x [expr {$sum_x / $cells}]
set decide_y [expr {$sum_y / $cells}]
puts [format "READ decide_centre_um %.1f %.1f cells %d" [expr {$decide_x / $dbu}] [expr {$decide_y / $dbu}] $cells]

set farthest 0.0
for {set way 0} {$way < 8} {incr way} {
    set left  [[$block findInst u_dir_b0_w$way.u_macro] getBBox]
    set right [[$block findInst u_dir_b1_w$way.u_macro] getBBox]
    set x [expr {([$left xMax] + [$right xMin]) / 2.0}]
    set y [expr {([$left yMin] + [$left yMax]) / 2.0}]
    set distance [expr {(abs($x - $decide_x) + abs($y - $decide_y)) / $dbu}]
    set farthest [expr {max($farthest, $distance)}]
    puts [format "READ way%d_channel_to_decide_um %6.1f" $way $distance]
}
puts [format "READ farthest_channel_um %.1f" $farthest]
