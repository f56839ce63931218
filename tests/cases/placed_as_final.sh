#!/bin/sh
# Sign-off output folder that offers the placed netlists as the routed ones, with a clock
# that has no tree and parasitics on the clock port alone
#
# usage: tests/cases/placed_as_final.sh FOLDER

set -e
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${1:?usage: placed_as_final.sh FOLDER}

for level in fce fce_cluster; do
    mkdir -p "$out/$level/layout" "$out/$level/parasitics"
    ln -sf "$root/build/$level/3_place.v" "$out/$level/layout/final.v"
    for corner in slow_1p08V_125C fast_1p32V_m40C; do
        cat > "$out/$level/parasitics/$corner.spef" <<SPEF
*SPEF "IEEE 1481-1998"
*DESIGN "$level"
*DATE "0"
*VENDOR "none"
*PROGRAM "none"
*VERSION "0"
*DESIGN_FLOW "NONE"
*DIVIDER /
*DELIMITER :
*BUS_DELIMITER [ ]
*T_UNIT 1 NS
*C_UNIT 1 PF
*R_UNIT 1 KOHM
*L_UNIT 1 HENRY

*D_NET clk 0.001
*CONN
*P clk I
*END
SPEF
    done
done
