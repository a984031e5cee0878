# ============================================================================
# scan_swap.tcl
# Plain flops to scan flops, ahead of the grid
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/macros/$top.odb

set block [ord::get_db_block]
set db    [ord::get_db]

source flow/scan_clocks.tcl

# ----------------------------------------------------------------------------
# Swap
# ----------------------------------------------------------------------------
# Flops of the TAP and of the boundary-scan register stay plain, because
# they control and carry the board test and are not scanned. The scan enable
# goes to every swapped flop, and the scan data inputs stay open until the
# chains are stitched after placement.
set scan_master [$db findMaster $scan_flop]
set scan_enable [[$block findInst u_pad_scan_en] findITerm p2c]
set enable_net  [$scan_enable getNet]

# The kit's scan flop has more pins than the plain one, so each flop is
# made anew under its own name and takes over the nets of the old one.
set swapped 0
set kept    0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $plain_flop} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {$root eq "u_pad_tck" || [string match u_bsc_* [$inst getName]]} {
        incr kept
        continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK RESET_B Q} {
        lappend nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $scan_master $name]
    foreach {pin net} $nets {
        if {$net ne "NULL"} {
            [$scan findITerm $pin] connect $net
        }
    }
    [$scan findITerm SCE] connect $enable_net
    incr swapped
}
puts "Scan swap: $swapped flops to $scan_flop, $kept TAP and boundary-scan flops left plain"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/scan_swap
write_db  $flow_dir/scan_swap/$top.odb
write_def $flow_dir/scan_swap/$top.def
