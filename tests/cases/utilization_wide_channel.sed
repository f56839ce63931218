# Top DEF with u_cluster1 moved 6 um east, so the channel west of it is 46 um wide
s/- u_cluster1 fce_cluster + FIXED ( 820000 /- u_cluster1 fce_cluster + FIXED ( 826000 /
