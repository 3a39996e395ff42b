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

if {$corner eq "SS"} {
    write_sdc -map_hpins $view_dir/bis_$mode.sdc
}
if {$mode eq "func"} {
    write_spef $view_dir/bis_$corner.spef
    write_timing_model -library_name bis_$corner $view_dir/bis_$corner.lib
}
if {$mode eq "func" && $corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $view_dir/bis.lef
}

# -----------------------------------------------------------------------------
# Port reference arrivals behind the sign-off drivers
# -----------------------------------------------------------------------------

# The port budgets count from the clock at a reference register near the
# mean arrival, taken late in setup and early in hold analysis. A top places
# the neighbours' clock edges there. The arrivals are measured with the port
# drivers of the constraints back in place, as the block was signed off.
if {$mode eq "func"} {
    unset ::timing_view
    source constraints/bis_env.sdc
    set arrival [open $view_dir/bis_${corner}_arrival.txt w]
    puts $arrival [format "%-10s %10s %10s %10s  %s" clock mean_ps early_ps late_ps reference]
    foreach clock {clk ring_clk} {
        set reference [lindex [at_mean_arrival $clock] end]
        with_output_to_variable text [list report_arrival $reference]
        set head "($clock ^) r "
        set at [string first $head $text]
        if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
            error "no rising arrival of $clock at [get_full_name $reference]"
        }
        puts $arrival [format "%-10s %10.1f %10.1f %10.1f  %s" $clock [mean_clock_arrival $clock] \
            $early $late [get_full_name $reference]]
    }
    close $arrival
}
