# =============================================================================
# changes.txt    Snoop spacing behind a tie-low strap, spare group 35
# =============================================================================

# Register: the snoop valid of the cycle before, on the clk leaf beside the
# group. Its D takes the valid register's QN, so its own QN carries the
# RTL register's value and bears its name.
create      u_snoop_queue.sent_before_q
disconnect  spare_g35_dff_0/CLK
disconnect  spare_g35_dff_0/D
connect     spare_g35_dff_0/CLK       clknet_leaf_124_clk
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

# Send: u_snoop_queue._0284_ is high while a barrier holds the head. It has
# two loads, and each holds back one form of the send condition: pin C of
# the OR3 u_snoop_queue._0732_ gives the complement of the send, which every
# register of the send reads, and pin A1 of the OA21 u_snoop_queue._0756_
# keeps the head while it waits. Both pins take the barrier or the spacing
# wait.
create      u_snoop_queue.barrier_clear
create      u_snoop_queue.send_wait
disconnect  spare_g35_inv_1/A
connect     spare_g35_inv_1/A         u_snoop_queue._0284_
connect     spare_g35_inv_1/Y         u_snoop_queue.barrier_clear
disconnect  spare_g35_nand2_0/A
disconnect  spare_g35_nand2_0/B
connect     spare_g35_nand2_0/A       u_snoop_queue.barrier_clear
connect     spare_g35_nand2_0/B       u_snoop_queue.spacing_allow
connect     spare_g35_nand2_0/Y       u_snoop_queue.send_wait
disconnect  u_snoop_queue._0732_/C
connect     u_snoop_queue._0732_/C    u_snoop_queue.send_wait
disconnect  u_snoop_queue._0756_/A1
connect     u_snoop_queue._0756_/A1   u_snoop_queue.send_wait
