# =============================================================================
# bis_func.sdc    Functional mode constraints of bis
# =============================================================================

# Functional mode holds the scan enable low. The constraints below hold
# the reset bypass low.
set_case_analysis 0 [get_ports scan_en]

source constraints/bis_main.sdc
source constraints/bis_reset.sdc
