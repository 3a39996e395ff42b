# =============================================================================
# bis_reset_window.sdc    Reset release windows of bis, for the layout
# =============================================================================

# Each reset is released inside the window that the interface specification
# states around a rising edge of its clock at the pins, 0 to 350 ps after a
# clk edge and 150 ps before to 50 ps after a ring_clk edge, with 30 ps of
# margin. The window is held as recovery and removal at the synchronizer: a
# release at the window's start is taken at that edge, and one at its end
# is not. The setup uncertainty (33 ps) keeps the margin at the start; at
# the end the hold uncertainty (8 ps) keeps 8 ps, and the removal check is
# moved 22 ps inside the window for the rest. The input delays count from
# the edge at the pin, not from the mean arrival, since the window does.
set main_release_early 0.0
set main_release_late  328.0
set ring_release_early -150.0
set ring_release_late  28.0

set_input_delay -clock clk -max [expr {$main_period + $main_release_early}] [get_ports rst_n]
set_input_delay -clock clk -min $main_release_late [get_ports rst_n]
set_input_delay -clock ring_clk -max [expr {10000.0 + $ring_release_early}] [get_ports ring_rst_n]
set_input_delay -clock ring_clk -min $ring_release_late [get_ports ring_rst_n]

# rst_n also clears the ready and valid outputs without a clock edge. The
# functional constraints bound that path by one main period from the mean
# clock arrival, which is 279 ps after the edge at SS, so the layout counts
# it from 300 ps after the edge with the release's input delay on top.
set main_assert_from 300.0
set_max_delay [expr {2.0 * $main_period + $main_release_early - $main_assert_from}] -ignore_clock_latency \
    -from [get_ports rst_n] -to [all_outputs]
# An asynchronous assertion at an output needs no hold check.
set_false_path -hold -from [get_ports rst_n] -to [all_outputs]

# ring_rst_n gates ring_out_valid, bounded one ring period past its input
# delay in the same way.
set_max_delay [expr {20000.0 + $ring_release_early}] -ignore_clock_latency \
    -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
# An asynchronous assertion at an output needs no hold check.
set_false_path -hold -from [get_ports ring_rst_n] -to [get_ports ring_out_valid]
