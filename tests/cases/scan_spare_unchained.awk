# Partition netlist with spare flop hot_00 taken out of its chain: what its output fed takes
# its scan input, and its own scan input is tied low
{ line[NR] = $0 }
/ spare_hot_00_flop \(/ { inside = 1 }
inside && match($0, /\.SCD\([^)]*\)/) { scan_in = substr($0, RSTART + 5, RLENGTH - 6); scan_line = NR }
inside && match($0, /\.Q\([^)]*\)/) { scan_q = substr($0, RSTART + 3, RLENGTH - 4); q_line = NR }
inside && /\);$/ { inside = 0 }
END {
    for (n = 1; n <= NR; n++) {
        text = line[n]
        if (n == scan_line)
            sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)", text)
        else if (n != q_line)
            gsub("\\(" scan_q "\\)", "(" scan_in ")", text)
        print text
    }
}
