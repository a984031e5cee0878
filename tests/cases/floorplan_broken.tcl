# ============================================================================
# floorplan_broken.tcl
# Broken floorplan that check_floorplan must fail
# ============================================================================
# Sourced by check_floorplan after it reads the placed DEF. It turns the
# first sample buffer so that its pins face the core edge, and cuts the
# first flop out of scan chain 0.

set block [ord::get_db_block]

# Sample buffer 0 in R0 faces the south core edge
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [string match *g_channel*0*u_macro [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        break
    }
}

# Chain 0 skips its first flop
set scan_in [[[$block findInst u_pad_smp_data_0] findITerm p2c] getNet]
foreach term [$scan_in getITerms] {
    if {[[$term getMTerm] getName] eq "SCD"} {
        set first [$term getInst]
        set next  [[$first findITerm Q] getNet]
        $term disconnect
        foreach load [$next getITerms] {
            if {[[$load getMTerm] getName] eq "SCD"} {
                $load disconnect
                $load connect $scan_in
                break
            }
        }
        break
    }
}
