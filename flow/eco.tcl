# =============================================================================
# eco.tcl    SRAM clock lead and timing ECO on the routed layout
# =============================================================================

source flow/settings.tcl
source flow/load.tcl
source flow/sram_lead.tcl
source flow/hold_report.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# M8 and M9 carry only the grid, and the platform leaves them without
# resistance. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform_dir/rcx_patterns.rules

# Each corner reads the extracted parasitics by name, so that the fast
# corner is not timed on estimates.
proc extract_corners {spef} {
    extract_parasitics -for_timing
    write_spef $spef
    read_spef -corner slow $spef
    read_spef -corner fast $spef
}

proc sram_leads {label} {
    foreach {group pin} $::sram_group_pins {
        puts [format "FLOW %s_lead_%-14s %8.1f ps" $label $group [expr {$::flop_mean - [pin_arrival $pin slow]}]]
    }
}

proc endpoint_report {file} {
    set report [open $file w]
    foreach {side label corner margin} [list max setup slow $::eco_setup_margin min hold fast $::eco_hold_margin] {
        foreach path [find_timing_paths -path_delay $side -scene $corner -group_path_count 1000 \
                          -endpoint_path_count 1 -slack_max $margin] {
            puts $report [format "%-6s %10.1f  %s" $label [get_property $path slack] \
                [get_full_name [get_property $path endpoint]]]
        }
    }
    close $report
}

# -----------------------------------------------------------------------------
# Routed timing before the ECO
# -----------------------------------------------------------------------------

extract_corners $out_dir/6_2_eco_before.spef
# The constraints were read before any wire was priced, so the port budgets
# are read again on the extracted wires, and the parasitics after them, as a
# later set_load is timed wrongly until they are read again.
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $out_dir/6_2_eco_before.spef
read_spef -corner fast $out_dir/6_2_eco_before.spef
set flop_mean [mean_clock_arrival clk slow]
set sram_group_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {![string match *clk [[$iterm getMTerm] getName]]} continue
        set pin "[$inst getName]/[[$iterm getMTerm] getName]"
        regexp {^clk_sram_(way\d|u_\w+_queue)} [[sram_driver $pin] getName] -> group
        if {![dict exists $sram_group_pins $group]} { dict set sram_group_pins $group $pin }
    }
}
endpoint_report $out_dir/6_2_eco_before.rpt
puts [format "FLOW eco_flop_mean_ps %10.1f" $flop_mean]
puts [format "FLOW eco_setup_wns_ps %10.1f" [worst_slack -max]]
puts [format "FLOW eco_hold_wns_ps  %10.1f" [worst_slack -min]]
sram_leads before
hold_inputs eco
hold_mark

# -----------------------------------------------------------------------------
# Layout before the changes
# -----------------------------------------------------------------------------

