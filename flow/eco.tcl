# =============================================================================
# eco.tcl    Timing ECO on the routed and filled layout
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing

# -----------------------------------------------------------------------------
# Endpoints that still fail
# -----------------------------------------------------------------------------

set report [open $out_dir/6_2_eco_endpoints.rpt w]
foreach {side label} {max setup min hold} {
    foreach path [find_timing_paths -path_delay $side -group_path_count 1000 -endpoint_path_count 1 -slack_max 0.0] {
        puts $report [format "%-6s %10.1f  %s" $label [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
}
close $report

set setup_wns [worst_slack -max]
set hold_wns  [worst_slack -min]
puts [format "FLOW eco_setup_wns_ps %10.1f" $setup_wns]
puts [format "FLOW eco_hold_wns_ps  %10.1f" $hold_wns]

# -----------------------------------------------------------------------------
# Repair and incremental route
# -----------------------------------------------------------------------------

# Only cells that the repair adds or resizes may move; the rest stay locked
# while the rows are legalized again.
if {$setup_wns < 0 || $hold_wns < 0} {
    remove_fillers
    set locked {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    global_route -start_incremental
    if {$setup_wns < 0} {
        repair_timing -setup
    }
    if {$hold_wns < 0} {
        unset_dont_use $hold_cells
        repair_timing -hold -hold_margin $hold_margin
        set_dont_use $hold_cells
    }
    detailed_placement
    foreach inst $locked {
        if {[$inst getPlacementStatus] eq "LOCKED"} { $inst setPlacementStatus PLACED }
    }
    global_route -end_incremental
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    filler_placement $fill_cells
    global_connect
    flow_hook post_route

    extract_parasitics -for_timing
    puts [format "FLOW eco_setup_wns_ps %10.1f" [worst_slack -max]]
    puts [format "FLOW eco_hold_wns_ps  %10.1f" [worst_slack -min]]
} else {
    puts "FLOW eco: no failing endpoint, layout unchanged"
}

write_db  $out_dir/6_2_eco.odb
write_def $out_dir/6_2_eco.def
