# =============================================================================
# post_route.tcl    Wiring check after detailed routing
# =============================================================================

# Opens, dead ends and loops by metal alone, which the router's own checker
# finds and the rule check does not.
set wiring_faults [check_wiring]
if {$wiring_faults > 0} {
    utl::error FLW 70 "$wiring_faults wiring faults after routing"
}
