# =============================================================================
# cts.tcl    Clock trees and SRAM clocks of bis
# =============================================================================

source flow/settings.tcl
source flow/load.tcl

set out_dir $::env(FLOW_OUT)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set_routing_layers -signal $signal_layers -clock $clock_layers

# The platform's clock wire value is a mean over layers. The tree's long
# upper nets are routed on the middle layers, so it is planned with M5.
set_wire_rc -clock -layer $clock_wire_layer

# -----------------------------------------------------------------------------
# SRAM clock pins off the register tree
# -----------------------------------------------------------------------------

# The tree builder would put the SRAMs on a macro tree of their own. Their
# pins are taken off here and hung on the tree after it is built.
set clk_net [[$block findBTerm clk] getNet]
set sram_clock_pins {}
foreach iterm [$clk_net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock]} {
        lappend sram_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName]]
        $iterm disconnect
    }
}
puts [format "FLOW sram_clock_pins  %10d" [llength $sram_clock_pins]]

# -----------------------------------------------------------------------------
# Register trees
# -----------------------------------------------------------------------------

# The builder balances the clock gates' branches against the free ones
# only within one tree, so each clock is built whole from its port.
estimate_parasitics -placement
clock_tree_synthesis -buf_list $clock_tree_cells -root_buf $clock_root_cell -max_skew $clock_max_skew \
    -max_slew $clock_max_slew {*}$clock_cluster_args
flow_hook post_cts
source flow/scan_reorder.tcl

# -----------------------------------------------------------------------------
# SRAM clock pins
# -----------------------------------------------------------------------------

# The mean flop arrival that the lead counts from exists only on a tree
# marked as built.
set ::clock_tree_built 1
source flow/clock_sram.tcl

detailed_placement
check_placement -verbose
global_connect

write_db  $out_dir/4_1_cts.odb
write_def $out_dir/4_1_cts.def
