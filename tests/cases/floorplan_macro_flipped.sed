# Partition DEF with u_way0_lo in R0, so its pins face away from band A
s/\(- u_store\.u_way0_lo\.u_macro RM_IHPSG13_2P_256x32_c2_bm_bist + FIXED ( [0-9]* [0-9]* )\) FS ;/\1 N ;/
