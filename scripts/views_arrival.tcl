# =============================================================================
# views_arrival.tcl    Clock arrival at the port reference registers
# =============================================================================
#
# Usage: FLOW_DEF=final.def VIEW_SPEF=corner.spef VIEW_CORNER=SS|FF
#        ARRIVAL_FILE=out.txt openroad -exit views_arrival.tcl

source flow/settings.tcl

set corner $::env(VIEW_CORNER)
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "VIEW_CORNER must be SS or FF, not $corner" }
}

# One corner a session, with the sign-off drivers and the views' own
# extraction, as the block was signed off.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(FLOW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bis_func.sdc

# -----------------------------------------------------------------------------
# Reference arrivals
# -----------------------------------------------------------------------------

# The port budgets count from the clock at the reference register that the
# sign-off procedure picks, taken late in setup and early in hold analysis. A
# top places the neighbours' clock edges there.
set lines {}
foreach clock {clk ring_clk} {
    set reference [lindex [at_mean_arrival $clock] end]
    if {[llength [get_clocks -quiet $clock]] != 1 || $reference eq $clock} {
        error "no reference register for $clock"
    }
    with_output_to_variable text [list report_arrival -digits 3 $reference]
    set head "($clock ^) r "
    set at [string first $head $text]
    if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
        error "no rising arrival of $clock at [get_full_name $reference]"
    }
    lappend lines [format "%-10s %10.1f %10.1f %10.1f  %s" $clock [mean_clock_arrival $clock] \
        $early $late [get_full_name $reference]]
}

set arrival [open $::env(ARRIVAL_FILE) w]
puts $arrival [format "%-10s %10s %10s %10s  %s" clock mean_ps early_ps late_ps reference]
puts $arrival [join $lines \n]
close $arrival
