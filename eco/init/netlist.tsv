# STATUS[5] INIT on the spares of release 2.0's top: one row for each pin that the change joins.
# A net is new (init_*), the net on a pin of 2.0 (PIN:register, by its RTL name), or the
# spare's tie as it stands (tie). A register's net with 8 loads is taken behind a buffer of it.
# The read mux stands in the grid group beside u_regs.host_rdata[5], since that register's old
# input has little slack left and the regs groups are 330 um away.
cell	pin	net
spare_regs_04_nor2_0	A	Q:u_regs.index_q[9]
spare_regs_04_nor2_0	B	Q:u_regs.index_q[8]
spare_regs_04_nor2_0	Y	init_zero_98
spare_regs_04_nor2_1	A	Q:u_regs.index_q[7]
spare_regs_04_nor2_1	B	Q:u_regs.index_q[6]
spare_regs_04_nor2_1	Y	init_zero_76
spare_regs_01_nor2_0	A	Q:u_regs.index_q[5]
spare_regs_01_nor2_0	B	Q:u_regs.index_q[4]
spare_regs_01_nor2_0	Y	init_zero_54
spare_regs_01_nor2_1	A	Q:u_regs.index_q[3]
spare_regs_01_nor2_1	B	Q:u_regs.index_q[2]
spare_regs_01_nor2_1	Y	init_zero_32
spare_regs_01_mux2	A0	Q:u_regs.index_q[0]
spare_regs_01_mux2	A1	tie
spare_regs_01_mux2	S	Q:u_regs.index_q[1]
spare_regs_01_mux2	X	init_low_01
spare_regs_04_nand2_0	A	init_zero_98
spare_regs_04_nand2_0	B	init_zero_76
spare_regs_04_nand2_0	Y	init_high_n
spare_regs_01_nand2_0	A	init_zero_54
spare_regs_01_nand2_0	B	init_zero_32
spare_regs_01_nand2_0	Y	init_middle_n
spare_regs_04_a21oi	A1	init_middle_n
spare_regs_04_a21oi	A2	init_middle_n
spare_regs_04_a21oi	B1	init_high_n
spare_regs_04_a21oi	Y	init_zero_92
spare_regs_01_nand2_1	A	init_zero_92
spare_regs_01_nand2_1	B	init_low_01
spare_regs_01_nand2_1	Y	init_word_n
spare_regs_04_nand2_1	A	Q:u_regs.access_q
spare_regs_04_nand2_1	B	Q:u_regs.write_q
spare_regs_04_nand2_1	Y	init_write_n
spare_regs_01_a21oi	A1	init_word_n
spare_regs_01_a21oi	A2	init_word_n
spare_regs_01_a21oi	B1	init_write_n
spare_regs_01_a21oi	Y	init_status_write
spare_regs_04_o21ai	A1	init_status_write
spare_regs_04_o21ai	A2	tie
spare_regs_04_o21ai	B1	Q:u_bridge.wdata_q[5]
spare_regs_04_o21ai	Y	init_set_n
spare_regs_01_inv_0	A	Q:spare_regs_01_flop
spare_regs_01_inv_0	Y	init_q_n
spare_regs_01_o21ai	A1	init_set_n
spare_regs_01_o21ai	A2	tie
spare_regs_01_o21ai	B1	init_q_n
spare_regs_01_o21ai	Y	init_next
spare_regs_01_flop	D	init_next
spare_regs_01_flop	RESET_B	RESET_B:u_regs.access_q
spare_grid_02_mux2	A0	Q:spare_regs_01_flop
spare_grid_02_mux2	A1	D:u_regs.host_rdata[5]
spare_grid_02_mux2	S	init_word_n
spare_grid_02_mux2	X	init_read_5
u_regs.host_rdata[5]	D	init_read_5
