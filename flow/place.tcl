# =============================================================================
# place.tcl    Global placement, scan chains and detailed placement
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers

# -----------------------------------------------------------------------------
# Global placement
# -----------------------------------------------------------------------------

source flow/way_regions.tcl
global_placement -timing_driven -routability_driven -density $place_density
source flow/scan_stitch.tcl

# Every switching port gets its own buffer, so that no port pin drives or
# loads logic directly.
buffer_ports -inputs -outputs

# The stitched SI nets, the port buffers and the scan_en tree go in by the
# incremental pass.
global_placement -timing_driven -incremental -density $place_density
estimate_parasitics -placement
repair_design

# Spares go in once the logic has its place, and legalization moves the
# logic around them.
source flow/spare_cells.tcl

# -----------------------------------------------------------------------------
# Detailed placement
# -----------------------------------------------------------------------------

detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

write_db      $out_dir/3_place.odb
write_def     $out_dir/3_place.def
write_verilog $out_dir/3_place.v
