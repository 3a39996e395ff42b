# =============================================================================
# clock_report.tcl    Insertion, skew and SRAM clock arrivals, one corner
# =============================================================================
#
# Usage: FLOW_DEF=final.def FLOW_SPEF=final.spef|placement CLOCK_CORNER=SS|FF
#        CLOCK_REPORT=out.txt openroad -exit clock_report.tcl
# Exits 1 when a pin has no clock or a limit of the specification is broken.

source flow/settings.tcl

set corner $::env(CLOCK_CORNER)
set insertion_limit 350.0
set skew_limit      80.0

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "CLOCK_CORNER must be SS or FF, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_def $::env(FLOW_DEF)
set ::clock_tree_built 1
read_sdc constraints/bis_func.sdc
set_propagated_clock [all_clocks]
# FLOW_SPEF=placement estimates the wires of a layout not yet routed.
if {$::env(FLOW_SPEF) eq "placement"} {
    set_wire_rc -clock -layer $clock_wire_layer
    estimate_parasitics -placement
} else {
    read_spef $::env(FLOW_SPEF)
}

set block [ord::get_db_block]
set failures 0

proc fail {text} {
    incr ::failures
    puts "FAIL $text"
}

# Midway between the early and the late arrival of the rising edge.
proc arrival {pin} {
    with_output_to_variable text [list report_arrival $pin]
    set head "(clk ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        return ""
    }
    expr {($early + $late) / 2}
}

# -----------------------------------------------------------------------------
# Main-domain flops and SRAM clock pins
# -----------------------------------------------------------------------------

set flop_times {}
foreach pin [all_registers -clock [get_clocks clk] -rise_clock [get_clocks clk] -clock_pins] {
    if {[string match fake* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    set time [arrival $pin]
    if {$time eq ""} {
        fail "flop pin [get_full_name $pin] has no clock arrival"
        continue
    }
    dict set flop_times [get_full_name $pin] $time
}

set sram_times {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set name "[$inst getName]/[[$iterm getMTerm] getName]"
        set time [arrival [get_pins $name]]
        if {$time eq ""} {
            fail "SRAM pin $name has no clock arrival"
            continue
        }
        dict set sram_times $name $time
    }
}
if {[dict size $flop_times] == 0 || [dict size $sram_times] != 20} {
    fail "found [dict size $flop_times] flop pins and [dict size $sram_times] of 20 SRAM clock pins"
}

# -----------------------------------------------------------------------------
# Figures and report
# -----------------------------------------------------------------------------

set flop_values [dict values $flop_times]
set all_values  [concat $flop_values [dict values $sram_times]]
set flop_mean   [expr {[tcl::mathop::+ 0.0 {*}$flop_values] / max(1, [llength $flop_values])}]
set earliest    [tcl::mathfunc::min {*}$all_values]
set latest      [tcl::mathfunc::max {*}$all_values]
set skew        [expr {$latest - $earliest}]

set report [open $::env(CLOCK_REPORT) w]
puts $report "Clock clk at $corner, propagated, arrivals midway between early and late (ps)"
puts $report ""
puts $report [format "%-40s %10d" "flop clock pins" [llength $flop_values]]
puts $report [format "%-40s %10.1f" "mean flop arrival" $flop_mean]
puts $report [format "%-40s %10.1f" "earliest arrival" $earliest]
puts $report [format "%-40s %10.1f" "insertion delay (latest arrival)" $latest]
puts $report [format "%-40s %10.1f" "skew over flops and SRAM pins" $skew]
puts $report [format "%-40s %10.1f" "earliest flop arrival" [tcl::mathfunc::min {*}$flop_values]]
puts $report [format "%-40s %10.1f" "skew over flops" [expr {$latest - [tcl::mathfunc::min {*}$flop_values]}]]
puts $report ""
puts $report [format "%-44s %10s" "latest flop clock pins" "arrival"]
foreach {name time} [lrange [lsort -stride 2 -index 1 -real -decreasing $flop_times] 0 9] {
    puts $report [format "%-44s %10.1f" $name $time]
}
puts $report ""
puts $report [format "%-44s %10s" "earliest flop clock pins" "arrival"]
foreach {name time} [lrange [lsort -stride 2 -index 1 -real -increasing $flop_times] 0 9] {
    puts $report [format "%-44s %10.1f" $name $time]
}
puts $report ""
puts $report [format "%-44s %10s %10s" "SRAM clock pin" "arrival" "lead"]
foreach name [lsort [dict keys $sram_times]] {
    set time [dict get $sram_times $name]
    puts $report [format "%-44s %10.1f %10.1f" $name $time [expr {$flop_mean - $time}]]
}
close $report

puts [format "CLOCK %s insertion_ps %.1f skew_ps %.1f flop_mean_ps %.1f" $corner $latest $skew $flop_mean]
if {$latest > $insertion_limit} { fail "insertion delay $latest ps at $corner is over $insertion_limit ps" }
if {$skew > $skew_limit}        { fail "skew $skew ps at $corner is over $skew_limit ps" }
if {$failures} { exit 1 }
