# =============================================================================
# grt.tcl    Global route and repair on routed estimates
# =============================================================================

source flow/settings.tcl
source flow/load.tcl
source flow/hold_report.tcl

set out_dir $::env(FLOW_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# -----------------------------------------------------------------------------
# First route
# -----------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing

# The constraints were read before any wire was priced, so the register
# that stood nearest the mean arrival then is not the one that does on the
# routes. The port budgets are read again on the routed estimates.
read_sdc $::env(FLOW_SDC)
estimate_parasitics -global_routing
hold_inputs grt
hold_mark

# -----------------------------------------------------------------------------
# SRAM clock lead on routed estimates
# -----------------------------------------------------------------------------

# The lead was set on placement estimates, which price the long tree nets
# differently from their routes. Each group is trimmed again here.
source flow/sram_lead.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set flop_mean [mean_clock_arrival clk slow]
set sram_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[string match *clk [[$iterm getMTerm] getName]]} {
            dict set sram_pins [[$iterm getNet] getName] "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
sram_hold 0
global_route -start_incremental
dict for {net pin} $sram_pins {
    regexp {^clk_sram_(way\d|u_\w+_queue)} [[sram_driver $pin] getName] -> group
    set lead [sram_trim $group $pin $flop_mean \
        {detailed_placement; global_route -end_incremental; estimate_parasitics -global_routing; global_route -start_incremental}]
    puts [format "FLOW sram_lead_%-14s %8.1f ps" $group $lead]
}
detailed_placement
global_route -end_incremental
sram_hold 1
estimate_parasitics -global_routing

# -----------------------------------------------------------------------------
# Repair on routed estimates
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup
hold_worst grt $hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
hold_added grt
detailed_placement
check_placement -verbose
global_connect

# -----------------------------------------------------------------------------
# Route of the repaired netlist
# -----------------------------------------------------------------------------

global_route -congestion_report_file $out_dir/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
puts [format "FLOW setup_wns_ps     %10.1f" [worst_slack -max]]
puts [format "FLOW setup_tns_ps     %10.1f" [total_negative_slack -max]]
puts [format "FLOW hold_wns_ps      %10.1f" [worst_slack -min]]

write_db  $out_dir/5_1_grt.odb
write_def $out_dir/5_1_grt.def
