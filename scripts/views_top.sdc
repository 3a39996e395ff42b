# =============================================================================
# views_top.sdc    Port budgets of a top around the bis views
# =============================================================================

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The speed grade sets the main period (CLK_PERIOD_PS), as in the block.
set main_period $::env(CLK_PERIOD_PS)

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name ring_clk -period 10000.0      [get_ports ring_clk]
set_propagated_clock [get_clocks {clk ring_clk}]

# The neighbours' registers, whose edges the port delays place.
create_clock -name clk_neighbour      -period $main_period
create_clock -name ring_clk_neighbour -period 10000.0

set_clock_uncertainty -setup 33.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]
set_clock_groups -asynchronous -group {clk clk_neighbour} -group {ring_clk ring_clk_neighbour}

# -----------------------------------------------------------------------------
# Drivers, loads and variation
# -----------------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [get_ports {clk ring_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs -no_clocks]
set_load 5.0  [all_outputs]
set_load 10.0 [get_ports {link_snp_valid link_snp_data[*] link_ack_credit}]

set_case_analysis 0 [get_ports {scan_en test_mode}]

# The top carries the block's 5% on-chip variation. The views hold it in
# their setup and hold checks but leave it out of their delay arcs, which a
# plain derate reaches without touching the checks.
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# -----------------------------------------------------------------------------
# Home agent, GPU link and configuration ring
# -----------------------------------------------------------------------------

# The block's budgets count from the clock at its reference register, late
# in setup and early in hold analysis, so each port delay carries that
# arrival.
foreach {inputs outputs clock neighbour budget} {
    {ha_req_valid ha_req_data[*] ha_rsp_ready ha_rel_valid ha_rel_data[*]}
    {ha_req_ready ha_rsp_valid ha_rsp_data[*] ha_rel_ready}
    clk clk_neighbour 445.0
    {link_snp_credit link_ack_valid link_ack_data[*]}
    {link_snp_valid link_snp_data[*] link_ack_credit}
    clk clk_neighbour 555.0
    {ring_in_valid ring_in_data[*]}
    {ring_out_valid ring_out_data[*]}
    ring_clk ring_clk_neighbour 5000.0
} {
    set early [dict get $reference_early $clock]
    set late  [dict get $reference_late $clock]
    set_input_delay  -clock $neighbour -max [expr {$budget + $late}] [get_ports $inputs]
    set_input_delay  -clock $neighbour -min $early                   [get_ports $inputs]
    set_output_delay -clock $neighbour -max [expr {$budget - $late}] [get_ports $outputs]
    set_output_delay -clock $neighbour -min [expr {-$early}]         [get_ports $outputs]
}
