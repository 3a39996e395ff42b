# =============================================================================
# views.tcl    Hand-off views of bis, one corner and mode
# =============================================================================

source flow/settings.tcl

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

# One corner a session, so that no view takes another corner's delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib [expr {$corner eq "slow" ? $slow_libs : $fast_libs}] { read_liberty $lib }
read_db $::env(FLOW_DB)

set ::clock_tree_built 1
set ::timing_view 1
read_spef $::env(FLOW_SPEF)
read_sdc constraints/bis_$mode.sdc

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

write_sdc -map_hpins $view_dir/bis_$mode.sdc
if {$mode eq "func"} {
    write_timing_model -library_name bis_$corner $view_dir/bis_$corner.lib
}
if {$mode eq "func" && $corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/bis.lef
}
