# =============================================================================
# views_flat.tcl    Port slacks of the routed bis, one corner
# =============================================================================
#
# Usage: FLOW_DEF=final.def VIEW_SPEF=corner.spef VIEW_CORNER=SS|FF
#        CLK_PERIOD_PS=1000.0 SLACK_FILE=out.txt openroad -exit views_flat.tcl

source flow/settings.tcl
source scripts/views_slack.tcl

set corner $::env(VIEW_CORNER)
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "VIEW_CORNER must be SS or FF, not $corner" }
}

# One corner a session, with the sign-off drivers and loads, as the block
# was signed off.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_def $::env(FLOW_DEF)
read_spef $::env(VIEW_SPEF)
set ::clock_tree_built 1
read_sdc constraints/bis_func.sdc

# The views' reference arrivals must name the registers picked here.
foreach clock {clk ring_clk} {
    puts "REFERENCE $corner $clock [get_full_name [lindex [at_mean_arrival $clock] end]]"
}

set slacks [port_slacks [all_registers -clock_pins]]
set out [open $::env(SLACK_FILE) w]
dict for {key slack} $slacks {
    puts $out [concat $key [list $slack]]
}
close $out
