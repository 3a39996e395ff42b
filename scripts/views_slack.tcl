# =============================================================================
# views_slack.tcl    Worst port slacks of bis by port group
# =============================================================================

set port_groups {
    ha   {ha_*}
    link {link_*}
    ring {ring_in_* ring_out_*}
}

# Worst slack in ps of the paths given, or empty when none is timed.
proc worst_slack_of {paths check} {
    set worst ""
    foreach path [find_timing_paths {*}$paths -path_delay $check -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} { set worst $slack }
    }
    return $worst
}

# {group direction check} to slack in ps, for every port group. Outputs are
# timed from the clock pins given, which leaves out the reset gating.
proc port_slacks {clock_pins} {
    set slacks {}
    foreach {group patterns} $::port_groups {
        set inputs  [get_ports -quiet -filter "direction == input" $patterns]
        set outputs [get_ports -quiet -filter "direction == output" $patterns]
        foreach direction {in out} paths [list [list -from $inputs] [list -from $clock_pins -to $outputs]] {
            foreach check {setup hold} delay {max min} {
                set slack ""
                if {[llength [lindex $paths end]]} { set slack [worst_slack_of $paths $delay] }
                dict set slacks [list $group $direction $check] $slack
            }
        }
    }
    return $slacks
}
