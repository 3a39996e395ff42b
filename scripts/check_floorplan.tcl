# =============================================================================
# check_floorplan.tcl    Placed bis against floorplan and scan targets
# =============================================================================
#
# Usage: FLOW_DEF=placed.def openroad -exit check_floorplan.tcl
# Run from the repository root. Exits 1 on the first report of faults.

source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
read_def $::env(FLOW_DEF)

set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set faults {}

proc fault {text} {
    global faults
    lappend faults $text
    puts "FAULT $text"
}

proc um {value} { expr {double($value) / $::dbu} }

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

# -----------------------------------------------------------------------------
# Flow settings against the specification
# -----------------------------------------------------------------------------

set limits [open $limits_file]
set top_layer ""
set top_supply_layer ""
foreach line [split [read $limits] \n] {
    regexp {^top_layer\s*=\s*"(\w+)"} $line -> top_layer
    regexp {^top_supply_layer\s*=\s*"(\w+)"} $line -> top_supply_layer
}
close $limits

set highest_signal [lindex [split $signal_layers -] 1]
set highest_clock  [lindex [split $clock_layers -] 1]
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach layer [list $highest_signal $highest_clock] {
    if {[[$tech findLayer $layer] getRoutingLevel] > $top_level} {
        fault "flow routes signals on $layer, above the specification's $top_layer"
    }
}
if {$core_utilization != 0.54} { fault "starting utilization is $core_utilization, not 0.54" }
set part_aspect [dict get {strip 4.0 2to1 2.0} $outline]
if {$core_aspect != $part_aspect} { fault "core aspect is $core_aspect, not $part_aspect" }
if {$scan_chains_main != 8 || $scan_chains_ring != 1} {
    fault "scan chains are $scan_chains_main main and $scan_chains_ring ring, not 8 and 1"
}

# -----------------------------------------------------------------------------
# Outline and utilization
# -----------------------------------------------------------------------------

set core [$block getCoreArea]
set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]
set core_uy [um [$core yMax]]
set core_w  [expr {$core_ux - $core_lx}]
set core_h  [expr {$core_uy - $core_ly}]

set cell_area  0.0
set macro_area 0.0
set macros     {}
set cells      {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        lappend macros $inst
    } else {
        set cell_area [expr {$cell_area + $area}]
        lappend cells $inst
    }
    if {![$inst isPlaced]} { fault "[$inst getName] is not placed" }
}
set utilization [expr {($cell_area + $macro_area) / $core_w / $core_h}]

# The specification's leakage budget allows SLVT in a quarter of the cells.
set slvt 0
foreach inst $cells {
    if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} { incr slvt }
}
set slvt_share [expr {double($slvt) / [llength $cells]}]
puts [format "CHECK slvt_share     %8.3f" $slvt_share]
if {$slvt_share > 0.25} { fault [format "SLVT cells are %.1f%% of all cells" [expr {100 * $slvt_share}]] }
puts [format "CHECK core_um        %8.2f x %.2f" $core_w $core_h]
puts [format "CHECK utilization    %8.3f" $utilization]

if {abs($core_w / $core_h - $core_aspect) > 0.25} {
    fault [format "core aspect %.2f is not %.1f" [expr {$core_w / $core_h}] $core_aspect]
}
if {$utilization < $core_utilization || $utilization > 0.80} {
    fault [format "placed utilization %.3f lies outside %.2f to 0.80" $utilization $core_utilization]
}

# -----------------------------------------------------------------------------
# Macros
# -----------------------------------------------------------------------------

# The strip's band is one row of SRAMs, the derivative's grid two.
set band_ly [expr {$core_ly + $south_band_height}]
set band_uy [expr {$band_ly + $sram_band_height}]
set row_lys [list $band_ly]
if {$sram_arrangement ne "band"} {
    lappend row_lys [expr {$band_uy + $row_gap}]
    set band_uy [expr {$band_uy + $row_gap + $sram_band_height}]
}
foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    set lx [um [$box xMin]]
    set ly [um [$box yMin]]
    set ux [um [$box xMax]]
    set uy [um [$box yMax]]
    if {$orient ni {R0 MX MY R180}} { fault "$name is rotated ($orient)" }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} { fault "$name is not fixed" }
    if {$lx < $core_lx || $ly < $core_ly || $ux > $core_ux || $uy > $core_uy} { fault "$name leaves the core" }
    if {abs(fmod($ly, 0.048)) > 1e-6 && abs(fmod($ly, 0.048) - 0.048) > 1e-6} { fault "$name is off the M4 tracks" }
    if {$master eq $dir_sram_master} {
        regexp {u_dir_b(\d+)_w(\d+)} $name -> bank way
        set wanted [expr {$bank == 0 ? "MY" : "R0"}]
        if {$orient ne $wanted} { fault "$name is $orient, bank $bank wants $wanted" }
        set in_row 0
        foreach row_ly $row_lys {
            if {abs($ly - $row_ly) <= 1e-6} { set in_row 1 }
        }
        if {!$in_row} { fault "$name is outside the SRAM band" }
    } elseif {$master eq $queue_sram_master} {
        if {$ly < $band_uy - 1e-6} { fault "$name is outside the north band" }
    }
    foreach other $macros {
        if {$other eq $inst} continue
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] &&
            [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            fault "$name overlaps [$other getName]"
        }
    }
}

