# =============================================================================
# changes.txt    CONFIGURED flag in REVISION bit 8, spare group 34
# =============================================================================

# Register: spare flop on the ring_clk leaf beside the group. The flop has
# only QN, so its output net carries the flag's complement and must not
# bear the RTL register's name, which the RTL comparison pairs by.
create      u_config.configured_n
create      u_config.configured_next
disconnect  spare_g34_dff_0/CLK
disconnect  spare_g34_dff_0/D
connect     spare_g34_dff_0/CLK       clknet_leaf_1_ring_clk
connect     spare_g34_dff_0/D         u_config.configured_next
connect     spare_g34_dff_0/QN        u_config.configured_n

# Next state: set by a SCRATCH write, cleared in ring reset.
# u_config._0418_ is low on a SCRATCH write or in reset, u_config._0300_ is
# high in reset.
disconnect  spare_g34_aoi21_0/A1
disconnect  spare_g34_aoi21_0/A2
disconnect  spare_g34_aoi21_0/B
connect     spare_g34_aoi21_0/A1      u_config.configured_n
connect     spare_g34_aoi21_0/A2      u_config._0418_
connect     spare_g34_aoi21_0/B       u_config._0300_
connect     spare_g34_aoi21_0/Y       u_config.configured_next

# Read data bit 8: the address-0 term of the AND3 u_config._0740_ (pin C)
# also clears at address 7 while the flag is set. u_config._0211_ is high
# off address 7, u_config._0218_ off address 0.
create      u_config.read_bit8_set
create      u_config.read_bit8_clear
disconnect  spare_g34_oai21_0/A1
disconnect  spare_g34_oai21_0/A2
disconnect  spare_g34_oai21_0/B
connect     spare_g34_oai21_0/A1      u_config._0211_
connect     spare_g34_oai21_0/A2      u_config.configured_n
connect     spare_g34_oai21_0/B       u_config._0218_
connect     spare_g34_oai21_0/Y       u_config.read_bit8_set
disconnect  spare_g34_inv_0/A
connect     spare_g34_inv_0/A         u_config.read_bit8_set
connect     spare_g34_inv_0/Y         u_config.read_bit8_clear
disconnect  u_config._0740_/C
connect     u_config._0740_/C         u_config.read_bit8_clear
