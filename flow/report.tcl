# =============================================================================
# report.tcl    Placed timing and setup checks of bis
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set report_dir $::env(FLOW_REPORTS)
estimate_parasitics -placement

# -----------------------------------------------------------------------------
# Constraint coverage
# -----------------------------------------------------------------------------

# Every endpoint must be timed and every register clocked.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_file [open $report_dir/check_setup.rpt w]
puts $setup_file $setup_text
close $setup_file

# The spare flops have their clock pins tied low by design, so their clock
# pins are the only unclocked register pins allowed. Any other line fails.
set findings {}
set spare_clocks 0
set heading ""
foreach line [split $setup_text \n] {
    if {[string trim $line] eq ""} continue
    if {[regexp {^Warning: There (is|are) \d+ } $line]} {
        set heading $line
    } elseif {[regexp {^\s+(\S+)$} $line -> pin] && $heading ne ""} {
        if {[string match "*unclocked register/latch pin*" $heading] && [regexp {^spare_g\d+_dff_\d+/CLK$} $pin]} {
            incr spare_clocks
        } else {
            lappend findings "$heading $pin"
        }
    } else {
        lappend findings $line
    }
}
puts [format "FLOW spare_clock_pins %9d" $spare_clocks]
if {[llength $findings]} {
    puts [join $findings \n]
    utl::error FLW 40 "check_setup found unconstrained or unclocked logic"
}

# -----------------------------------------------------------------------------
# Slack at SS with ideal clocks
# -----------------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
    -fields {slew cap fanout input_pins} -digits 1 > $report_dir/setup_paths.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $report_dir/hold_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/electrical.rpt

set wns [worst_slack -max]
set tns [total_negative_slack -max]
puts [format "FLOW setup_wns_ps     %10.1f" $wns]
puts [format "FLOW setup_tns_ps     %10.1f" $tns]
puts [format "FLOW hold_wns_ps      %10.1f" [worst_slack -min]]
