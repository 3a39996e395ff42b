# =============================================================================
# changes.txt    REVISION 0x01: bit 0 moves to its tie-high
# =============================================================================

disconnect  u_config.u_revision.g_bit[0].u_low/L
disconnect  u_config.u_revision.g_bit[0].u_high/H
connect     u_config.u_revision.g_bit[0].u_high/H  u_config.revision[0]
