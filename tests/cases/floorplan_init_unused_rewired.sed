# Release 2.0.1 top DEF with input A of the unused spare_regs_01_xor2 moved from spare_regs_01_lo_2 onto spare_regs_01_lo_0, the group's tie that the change emptied
s/ ( spare_regs_01_xor2 A )//
s/^\(    - spare_regs_01_lo_0 ( spare_regs_01_tielo_0 L_LO )\)/\1 ( spare_regs_01_xor2 A )/
