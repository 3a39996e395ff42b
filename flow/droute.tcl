# =============================================================================
# droute.tcl    Detailed route of bis
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer $route_adjustment

# The guides are not kept in the database, so the repaired netlist is
# routed globally again, which gives the same guides.
global_route -verbose
detailed_route -output_drc $out_dir/5_2_route_drc.rpt -bottom_routing_layer $min_routing_layer \
    -top_routing_layer $max_routing_layer -verbose 1
flow_hook post_route

write_db  $out_dir/5_2_route.odb
write_def $out_dir/5_2_route.def
