# Liberty view with every delay table 0.1 ns later than written
/cell_(rise|fall)\(/ { table = 1 }
table && /"/ {
    line = $0
    out = ""
    while (match(line, /-?[0-9]+\.[0-9]+/)) {
        out = out substr(line, 1, RSTART - 1) sprintf("%.5f", substr(line, RSTART, RLENGTH) + 0.1)
        line = substr(line, RSTART + RLENGTH)
    }
    $0 = out line
}
/}/ { table = 0 }
{ print }
