# =============================================================================
# eqcheck_netlist.tcl    Placed netlist without scan outputs
# =============================================================================

# eqcheck compares the functional ports only: the chains' outputs leave the
# copy, and well taps, which have no logic, are not written.
source flow/settings.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] { read_lef $lef }
foreach lib $slow_libs { read_liberty $lib }
read_db $::env(FLOW_DB)

set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} { odb::dbBTerm_destroy $bterm }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQCHECK_NETLIST)
