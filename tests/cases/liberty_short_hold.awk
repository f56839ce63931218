# Liberty view with every hold check 0.06 ns shorter than written
/timing\(\)/ { hold = 0 }
/timing_type : hold_/ { hold = 1 }
hold && /_constraint\(/ { table = 1 }
table && /"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) - 0.06)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
/}/ { table = 0 }
{ print }
