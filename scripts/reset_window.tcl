# =============================================================================
# reset_window.tcl    Reset release window at the pins, one corner
# =============================================================================
#
# Usage: FLOW_DEF=final.def FLOW_SPEF=final.spef WINDOW_CORNER=SS|FF
#        openroad -exit reset_window.tcl
# Prints, for each reset pin, the span around a rising edge of its clock at
# the pins in which a release may or may not be taken at that edge, and
# fails where that span, widened by the margin, leaves the stated window.

source flow/settings.tcl

set corner $::env(WINDOW_CORNER)

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "WINDOW_CORNER must be SS or FF, not $corner" }
}
foreach lib $libs { read_liberty $lib }
read_def $::env(FLOW_DEF)
read_spef $::env(FLOW_SPEF)

# Clocks at their pins and each reset launched at its own clock's edge, with
# the sign-off derating. The block's constraints bound these pins by
# max_delay alone, so they are not read here.
create_clock -name clk -period $::env(CLK_PERIOD_PS) [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]
set_clock_groups -asynchronous -group clk -group ring_clk
set_propagated_clock [all_clocks]
set_timing_derate -early 0.95
set_timing_derate -late 1.05
set_input_delay -clock clk 0.0 [get_ports rst_n]
set_input_delay -clock ring_clk 0.0 [get_ports ring_rst_n]

set failures 0

# Stated windows from the interface specification (resets), ps from the
# edge at the clock pin, and the margin on each side
set stated {rst_n {0.0 350.0} ring_rst_n {-150.0 50.0}}
set margin 30.0

# -----------------------------------------------------------------------------
# Recovery and removal at the synchronizer flops
# -----------------------------------------------------------------------------

# Window around an edge E at the pins, from E + low to E + high. A release
# before E + low is taken at E (recovery met), one after E + high is not
# (removal met).
foreach {port sync period} [list rst_n u_reset_sync_main $::env(CLK_PERIOD_PS) ring_rst_n u_reset_sync_ring 10000.0] {
    set pins [get_pins -of_objects [get_cells "$sync.*"] -filter "direction == input"]
    set reset_pins {}
    foreach pin $pins {
        if {[get_property $pin lib_pin_name] in {RESETN SETN}} {
            lappend reset_pins $pin
        }
    }
    if {[llength $reset_pins] == 0} {
        puts "FAIL $sync has no reset pins"
        incr failures
        continue
    }

    # worst recovery and removal slack over the synchronizer's reset pins
    set recovery_slack ""
    set removal_slack ""
    foreach {delay name} {max recovery_slack min removal_slack} {
        foreach path [find_timing_paths -from [get_ports $port] -path_delay $delay -group_path_count 1000 \
                          -sort_by_slack] {
            set pin [get_property $path endpoint]
            if {[lsearch -exact $reset_pins $pin] < 0} continue
            set slack [get_property $path slack]
            if {[set $name] eq "" || $slack < [set $name]} {
                set $name $slack
            }
        }
    }
    if {$recovery_slack eq "" || $removal_slack eq ""} {
        puts "FAIL $port has no recovery or removal path to $sync"
        incr failures
        continue
    }
    set low [expr {$recovery_slack - $period}]
    set high [expr {-$removal_slack}]
    lassign [dict get $stated $port] from to
    set verdict PASS
    if {$low - $margin < $from || $high + $margin > $to} {
        set verdict FAIL
        incr failures
    }
    puts [format "WINDOW %-3s %-11s recovery slack %8.1f ps  removal slack %7.1f ps  window %7.1f to %6.1f ps  stated %6.1f to %6.1f ps  %s" \
              $corner $port $recovery_slack $removal_slack $low $high $from $to $verdict]
    if {$verdict eq "FAIL"} {
        puts [format "FAIL %s window at %s, %.1f to %.1f ps, with %.0f ps of margin is not inside %.1f to %.1f ps" \
                  $port $corner $low $high $margin $from $to]
    }
    report_checks -from [get_ports $port] -to $reset_pins -path_delay min_max -format full_clock_expanded
}

exit [expr {$failures != 0}]
