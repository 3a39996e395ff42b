# =============================================================================
# bis_reset.sdc    Reset pins of bis, functional sign-off
# =============================================================================

set_input_delay {*}$main_edge 0.0 [get_ports rst_n]
set_input_delay {*}$ring_edge 0.0 [get_ports ring_rst_n]

# rst_n asserts asynchronously at the reset synchronizer and at the ready
# gating. One main period bounds every path of the reset, so it takes no
# share of the period at its pin.
set_max_delay $main_period -ignore_clock_latency -from [get_ports rst_n]
# An asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports rst_n]

# ring_rst_n gates ring_out_valid and clears the ring reset synchronizer.
# One ring period bounds it.
set_max_delay 10000.0 -ignore_clock_latency -from [get_ports ring_rst_n]
# An asynchronous assertion needs no hold check.
set_false_path -hold -from [get_ports ring_rst_n]
