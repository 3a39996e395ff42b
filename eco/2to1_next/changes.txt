# =============================================================================
# changes.txt    Metal revision trial of the 2:1 derivative
# =============================================================================

# REVISION bits 7:0 0x02: bit 0 moves back to its tie-low, bit 1 to its
# tie-high.
disconnect  u_config.u_revision.g_bit[0].u_high/H
disconnect  u_config.u_revision.g_bit[0].u_low/L
connect     u_config.u_revision.g_bit[0].u_low/L   u_config.revision[0]
disconnect  u_config.u_revision.g_bit[1].u_low/L
disconnect  u_config.u_revision.g_bit[1].u_high/H
connect     u_config.u_revision.g_bit[1].u_high/H  u_config.revision[1]
