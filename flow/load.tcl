# =============================================================================
# load.tcl    Read the kit views and one stage of bis
# =============================================================================

read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }

if {[info exists ::env(FLOW_NETLIST)]} {
    read_verilog $::env(FLOW_NETLIST)
    link_design bis
} else {
    read_db $::env(FLOW_DB)
}

read_sdc $::env(FLOW_SDC)
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_thread_count $threads
