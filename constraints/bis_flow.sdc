# =============================================================================
# bis_flow.sdc    Layout constraints of bis, scan enable free
# =============================================================================

source constraints/bis_main.sdc

# The layout repairs the reset paths to their release windows. Sign-off
# takes the plain bound of the functional constraints instead, because its
# port budgets count from the mean clock arrival, not from the edge at the
# pin, and the windows on the final layout are timed on their own.
source constraints/bis_reset_window.sdc

# scan_en is left free so that the layout repairs hold on the shift paths.
# It switches only between shift and functional operation, at the shift
# clock, so its paths are bounded to one shift period, not the main one.
set_max_delay 10000.0 -from [get_ports scan_en]
