# =============================================================================
# cts_repair.tcl    Timing repair on the built clock tree
# =============================================================================

source flow/settings.tcl
source flow/load.tcl
source flow/hold_report.tcl

set out_dir $::env(FLOW_OUT)
set_routing_layers -signal $signal_layers -clock $clock_layers
set_wire_rc -clock -layer $clock_wire_layer

# The port budgets count from the mean register arrival, so the constraints
# are read again once the tree has wires.
estimate_parasitics -placement
read_sdc $::env(FLOW_SDC)
estimate_parasitics -placement
hold_inputs cts_repair
hold_mark

# -----------------------------------------------------------------------------
# Setup and hold at both corners
# -----------------------------------------------------------------------------

repair_design
repair_timing -setup
hold_worst cts_repair $hold_margin
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $hold_margin -setup_margin $hold_setup_margin {*}$hold_repair_args
repair_timing -hold -hold_margin $hold_margin {*}$hold_repair_args
set_dont_use $hold_cells
hold_added cts_repair

detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
puts [format "FLOW setup_wns_ps     %10.1f" [worst_slack -max]]
puts [format "FLOW setup_tns_ps     %10.1f" [total_negative_slack -max]]
puts [format "FLOW hold_wns_ps      %10.1f" [worst_slack -min]]

write_db  $out_dir/4_cts.odb
write_def $out_dir/4_cts.def
