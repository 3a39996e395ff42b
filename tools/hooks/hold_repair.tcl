# =============================================================================
# hold_repair.tcl    Options of the router's hold repair
# =============================================================================

# By default the router's hold repair also pads endpoints that already meet
# the hold margin, out of the setup slack that they have in hand. On release
# 1.1 that took 2,437 cells at global route for 382 endpoints under the
# margin, and 843 in the ECO for 28. -hold_missed_only repairs only the
# endpoints under the margin, each to the margin.
set ::hold_repair_args {-hold_missed_only}