remove_fillers
proc cell_state {inst} {
    set nets {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        lappend nets [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    list [$inst getLocation] [[$inst getMaster] getName] $nets
}
set before {}
foreach inst [$block getInsts] {
    dict set before [$inst getName] [cell_state $inst]
}

# -----------------------------------------------------------------------------
# Late clock leaves
# -----------------------------------------------------------------------------

source flow/clock_trim.tcl
clock_trim $flop_mean $clock_late_limit 40
set flop_mean [mean_clock_arrival clk slow]
puts [format "FLOW eco_flop_mean_ps %10.1f" $flop_mean]

# -----------------------------------------------------------------------------
# SRAM clock lead on extracted wires
# -----------------------------------------------------------------------------

# Detailed routing moves each SRAM group's lead by up to 10 ps from its
# global-route value, so the groups are trimmed again in a narrower window.
# A resized buffer keeps its wires, and the timer's update after each step
# needs no new extraction.
set sram_lead_window $sram_routed_window
sram_hold 0
foreach {group pin} $sram_group_pins {
    sram_trim $group $pin $flop_mean {}
}
sram_hold 1

# -----------------------------------------------------------------------------
# Hold and setup to the ECO margins
# -----------------------------------------------------------------------------

# The margins sit above zero on purpose. The block's hold reads a few ps
# worse in a flat timing of the chip than alone, and every SRAM path rests
# on a typical-only view. Cells stay where they are and the tree is left
# alone, so that the trimmed leads hold.

# Slew and load on the extracted wires come first. test_mode is held by
# case analysis, under which the timer prices no slew on its nets, while
# sign-off checks them: on the first build of release 1.4, 174 um of
# test_mode wire behind an INVx1 read 398 ps against the library's 320.
# The repair therefore runs with the pin free.
unset_case_analysis [get_ports test_mode]
puts [format "FLOW eco_slew_before %6d" [sta::max_slew_violation_count]]
repair_design
set_case_analysis 0 [get_ports test_mode]
puts [format "FLOW eco_slew_after  %6d" [sta::max_slew_violation_count]]
repair_timing -setup -setup_margin $eco_setup_margin -skip_cell_moves -skip_last_gasp -skip_placing_again
hold_worst eco $eco_hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $eco_hold_margin -setup_margin $hold_setup_margin -skip_cell_moves -skip_placing_again \
    {*}$hold_repair_args
repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again {*}$hold_repair_args
set_dont_use $hold_cells
hold_added eco

proc legalize_changed {before} {
    # Only new and resized cells may move while the rows are legalized again.
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name] && \
                [lindex [dict get $before $name] 1] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
}
legalize_changed $before

# -----------------------------------------------------------------------------
# Incremental route
# -----------------------------------------------------------------------------

# Nets of every new, resized or moved cell lose their wires and are routed
# again, on guides from a global route of the whole block.
proc reroute_changed {before} {
    set touched {}
    set changed 0
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        set now [cell_state $inst]
        if {[dict exists $before $name] && [dict get $before $name] eq $now} continue
        incr changed

        # A new, moved or resized cell takes every net it has or had. A cell
        # that only changed a connection takes just the nets of that change,
        # so that the clock wires of a flop that got a hold buffer stay.
        set nets [lindex $now 2]
        if {![dict exists $before $name]} {
            set names $nets
        } elseif {[lrange [dict get $before $name] 0 1] ne [lrange $now 0 1]} {
            set names [concat $nets [lindex [dict get $before $name] 2]]
        } else {
            set names {}
            foreach old_net [lindex [dict get $before $name] 2] new_net $nets {
                if {$old_net ne $new_net} { lappend names $old_net $new_net }
            }
        }
        foreach net_name $names {
            set net [$::block findNet $net_name]
            if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
        }
    }
    foreach name [dict keys $before] {
        if {[$::block findInst $name] ne "NULL"} continue
        incr changed
        foreach net_name [lindex [dict get $before $name] 2] {
            set net [$::block findNet $net_name]
            if {$net_name ne "" && $net ne "NULL" && ![$net isSpecial]} { dict set touched $net_name $net }
        }
    }
    puts [format "FLOW eco_changed_cells %9d" $changed]
    puts [format "FLOW eco_rerouted_nets %9d" [dict size $touched]]

    if {$changed} {
        dict for {name net} $touched {
            if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
        }
        global_route
        detailed_route -bottom_routing_layer $::min_routing_layer -top_routing_layer $::max_routing_layer
        flow_hook post_route
    }
    filler_placement $::fill_cells
    check_placement -verbose
    global_connect
}
reroute_changed $before

# -----------------------------------------------------------------------------
# Routed timing after the ECO
# -----------------------------------------------------------------------------

extract_corners $out_dir/6_2_eco_after.spef

# The reroute moves the SRAM clock pins by a few ps, and on the derivative
# that left hold into SRAM inputs below zero. Hold is then repaired once
# more on the extracted wires and the changed nets routed again.
if {[worst_slack -min] < 0} {
    puts [format "FLOW eco_hold_reroute_ps %8.1f" [worst_slack -min]]
    remove_fillers
    set before {}
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [cell_state $inst]
    }
    unset_dont_use $hold_cells
    repair_timing -hold -hold_margin $eco_hold_margin -skip_cell_moves -skip_placing_again {*}$hold_repair_args
    set_dont_use $hold_cells
    legalize_changed $before
    reroute_changed $before
    extract_corners $out_dir/6_2_eco_after.spef
}
endpoint_report $out_dir/6_2_eco_after.rpt
puts [format "FLOW eco_setup_wns_ps %10.1f" [worst_slack -max]]
puts [format "FLOW eco_hold_wns_ps  %10.1f" [worst_slack -min]]
sram_leads after

write_db  $out_dir/6_2_eco.odb
write_def $out_dir/6_2_eco.def
