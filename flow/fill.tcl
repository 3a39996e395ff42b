# =============================================================================
# fill.tcl    Filler cells in every row of bis
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)

filler_placement $fill_cells
check_placement -verbose
global_connect

write_db  $out_dir/6_1_fill.odb
write_def $out_dir/6_1_fill.def
