# =============================================================================
# pdn.tcl    Power grid of bis, rails to the M9 pins
# =============================================================================

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# -----------------------------------------------------------------------------
# Standard-cell grid and mesh
# -----------------------------------------------------------------------------

define_pdn_grid -name core -voltage_domains CORE -pins M9

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
foreach {layer strap} [list M5 $pdn_m5 M6 $pdn_m6 M7 $pdn_m7 M8 $pdn_m8 M9 $pdn_m9] {
    add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] \
        -spacing [dict get $strap spacing] -pitch [dict get $strap pitch] \
        -offset [dict get $strap offset] -extend_to_core_ring
}

# Stacked vias at the default pitch break the V6 and V8 spacing rules, so
# those connections get a wider cut pitch.
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# -----------------------------------------------------------------------------
# SRAM grids
# -----------------------------------------------------------------------------

# Fine M5 straps over each SRAM reach its horizontal M4 supply pins and
# join the mesh at M6.
foreach master [list $dir_sram_master $queue_sram_master] {
    define_pdn_grid -name sram_$master -voltage_domains CORE -macro -cells $master \
        -orient {R0 MY MX R180} -halo [lrepeat 4 $pdn_sram_halo]
    add_pdn_stripe -grid sram_$master -layer M5 -width [dict get $pdn_sram_m5 width] \
        -spacing [dict get $pdn_sram_m5 spacing] -pitch [dict get $pdn_sram_m5 pitch] \
        -offset [dict get $pdn_sram_m5 offset]
    add_pdn_connect -grid sram_$master -layers {M4 M5}
    add_pdn_connect -grid sram_$master -layers {M5 M6}
}

pdngen
