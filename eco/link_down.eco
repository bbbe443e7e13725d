# STATUS.LINK_DOWN of each link column on the top's spares
#
# Each column's flag is one spare SDFHx1 whose QN holds LINK_DOWN. Its D takes
# the inverse of the next value, reset_n & (drop | (link_down & ~clear)), with
# drop = RUN & ~lnk_run. The flag's QN replaces the tie cell on the STATUS
# bit 10 input of the configuration read path. scripts/eco_terms.py finds
# every term below by function in release 1.1's final netlist.
#
# Column 2 takes the group's AO22 and second inverter in place of its OAI21,
# because with every other net held the router could not reach the OAI21's
# A2 and B pins there without a short on M2.

# column 0, spare group spare_strip_r0c2
net g_col[0].u_seq/link_down
net g_col[0].u_seq/link_down_drop
net g_col[0].u_seq/link_down_keep_n
net g_col[0].u_seq/link_down_keep
net g_col[0].u_seq/link_down_next_n
spare spare_strip_r0c2_nor2_0 A g_col[0].u_seq/_0959_
spare spare_strip_r0c2_nor2_0 B lnk_run[0]
spare spare_strip_r0c2_nor2_0 Y g_col[0].u_seq/link_down_drop
spare spare_strip_r0c2_nand2_0 A g_col[0].u_seq/link_down
spare spare_strip_r0c2_nand2_0 B g_col[0].u_rxbuf/_0456_
spare spare_strip_r0c2_nand2_0 Y g_col[0].u_seq/link_down_keep_n
spare spare_strip_r0c2_inv_0 A g_col[0].u_seq/link_down_keep_n
spare spare_strip_r0c2_inv_0 Y g_col[0].u_seq/link_down_keep
spare spare_strip_r0c2_oai21_0 A1 g_col[0].u_seq/link_down_drop
spare spare_strip_r0c2_oai21_0 A2 g_col[0].u_seq/link_down_keep
spare spare_strip_r0c2_oai21_0 B net2638
spare spare_strip_r0c2_oai21_0 Y g_col[0].u_seq/link_down_next_n
spare spare_strip_r0c2_dff_0 CLK clknet_4_8__leaf_lclk_d4_col0
spare spare_strip_r0c2_dff_0 D g_col[0].u_seq/link_down_next_n
spare spare_strip_r0c2_dff_0 QN g_col[0].u_seq/link_down
move g_col[0].u_cfg/_3981_ A2 net19 g_col[0].u_seq/link_down

# column 1, spare group spare_strip_r0c4
net g_col[1].u_seq/link_down
net g_col[1].u_seq/link_down_drop
net g_col[1].u_seq/link_down_keep_n
net g_col[1].u_seq/link_down_keep
net g_col[1].u_seq/link_down_next_n
spare spare_strip_r0c4_nor2_0 A g_col[1].u_seq/_0959_
spare spare_strip_r0c4_nor2_0 B lnk_run[1]
spare spare_strip_r0c4_nor2_0 Y g_col[1].u_seq/link_down_drop
spare spare_strip_r0c4_nand2_0 A g_col[1].u_seq/link_down
spare spare_strip_r0c4_nand2_0 B g_col[1].u_rxbuf/_0456_
spare spare_strip_r0c4_nand2_0 Y g_col[1].u_seq/link_down_keep_n
spare spare_strip_r0c4_inv_0 A g_col[1].u_seq/link_down_keep_n
spare spare_strip_r0c4_inv_0 Y g_col[1].u_seq/link_down_keep
spare spare_strip_r0c4_oai21_0 A1 g_col[1].u_seq/link_down_drop
spare spare_strip_r0c4_oai21_0 A2 g_col[1].u_seq/link_down_keep
spare spare_strip_r0c4_oai21_0 B net2635
spare spare_strip_r0c4_oai21_0 Y g_col[1].u_seq/link_down_next_n
spare spare_strip_r0c4_dff_0 CLK clknet_4_2__leaf_lclk_d4_col1
spare spare_strip_r0c4_dff_0 D g_col[1].u_seq/link_down_next_n
spare spare_strip_r0c4_dff_0 QN g_col[1].u_seq/link_down
move g_col[1].u_cfg/_3981_ A2 net26 g_col[1].u_seq/link_down

