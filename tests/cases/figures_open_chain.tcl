# ============================================================================
# figures_open_chain.tcl
# Opens scan chain 0 at its first flop
# ============================================================================

# The scan-in net may reach its first flop through buffers, so the search
# passes through them.
set block   [ord::get_db_block]
set pending [list [[[$block findInst u_pad_smp_data_0] findITerm p2c] getNet]]
set opened  0
while {[llength $pending] && !$opened} {
    set net     [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach term [$net getITerms] {
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$term getMTerm] getName]
        if {$pin eq "SCD"} {
            $term disconnect
            incr opened
            break
        }
        if {$pin eq "A" && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            lappend pending [[$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]] getNet]
        }
    }
}
puts "figures_open_chain: $opened scan data pins opened on chain 0"
