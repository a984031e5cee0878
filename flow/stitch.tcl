# ============================================================================
# stitch.tcl
# Scan chains by location, with lockup latches
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan_clocks.tcl

read_db $flow_dir/place/$top.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# Each scan tail buffer moves beside the cell that it feeds on the way to its
# scan-out pad, and every chain ends on a flop of the host tree, which lies by
# the host link pads and is clocked ahead of the core leaves in test mode.
# The scan-out path is timed in capture mode against the tester's strobe at
# 90% of the period, and the 16 mA pad alone takes about 4 ns of it.
foreach inst [$block getInsts] {
    if {![regexp {scan_tail(?:_|\\?\[)(\d+)} [$inst getName]] || ![string match *.u_cell [$inst getName]]} {
        continue
    }
    foreach term [[[$inst findITerm X] getNet] getITerms] {
        if {![$term isOutputSignal]} {
            $inst setLocation {*}[[$term getInst] getLocation]
            $inst setPlacementStatus PLACED
            break
        }
    }
}

# The read registers stand on legal sites at their macro pins, and are held
# there while the cells around them are legalized.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            foreach load [[$term getNet] getITerms] {
                if {[[$load getMTerm] getName] eq "D"} {
                    [$load getInst] setPlacementStatus FIRM
                }
            }
        }
    }
}

# Legalize first, so that the links are priced on the final places.
detailed_placement

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
set chain_listing $flow_dir/stitch/chains.txt
source flow/scan_order.tcl

# Nothing should move here.
detailed_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/stitch/$top.odb
write_def $flow_dir/stitch/$top.def
write_verilog $flow_dir/stitch/$top.v
