# =============================================================================
# bis_main.sdc    Functional clocks, port budgets and exceptions of bis
# =============================================================================

# test_mode is static in every mode, and only scan shift sets it. Left
# free it would time the reset bypass as a path that switches at speed.
set_case_analysis 0 [get_ports test_mode]

# -----------------------------------------------------------------------------
# Clocks
# -----------------------------------------------------------------------------

# The speed grade sets the main period (CLK_PERIOD_PS): the sign-off
# configuration of each grade, or the layout's target.
set main_period $::env(CLK_PERIOD_PS)

create_clock -name clk      -period $main_period [get_ports clk]
create_clock -name ring_clk -period 10000.0 [get_ports ring_clk]

set_clock_uncertainty -setup 33.0 [all_clocks]
set_clock_uncertainty -hold  8.0  [all_clocks]

source constraints/bis_env.sdc

# Port delays count from the mean clock arrival at the registers, which is
# the clock edge itself until the tree is built.
source /opt/signoff/sdc.tcl
set main_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# -----------------------------------------------------------------------------
# Home agent, north edge
# -----------------------------------------------------------------------------

set ha_inputs  [get_ports {ha_req_valid ha_req_data[*] ha_rsp_ready ha_rel_valid ha_rel_data[*]}]
set ha_outputs [get_ports {ha_req_ready ha_rsp_valid ha_rsp_data[*] ha_rel_ready}]

set_input_delay  {*}$main_edge -max 445.0 $ha_inputs
set_input_delay  {*}$main_edge -min 0.0   $ha_inputs
set_output_delay {*}$main_edge -max 445.0 $ha_outputs
set_output_delay {*}$main_edge -min 0.0   $ha_outputs

# -----------------------------------------------------------------------------
# GPU link, south edge
# -----------------------------------------------------------------------------

set link_inputs  [get_ports {link_snp_credit link_ack_valid link_ack_data[*]}]
set link_outputs [get_ports {link_snp_valid link_snp_data[*] link_ack_credit}]

set_input_delay  {*}$main_edge -max 555.0 $link_inputs
set_input_delay  {*}$main_edge -min 0.0   $link_inputs
set_output_delay {*}$main_edge -max 555.0 $link_outputs
set_output_delay {*}$main_edge -min 0.0   $link_outputs

# -----------------------------------------------------------------------------
# Configuration ring, west in and east out
# -----------------------------------------------------------------------------

set ring_inputs  [get_ports {ring_in_valid ring_in_data[*]}]
set ring_outputs [get_ports {ring_out_valid ring_out_data[*]}]

set_input_delay  {*}$ring_edge -max 5000.0 $ring_inputs
set_input_delay  {*}$ring_edge -min 0.0    $ring_inputs
set_output_delay {*}$ring_edge -max 5000.0 $ring_outputs
set_output_delay {*}$ring_edge -min 0.0    $ring_outputs

# -----------------------------------------------------------------------------
# Test ports, half the period of their chain's clock
# -----------------------------------------------------------------------------

set main_test_inputs [get_ports {scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set main_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set test_delay [expr {$main_period / 2.0}]
set_input_delay  {*}$main_edge -max $test_delay $main_test_inputs
set_input_delay  {*}$main_edge -min 0.0         $main_test_inputs
set_output_delay {*}$main_edge -max $test_delay $main_scan_outputs
set_output_delay {*}$main_edge -min 0.0         $main_scan_outputs

set_input_delay  {*}$ring_edge -max 5000.0 [get_ports {scan_in[8]}]
set_input_delay  {*}$ring_edge -min 0.0    [get_ports {scan_in[8]}]
set_output_delay {*}$ring_edge -max 5000.0 [get_ports {scan_out[8]}]
set_output_delay {*}$ring_edge -min 0.0    [get_ports {scan_out[8]}]

# -----------------------------------------------------------------------------
# Clock domain crossings
# -----------------------------------------------------------------------------

# clk and ring_clk are asynchronous and meet only at two-flop synchronizers
# and request/acknowledge handshakes. The crossings from clk are bounded to
# one main period, so that held data settles before its request is seen.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# The crossings from ring_clk get the same bound for the same reason.
set_max_delay $main_period -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]

# Hold across an asynchronous crossing has no defined edge pair.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# The same holds in the other direction.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
