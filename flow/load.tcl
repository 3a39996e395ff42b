# =============================================================================
# load.tcl    Read the kit views and one stage of bis
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }

# Stages after the clock tree time the slow and the fast corner together.
if {[info exists ::env(FLOW_CORNERS)]} {
    define_corners slow fast
    foreach lib $slow_libs { read_liberty -corner slow $lib }
    foreach lib $fast_libs { read_liberty -corner fast $lib }
} else {
    foreach lib $slow_libs { read_liberty $lib }
}

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design bis
} elseif {[info exists ::env(FLOW_READ_DEF)]} {
    read_def $::env(FLOW_READ_DEF)
} else {
    read_db $::env(FLOW_DB)
}

# The port budgets follow the tree once it is built.
if {[info exists ::env(FLOW_TREE_BUILT)]} {
    set ::clock_tree_built 1
}
read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
flow_hook post_load
