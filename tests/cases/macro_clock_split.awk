# Moves the BIST clock pin of the first SRAM in the netlist onto the net of
# its own A_DLY pin, so that its two clock pins sit on different nets.
/\.A_DLY\(/ {
    delay_net = $0
    sub(/.*\.A_DLY\(/, "", delay_net)
    sub(/\).*/, "", delay_net)
}
/\.A_BIST_CLK\(/ && !moved && delay_net != "" {
    sub(/\.A_BIST_CLK\([^)]*\)/, ".A_BIST_CLK(" delay_net ")")
    moved = 1
}
{ print }
END {
    if (!moved) {
        print "macro_clock_split.awk: no A_BIST_CLK pin found" > "/dev/stderr"
        exit 1
    }
}
