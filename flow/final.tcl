# =============================================================================
# final.tcl    Final database, netlist and routed timing
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]

# -----------------------------------------------------------------------------
# Results
# -----------------------------------------------------------------------------

# The database and the DEF are written ahead of extraction, which drops the
# router's patches.
drt::check_drc -output_file $out_dir/6_final_drc.rpt
flow_hook post_route
write_db      $out_dir/6_final.odb
write_def     $out_dir/6_final.def
write_verilog $out_dir/6_final.v
write_verilog -include_pwr_gnd $out_dir/6_final_pg.v

# -----------------------------------------------------------------------------
# Routed timing at both corners
# -----------------------------------------------------------------------------

# M8 and M9 carry only the grid, and the platform leaves them without
# resistance. The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10
set_extraction_rules_file $platform_dir/rcx_patterns.rules
extract_parasitics -for_timing
write_spef $out_dir/6_final.spef
# The port budgets are read again on the extracted wires, as sign-off reads
# them, and the parasitics after them.
read_sdc $::env(FLOW_SDC)
read_spef -corner slow $out_dir/6_final.spef
read_spef -corner fast $out_dir/6_final.spef

puts [format "FLOW setup_wns_ps     %10.1f" [worst_slack -max]]
puts [format "FLOW setup_tns_ps     %10.1f" [total_negative_slack -max]]
puts [format "FLOW hold_wns_ps      %10.1f" [worst_slack -min]]
report_checks -path_delay max -group_path_count 10 -digits 1 > $out_dir/6_final_setup.rpt
report_checks -path_delay min -group_path_count 10 -digits 1 > $out_dir/6_final_hold.rpt
report_clock_latency -clock clk
