# =============================================================================
# bis_env.sdc    Drivers, loads and derates of bis, every mode
# =============================================================================

# -----------------------------------------------------------------------------
# Drivers and loads
# -----------------------------------------------------------------------------

# The hand-off timing views leave the drivers out, because a timing model
# would count the clock driver into every arc.
if {![info exists ::timing_view]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
    set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
}

# The link outputs cross a channel to the link layer.
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {link_snp_valid link_snp_data[*] link_ack_credit}]

# -----------------------------------------------------------------------------
# On-chip variation
# -----------------------------------------------------------------------------

set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The SRAM views are characterized at the typical corner only, so their
# arcs carry twice the derate of the standard cells.
set_timing_derate -cell_delay -early 0.90 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells {*/fakeram_256x64 */fakeregfile_64x64}]
