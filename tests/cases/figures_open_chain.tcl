# ============================================================================
# figures_open_chain.tcl
# Opens scan chain 0 at its first flop
# ============================================================================

set block   [ord::get_db_block]
set pad_net [[[$block findInst u_pad_smp_data_0] findITerm p2c] getNet]
set opened  0
foreach term [$pad_net getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
        $term disconnect
        incr opened
    }
}
puts "figures_open_chain: $opened scan data pins opened on chain 0"
