# =============================================================================
# post_cts.tcl    Tree evening after clock tree synthesis
# =============================================================================

# The router's own tree repair evens out the built tree against the skew
# bound, judged by skew alone.
repair_clock_tree -max_skew $clock_max_skew -judge_by skew
