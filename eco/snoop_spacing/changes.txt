# =============================================================================
# changes.txt    Snoop spacing behind a tie-low strap, spare group 35
# =============================================================================

# Register: the snoop valid of the cycle before, on the clk leaf beside the
# group. Its D takes the valid register's QN, so its own QN carries the
# RTL register's value and bears its name.
create      u_snoop_queue.sent_before_q
disconnect  spare_g35_dff_0/CLK
disconnect  spare_g35_dff_0/D
connect     spare_g35_dff_0/CLK       clknet_leaf_176_clk
connect     spare_g35_dff_0/D         @u_snoop_queue.link_snp_valid_q$_SDFF_PP0_/QN
connect     spare_g35_dff_0/QN        u_snoop_queue.sent_before_q

# Spacing allows a send unless the strap is set and a snoop left in either
# of the last two cycles. The strap is the OAI21's B pin, which stays on
# the group's tie-low net; a later metal revision moves it to the tie-high.
create      u_snoop_queue.snoop_valid
create      u_snoop_queue.spacing_allow
disconnect  spare_g35_inv_0/A
connect     spare_g35_inv_0/A         @u_snoop_queue.link_snp_valid_q$_SDFF_PP0_/QN
connect     spare_g35_inv_0/Y         u_snoop_queue.snoop_valid
disconnect  spare_g35_oai21_0/A1
disconnect  spare_g35_oai21_0/A2
connect     spare_g35_oai21_0/A1      u_snoop_queue.snoop_valid
connect     spare_g35_oai21_0/A2      u_snoop_queue.sent_before_q
connect     spare_g35_oai21_0/Y       u_snoop_queue.spacing_allow

# Send: the head-not-valid term of the not-sent gate _0745_ (AO221, pin C)
# also rises while spacing holds the head.
create      u_snoop_queue.head_valid
create      u_snoop_queue.send_blocked
disconnect  spare_g35_inv_1/A
connect     spare_g35_inv_1/A         @u_snoop_queue.head_valid_q$_SDFF_PP0_/QN
connect     spare_g35_inv_1/Y         u_snoop_queue.head_valid
disconnect  spare_g35_nand2_0/A
disconnect  spare_g35_nand2_0/B
connect     spare_g35_nand2_0/A       u_snoop_queue.head_valid
connect     spare_g35_nand2_0/B       u_snoop_queue.spacing_allow
connect     spare_g35_nand2_0/Y       u_snoop_queue.send_blocked
disconnect  u_snoop_queue._0745_/C
connect     u_snoop_queue._0745_/C    u_snoop_queue.send_blocked

# Head held: synthesis built head-valid-and-not-sent a second time, as
# _0296_ from the AO33 _0735_, for the head's next state and the queue's
# read enable. Its new driver adds head valid while spacing holds the head.
create      u_snoop_queue.head_held_base
create      u_snoop_queue.head_spaced
create      u_snoop_queue.head_held_n
disconnect  u_snoop_queue._0735_/Y
connect     u_snoop_queue._0735_/Y    u_snoop_queue.head_held_base
disconnect  spare_g35_nor2_0/A
disconnect  spare_g35_nor2_0/B
connect     spare_g35_nor2_0/A        @u_snoop_queue.head_valid_q$_SDFF_PP0_/QN
connect     spare_g35_nor2_0/B        u_snoop_queue.spacing_allow
connect     spare_g35_nor2_0/Y        u_snoop_queue.head_spaced
disconnect  spare_g35_nor2_1/A
disconnect  spare_g35_nor2_1/B
connect     spare_g35_nor2_1/A        u_snoop_queue.head_held_base
connect     spare_g35_nor2_1/B        u_snoop_queue.head_spaced
connect     spare_g35_nor2_1/Y        u_snoop_queue.head_held_n
disconnect  spare_g35_inv_2/A
connect     spare_g35_inv_2/A         u_snoop_queue.head_held_n
connect     spare_g35_inv_2/Y         u_snoop_queue._0296_
