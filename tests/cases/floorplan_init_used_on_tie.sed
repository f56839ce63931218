# Release 2.0.1 top DEF with input A of spare_regs_04_nand2_1 left on its tie spare_regs_04_lo_0, off u_regs.access_q
s/ ( spare_regs_04_nand2_1 A )//
s/^\(    - spare_regs_04_lo_0 ( spare_regs_04_tielo_0 L_LO )\)/\1 ( spare_regs_04_nand2_1 A )/
