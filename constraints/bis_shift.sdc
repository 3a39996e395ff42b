# =============================================================================
# bis_shift.sdc    Scan shift mode constraints of bis
# =============================================================================

# Shift mode loads the chains and bypasses the reset synchronizers.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

create_clock -name clk      -period 10000.0 [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 33.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

source constraints/bis_env.sdc

# Port delays count from the mean clock arrival at the registers.
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Ports, half the shift period
# -----------------------------------------------------------------------------

set main_inputs [get_ports {ha_req_valid ha_req_data[*] ha_rsp_ready ha_rel_valid ha_rel_data[*]
                             link_snp_credit link_ack_valid link_ack_data[*]
                             scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_outputs [get_ports {ha_req_ready ha_rsp_valid ha_rsp_data[*] ha_rel_ready
                             link_snp_valid link_snp_data[*] link_ack_credit
                             scan_out[0] scan_out[1] scan_out[2] scan_out[3]
                             scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set ring_inputs  [get_ports {ring_in_valid ring_in_data[*] scan_in[8]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*] scan_out[8]}]

set_input_delay  {*}$main_edge -max 5000.0 $main_inputs
set_input_delay  {*}$main_edge -min 0.0    $main_inputs
set_output_delay {*}$main_edge -max 5000.0 $main_outputs
set_output_delay {*}$main_edge -min 0.0    $main_outputs

set_input_delay  {*}$ring_edge -max 5000.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0    $ring_outputs

# -----------------------------------------------------------------------------
# Resets
# -----------------------------------------------------------------------------

set_input_delay {*}$main_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]

# With the synchronizers bypassed rst_n reaches its registers directly and
# still asserts asynchronously. One shift period bounds every path of the
# reset, so it takes no share of the period at its pin.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n is bounded the same way through its own bypass.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports ring_rst_n]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# The clocks stay asynchronous in shift, and no chain crosses between them.
# The functional crossings from clk keep a bound of one shift period.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The crossings from ring_clk keep the same bound.
set_max_delay 10000.0 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold across an asynchronous crossing has no defined edge pair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
