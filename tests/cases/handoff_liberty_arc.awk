# ============================================================================
# handoff_liberty_arc.awk
# Timing model with the setup arc of smp_data[3] 0.5 ns longer
# ============================================================================

/pin\("/ {
    pin = $0
    arc = ""
}
/timing_type/ {
    arc = $3
}
/rise_constraint/ {
    table = 1
}
index(pin, "\"smp_data[3]\"") && arc == "setup_rising;" && table && /^ *(values\(|")/ {
    line = ""
    while (match($0, /-?[0-9]+\.?[0-9]*(e-?[0-9]+)?/)) {
        line = line substr($0, 1, RSTART - 1) (substr($0, RSTART, RLENGTH) + 0.5)
        $0 = substr($0, RSTART + RLENGTH)
    }
    $0 = line $0
}
/}/ {
    table = 0
}
{
    print
}
