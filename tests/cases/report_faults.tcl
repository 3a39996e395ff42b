# =============================================================================
# report_faults.tcl    Placed bis with one design flop unclocked
# =============================================================================
#
# Usage: FLOW_DB=3_place.odb FAULT_DB=fault.odb, run by the router as a flow
# script (make report-faults).
# The placed timing report must reject it, though it allows the spare flops.

read_db $::env(FLOW_DB)
set block [ord::get_db_block]

foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} break
}
set clock [$inst findITerm CLK]
$clock disconnect
puts "FAULT unclocked [$inst getName]/CLK"
write_db $::env(FAULT_DB)
