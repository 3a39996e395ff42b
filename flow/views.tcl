# =============================================================================
# views.tcl    Hand-off views of bis, one corner and mode
# =============================================================================

source flow/settings.tcl

set corner   $::env(VIEW_CORNER)
set mode     $::env(VIEW_MODE)
set view_dir $::env(VIEW_DIR)

switch -- $corner {
    SS      { set libs $slow_libs }
    FF      { set libs $fast_libs }
    default { error "VIEW_CORNER must be SS or FF, not $corner" }
}

# One corner a session, so that no view takes another corner's delays.
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $libs { read_liberty $lib }
read_db $::env(FLOW_DB)

# -----------------------------------------------------------------------------
# Extraction
# -----------------------------------------------------------------------------

# SS takes the rules' maximum RC and FF their minimum. The platform's rules
# file holds a single model, so both corners extract with model 0.
set rc_model [dict get {SS 0 FF 0} $corner]

# M8 and M9 carry only the grid, and the platform leaves them without
# resistance. The values are the extraction rules', as in the final stage.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform_dir/rcx_patterns.rules
define_process_corner -ext_model_index $rc_model $corner
extract_parasitics -for_timing

# -----------------------------------------------------------------------------
# Constraints after the tree, without port drivers
# -----------------------------------------------------------------------------

# A timing model counts a port's driving cell into every arc, so the views
# leave the drivers to the top.
set ::clock_tree_built 1
set ::timing_view 1
read_sdc constraints/bis_$mode.sdc

# -----------------------------------------------------------------------------
# Views
# -----------------------------------------------------------------------------

# A speed grade is named by its main clock in MHz. The period changes no
# timing model, so the grades other than the layout's write their SDC alone.
set grade    [expr {round(1.0e6 / $::env(CLK_PERIOD_PS))}]
set sdc_name [dict get [list func bis_func_$grade.sdc shift bis_shift.sdc] $mode]
if {$corner eq "SS"} {
    write_sdc -map_hpins $view_dir/$sdc_name
}
if {[info exists ::env(VIEW_SDC_ONLY)] && $::env(VIEW_SDC_ONLY)} { exit }

if {$mode eq "func"} {
    write_spef $view_dir/bis_$corner.spef
    write_timing_model -library_name bis_$corner $view_dir/bis_$corner.lib
}
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/bis.lef
}
