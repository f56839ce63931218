# Parasitics with every capacitance three times its extracted value
/^\*D_NET/ { $3 = $3 * 3 }
/^\*CAP/ { cap = 1; print; next }
/^\*(RES|END)/ { cap = 0 }
cap && NF >= 3 { $NF = $NF * 3 }
{ print }
