# =============================================================================
# antenna.tcl    Antenna check and repair of bis
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The kit has no diode cell, so violations are mended with metal jumpers
# and a second detailed route. Its LEF states no antenna rules today, so
# this repair has not yet had work to do.
set violations [check_antennas -report_file $out_dir/5_3_antenna.rpt]
puts [format "FLOW antenna_nets     %10d" $violations]
if {$violations > 0} {
    set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment
    global_route
    repair_antennas -jumper_only
    detailed_route -bottom_routing_layer $min_routing_layer -top_routing_layer $max_routing_layer
    set violations [check_antennas -report_file $out_dir/5_3_antenna.rpt]
    puts [format "FLOW antenna_nets     %10d" $violations]
}

write_db  $out_dir/5_3_antenna.odb
write_def $out_dir/5_3_antenna.def
