# =============================================================================
# changes.txt    Revision 1: CONFIGURED flag and REVISION 0x01
# =============================================================================

# Every net below is routed on M1 to M4 alone in the base, so that the
# change reroutes none of the masks above M4. The clock leaf and the reset
# net were chosen for that.

# Register: spare flop of group 34 on the ring_clk leaf nearest to it. The
# flop has only QN, so its output net carries the flag's complement and
# must not bear the RTL register's name, which the RTL comparison pairs by.
create      u_config.configured_n
create      u_config.configured_next
disconnect  spare_g34_dff_0/CLK
disconnect  spare_g34_dff_0/D
connect     spare_g34_dff_0/CLK       clknet_leaf_5_ring_clk
connect     spare_g34_dff_0/D         u_config.configured_next
connect     spare_g34_dff_0/QN        u_config.configured_n

# Next state: set by a SCRATCH write, cleared in ring reset.
# u_config._0425_ is low on a SCRATCH write or in reset. net3480 is low in
# reset, the output of the layout's repair inverter rebuffer3480, and a
# spare inverter turns it round.
create      u_config.ring_reset_high
disconnect  spare_g34_inv_1/A
connect     spare_g34_inv_1/A         net3480
connect     spare_g34_inv_1/Y         u_config.ring_reset_high
disconnect  spare_g34_aoi21_0/A1
disconnect  spare_g34_aoi21_0/A2
disconnect  spare_g34_aoi21_0/B
connect     spare_g34_aoi21_0/A1      u_config.configured_n
connect     spare_g34_aoi21_0/A2      u_config._0425_
connect     spare_g34_aoi21_0/B       u_config.ring_reset_high
connect     spare_g34_aoi21_0/Y       u_config.configured_next

# Read data bit 8: the address-0 term of the NAND3 remap5751 (pin C), which
# the layout's repair made from the unit's AND3 _0757_ and its inverter,
# also clears at address 7 while the flag is set. u_config._0215_ is high
# off address 7, u_config._0223_ off address 0.
create      u_config.read_bit8_set
create      u_config.read_bit8_clear
disconnect  spare_g34_oai21_0/A1
disconnect  spare_g34_oai21_0/A2
disconnect  spare_g34_oai21_0/B
connect     spare_g34_oai21_0/A1      u_config._0215_
connect     spare_g34_oai21_0/A2      u_config.configured_n
connect     spare_g34_oai21_0/B       u_config._0223_
connect     spare_g34_oai21_0/Y       u_config.read_bit8_set
disconnect  spare_g34_inv_0/A
connect     spare_g34_inv_0/A         u_config.read_bit8_set
connect     spare_g34_inv_0/Y         u_config.read_bit8_clear
disconnect  remap5751/C
connect     remap5751/C               u_config.read_bit8_clear

# REVISION 0x01: bit 0 moves from its tie-low to its tie-high.
disconnect  u_config.u_revision.g_bit[0].u_low/L
disconnect  u_config.u_revision.g_bit[0].u_high/H
connect     u_config.u_revision.g_bit[0].u_high/H  u_config.revision[0]
