# =============================================================================
# views_pins.tcl    Outline and pin edges of the bis abstract
# =============================================================================
#
# Usage: VIEW_LEF=bis.lef openroad -exit views_pins.tcl
# Exits 1 on a pin off its edge or layer, or an outline off the frozen die.

source flow/settings.tcl

read_lef $tech_lef
read_lef $::env(VIEW_LEF)

set failures 0
proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

set master [[ord::get_db] findMaster bis]
if {$master eq "NULL"} {
    puts "FAIL $::env(VIEW_LEF) holds no macro bis"
    exit 1
}
set dbu [[[ord::get_db] getTech] getDbUnitsPerMicron]
proc um {value} { expr {double($value) / $::dbu} }

# -----------------------------------------------------------------------------
# Outline
# -----------------------------------------------------------------------------

# The strip's die was frozen with the RTL, and the derivative's is its slot.
lassign [dict get {strip {366.336 95.04} 2to1 {264.0 132.0}} $outline] frozen_width frozen_height

set width  [um [$master getWidth]]
set height [um [$master getHeight]]
puts [format "OUTLINE %.3f x %.3f um, frozen %.3f x %.3f um" $width $height $frozen_width $frozen_height]
if {abs($width - $frozen_width) > 0.5 / $dbu || abs($height - $frozen_height) > 0.5 / $dbu} {
    fail [format "outline %.3f x %.3f um is not the frozen die %.3f x %.3f um" \
        $width $height $frozen_width $frozen_height]
}

# -----------------------------------------------------------------------------
# Pin edges and layers
# -----------------------------------------------------------------------------

set sides {
    north {ha_* rst_n clk}
    south {link_*}
    west  {ring_in_* ring_clk ring_rst_n scan_in* scan_en test_mode}
    east  {ring_out_* scan_out*}
}
set side_layers {
    north {M5 M7}
    south {M5 M7}
    west  {M4 M6}
    east  {M4 M6}
}
set mid_north_tolerance 5.0

set counts {north 0 south 0 west 0 east 0}
set supplies {}
foreach mterm [$master getMTerms] {
    set name [$mterm getName]
    set boxes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] { lappend boxes $box }
    }
    if {![llength $boxes]} {
        fail "pin $name has no shape"
        continue
    }

    if {[$mterm getSigType] in {POWER GROUND}} {
        foreach box $boxes {
            if {[[$box getTechLayer] getName] eq "M9"} { dict set supplies $name 1 }
        }
        continue
    }

    set wanted ""
    dict for {edge patterns} $sides {
        foreach pattern $patterns {
            if {$wanted eq "" && [string match $pattern $name]} { set wanted $edge }
        }
    }
    if {$wanted eq ""} {
        fail "pin $name belongs to no edge of the plan"
        continue
    }

    foreach box $boxes {
        set layer [[$box getTechLayer] getName]
        if {[$box yMax] == [$master getHeight]} { set side north
        } elseif {[$box yMin] == 0}               { set side south
        } elseif {[$box xMin] == 0}               { set side west
        } elseif {[$box xMax] == [$master getWidth]} { set side east
        } else { set side inside }
        if {$side ne $wanted} {
            fail "pin $name is on the $side edge, not $wanted"
        } elseif {$layer ni [dict get $side_layers $side]} {
            fail "pin $name is on $layer, not [join [dict get $side_layers $side] { or }]"
        } else {
            dict incr counts $side
        }
        if {$name eq "clk"} {
            set offset [expr {[um [expr {([$box xMin] + [$box xMax]) / 2}]] - $width / 2}]
            puts [format "CLOCK clk %.2f um from mid-north on %s" $offset $layer]
            if {abs($offset) > $mid_north_tolerance} {
                fail [format "clk is %.2f um from mid-north, more than %.1f um" $offset $mid_north_tolerance]
            }
        }
    }
}
puts "PINS [join [lmap {edge count} $counts {string cat "$edge $count"}] {, }]"

foreach supply {VDD VSS} {
    if {![dict exists $supplies $supply]} { fail "supply pin $supply has no shape on M9" }
}

if {$failures} { exit 1 }
