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

# Every endpoint must be timed and every register clocked; check_setup
# prints nothing when that holds.
with_output_to_variable setup_text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set setup_file [open $report_dir/check_setup.rpt w]
puts $setup_file $setup_text
close $setup_file
if {[string trim $setup_text] ne ""} {
    puts $setup_text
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