# column 2, spare group spare_strip_r0c9
net g_col[2].u_seq/link_down
net g_col[2].u_seq/link_down_drop
net g_col[2].u_seq/link_down_keep_n
net g_col[2].u_seq/link_down_keep
net g_col[2].u_seq/link_down_next_n
net g_col[2].u_seq/link_down_next
spare spare_strip_r0c9_nor2_0 A g_col[2].u_seq/_0959_
spare spare_strip_r0c9_nor2_0 B lnk_run[2]
spare spare_strip_r0c9_nor2_0 Y g_col[2].u_seq/link_down_drop
spare spare_strip_r0c9_nand2_0 A g_col[2].u_seq/link_down
spare spare_strip_r0c9_nand2_0 B g_col[2].u_cfg/_0034_
spare spare_strip_r0c9_nand2_0 Y g_col[2].u_seq/link_down_keep_n
spare spare_strip_r0c9_inv_0 A g_col[2].u_seq/link_down_keep_n
spare spare_strip_r0c9_inv_0 Y g_col[2].u_seq/link_down_keep
spare spare_strip_r0c9_mux2_0 A1 net2650
spare spare_strip_r0c9_mux2_0 A2 g_col[2].u_seq/link_down_drop
spare spare_strip_r0c9_mux2_0 B1 net2650
spare spare_strip_r0c9_mux2_0 B2 g_col[2].u_seq/link_down_keep
spare spare_strip_r0c9_mux2_0 Y g_col[2].u_seq/link_down_next
spare spare_strip_r0c9_inv_1 A g_col[2].u_seq/link_down_next
spare spare_strip_r0c9_inv_1 Y g_col[2].u_seq/link_down_next_n
spare spare_strip_r0c9_dff_0 CLK clknet_4_3__leaf_lclk_d4_col2
spare spare_strip_r0c9_dff_0 D g_col[2].u_seq/link_down_next_n
spare spare_strip_r0c9_dff_0 QN g_col[2].u_seq/link_down
move g_col[2].u_cfg/_3981_ A2 net33 g_col[2].u_seq/link_down

# column 3, spare group spare_strip_r0c12
net g_col[3].u_seq/link_down
net g_col[3].u_seq/link_down_drop
net g_col[3].u_seq/link_down_keep_n
net g_col[3].u_seq/link_down_keep
net g_col[3].u_seq/link_down_next_n
net g_col[3].u_seq/link_down_not_run
spare spare_strip_r0c12_inv_1 A g_col[3].u_seq/_0960_
spare spare_strip_r0c12_inv_1 Y g_col[3].u_seq/link_down_not_run
spare spare_strip_r0c12_nor2_0 A g_col[3].u_seq/link_down_not_run
spare spare_strip_r0c12_nor2_0 B lnk_run[3]
spare spare_strip_r0c12_nor2_0 Y g_col[3].u_seq/link_down_drop
spare spare_strip_r0c12_nand2_0 A g_col[3].u_seq/link_down
spare spare_strip_r0c12_nand2_0 B g_col[3].u_cfg/_0034_
spare spare_strip_r0c12_nand2_0 Y g_col[3].u_seq/link_down_keep_n
spare spare_strip_r0c12_inv_0 A g_col[3].u_seq/link_down_keep_n
spare spare_strip_r0c12_inv_0 Y g_col[3].u_seq/link_down_keep
spare spare_strip_r0c12_oai21_0 A1 g_col[3].u_seq/link_down_drop
spare spare_strip_r0c12_oai21_0 A2 g_col[3].u_seq/link_down_keep
spare spare_strip_r0c12_oai21_0 B net2662
spare spare_strip_r0c12_oai21_0 Y g_col[3].u_seq/link_down_next_n
spare spare_strip_r0c12_dff_0 CLK clknet_4_1__leaf_lclk_d4_col3
spare spare_strip_r0c12_dff_0 D g_col[3].u_seq/link_down_next_n
spare spare_strip_r0c12_dff_0 QN g_col[3].u_seq/link_down
move g_col[3].u_cfg/_3981_ A2 net40 g_col[3].u_seq/link_down
