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
connect     spare_g34_dff_0/CLK       clknet_leaf_4_ring_clk
connect     spare_g34_dff_0/D         u_config.configured_next
connect     spare_g34_dff_0/QN        u_config.configured_n

# Next state: set by a SCRATCH write, cleared in ring reset.
# u_config._0425_ is low on a SCRATCH write or in reset. net995 is high in
# reset. The layout's timing repair made it in place of the unit's own
# reset inverter, so it is named by the layout.
disconnect  spare_g34_aoi21_0/A1
disconnect  spare_g34_aoi21_0/A2
disconnect  spare_g34_aoi21_0/B
connect     spare_g34_aoi21_0/A1      u_config.configured_n
connect     spare_g34_aoi21_0/A2      u_config._0425_
connect     spare_g34_aoi21_0/B       net995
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
