# ============================================================================
# bsdl_cells_swapped.awk
# BSDL description with boundary cells 22 and 23 swapped
# ============================================================================

# Cell entries read  "  22 (BC_4, smp_data(3),   input,   X), " &
{
    line[NR] = $0
}
$1 == "\"" && ($2 == 22 || $2 == 23) && $3 ~ /^\(/ {
    row[$2] = NR
    port[$2] = $4
}
END {
    if (!(22 in row) || !(23 in row)) {
        print "bsdl_cells_swapped.awk: cells 22 and 23 not found" > "/dev/stderr"
        exit 1
    }
    replace(row[22], port[22], port[23])
    replace(row[23], port[23], port[22])
    for (i = 1; i <= NR; i++) print line[i]
}

# Literal replacement, since port names hold parentheses
function replace(n, old, new,    at) {
    at = index(line[n], old)
    line[n] = substr(line[n], 1, at - 1) new substr(line[n], at + length(old))
}