# Keep-out: no standard cell within the halo of a macro.
set halo [expr {round($macro_halo * $dbu) - 1}]
foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
        set mbox [$macro getBBox]
        if {[$box xMin] < [$mbox xMax] + $halo && [$mbox xMin] - $halo < [$box xMax] &&
            [$box yMin] < [$mbox yMax] + $halo && [$mbox yMin] - $halo < [$box yMax]} {
            fault "[$inst getName] lies in the keep-out of [$macro getName]"
        }
    }
}

# -----------------------------------------------------------------------------
# Pin sides
# -----------------------------------------------------------------------------

set die [$block getDieArea]
set centre_x [um [expr {([$die xMin] + [$die xMax]) / 2}]]
set sides {
    north {ha_* rst_n clk}
    south {link_*}
    west  {ring_in_* ring_clk ring_rst_n scan_in* scan_en test_mode}
    east  {ring_out_* scan_out*}
}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set box [$bterm getBBox]
    set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$box yMax] == [$die yMax]}     { set side north
    } elseif {[$box yMin] == [$die yMin]} { set side south
    } elseif {[$box xMin] == [$die xMin]} { set side west
    } elseif {[$box xMax] == [$die xMax]} { set side east
    } else { set side none }
    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted ne $side} { fault "pin $name is on the $side edge, not $wanted" }
    if {$name eq "clk" && abs($x - $centre_x) > 5.0} { fault "clk is [format %.1f [expr {$x - $centre_x}]] um from mid-north" }
    if {[string match ha_* $name] && abs($x - $centre_x) > $north_pin_span / 2 + 1} { fault "pin $name is off the north centre" }
    if {[string match link_* $name] && abs($x - $centre_x) > $south_pin_span / 2 + 1} { fault "pin $name is off the south centre" }
}

# -----------------------------------------------------------------------------
# Supplies and taps
# -----------------------------------------------------------------------------

foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fault "[$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
        }
    }
}
foreach name {VDD VSS} {
    set net [$block findNet $name]
    if {$net eq "NULL"} { fault "no $name net"; continue }
    set pins 0
    foreach bterm [$net getBTerms] {
        foreach pin [$bterm getBPins] {
            foreach box [$pin getBoxes] {
                if {[[$box getTechLayer] getName] eq $top_supply_layer} { incr pins }
            }
        }
    }
    if {$pins == 0} { fault "$name has no pin on $top_supply_layer" }
    if {[catch {check_power_grid -net $name} connected] || !$connected} {
        fault "$name grid has unconnected shapes or instances"
    }
}

# -----------------------------------------------------------------------------
# Scan chains
# -----------------------------------------------------------------------------

# Each chain is followed from its scan_in pin through SI and QN.
set scan_flops {}
foreach inst $cells {
    if {[string match SDFH* [[$inst getMaster] getName]]} { dict set scan_flops [$inst getName] 0 }
}
# The next stage of a chain is the SI pin or scan_out port that a net
# reaches, directly or through buffers and inverters.
proc next_stage {net chain} {
    set queue [list $net]
    set seen {}
    while {[llength $queue]} {
        set queue [lassign $queue net]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach bterm [$net getBTerms] {
            if {[$bterm getName] eq "scan_out\[$chain\]"} { return [list port $bterm] }
        }
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            set pin  [[$iterm getMTerm] getName]
            set cell [[$inst getMaster] getName]
            if {$pin eq "SI" && [string match SDFH* $cell]} { return [list flop $inst] }
            if {$pin eq "A" && [regexp {^(BUF|INV|CKINV|HB)} $cell]} { lappend queue [[$inst findITerm Y] getNet] }
            if {$pin eq "A" && [$inst getName] eq "scan_out_gate_$chain"} { lappend queue [[$inst findITerm Y] getNet] }
        }
    }
    return {}
}

set chain_lengths {}
for {set chain 0} {$chain < $scan_chains_main + $scan_chains_ring} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set length 0
    set first_x ""
    set last_x ""
    set ended 0
    while {1} {
        lassign [next_stage $net $chain] kind object
        if {$kind eq "port"} { set ended 1; break }
        if {$kind ne "flop"} break
        set name [$object getName]
        if {[dict get $scan_flops $name]} { fault "$name is in two chains"; break }
        dict set scan_flops $name 1
        foreach pattern $scan_exclude {
            if {[string match $pattern $name]} { fault "synchronizer flop $name is in chain $chain" }
        }
        lassign [$object getLocation] x y
        if {$first_x eq ""} { set first_x $x }
        set last_x $x
        incr length
        set net [[$object findITerm QN] getNet]
    }
    if {!$ended} { fault "chain $chain does not reach scan_out\[$chain\]" }
    if {$length > 1 && $last_x < $first_x} { fault "chain $chain runs east to west" }
    puts [format "CHECK scan_chain_%d   %8d" $chain $length]
    lappend chain_lengths $length
}
set main_lengths [lrange $chain_lengths 0 [expr {$scan_chains_main - 1}]]
if {[tcl::mathfunc::max {*}$main_lengths] > [tcl::mathfunc::min {*}$main_lengths] + 1} {
    fault "main chains are unbalanced: $main_lengths"
}
dict for {name used} $scan_flops {
    if {!$used} { fault "scan flop $name is in no chain" }
}

# -----------------------------------------------------------------------------
# Verdict
# -----------------------------------------------------------------------------

if {[llength $faults]} {
    puts "CHECK FAIL [llength $faults] faults"
    exit 1
}
puts "CHECK PASS"
