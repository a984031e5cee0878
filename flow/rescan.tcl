# ============================================================================
# rescan.tcl
# Scan enable tree and chain order after the clock tree
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
source flow/scan_clocks.tcl

read_db $flow_dir/cts/$top.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Scan enable
# ----------------------------------------------------------------------------
source flow/scan_enable.tcl
detailed_placement

# ----------------------------------------------------------------------------
# Earlier chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan-in pad through the buffers that the
# repairs put on its links, and its flops start the new search.
proc next_scan_pin {net} {
    global scan_flops
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {([string match $scan_flops $master] && $pin eq "SCD")
                || ([string match scan_lockup_* [$inst getName]] && $pin eq "D")
                || ([string match *scan_tail* [$inst getName]] && $pin eq "A")} {
                return $inst
            }
            if {$pin eq "A" && ![$term isOutputSignal] && [regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend pending [$output getNet]
                    }
                }
            }
        }
    }
    return ""
}

set chain_start {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net   [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
    set flops {}
    while {1} {
        set inst [next_scan_pin $net]
        if {$inst eq ""} {
            error "rescan: chain $chain breaks after [llength $flops] flops"
        }
        if {[string match *scan_tail* [$inst getName]]} {
            break
        }
        if {[string match $scan_flops [[$inst getMaster] getName]]} {
            lappend flops [$inst getName]
        }
        set net [[$inst findITerm Q] getNet]
    }
    lappend chain_start $flops
}

# ----------------------------------------------------------------------------
# Open the chains
# ----------------------------------------------------------------------------
# The lockup latches and their tie cells go, and every scan data pin and
# tail buffer input is let go. Buffers that the repairs put on a link and
# that are left without loads go as well.
foreach inst [$block getInsts] {
    if {[string match scan_lockup_* [$inst getName]] || [string match scan_tie_* [$inst getName]]} {
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {$net ne "NULL" && [regexp {^scan_(held|high)_} [$net getName]]} {
                odb::dbNet_destroy $net
            }
        }
        odb::dbInst_destroy $inst
    }
}

set opened {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match $scan_flops $master]} {
        set term [$inst findITerm SCD]
    } elseif {[regexp {scan_tail(?:_|\\?\[)(\d+)} [$inst getName]] && [string match *.u_cell [$inst getName]]} {
        set term [$inst findITerm A]
    } else {
        continue
    }
    if {[$term getNet] ne "NULL"} {
        set held [$inst isDoNotTouch]
        $inst setDoNotTouch 0
        lappend opened [$term getNet]
        $term disconnect
        $inst setDoNotTouch $held
    }
}

set removed 0
while {[llength $opened]} {
    set opened [lassign $opened net]
    if {[$net isDoNotTouch] || [llength [$net getBTerms]]} {
        continue
    }
    set driver ""
    set loads  0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set driver [$term getInst]
        } else {
            incr loads
        }
    }
    if {$loads || $driver eq "" || [$driver isDoNotTouch]
        || ![regexp {^sg13g2_(buf|inv|dlygate)} [[$driver getMaster] getName]]} {
        continue
    }
    set input [[$driver findITerm A] getNet]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
    if {$input ne "NULL"} {
        lappend opened $input
    }
}
puts "Rescan: chains opened, $removed buffers left without loads removed"

# ----------------------------------------------------------------------------
# Order and stitch
# ----------------------------------------------------------------------------
set chain_listing $flow_dir/rescan/chains.txt
set price_crowded 1
source flow/scan_order.tcl

# A lockup latch takes the leaf clock of its launching flop. Where that leaf
# is full, it takes the net above the leaf buffer.
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set gate [$latch findITerm GATE_N]
    set leaf [$gate getNet]
    if {[llength [$leaf getITerms]] - 1 <= $fanout_limit} {
        continue
    }
    foreach term [$leaf getITerms] {
        if {[$term isOutputSignal] && [[$term getInst] findITerm A] ne "NULL"} {
            set parent [[[$term getInst] findITerm A] getNet]
            if {$parent ne "NULL" && [llength [$parent getITerms]] - 1 < $fanout_limit} {
                $gate disconnect
                $gate connect $parent
                puts "Lockup latch [$latch getName]: clock taken above the full leaf [$leaf getName]"
            }
        }
    }
}

# Nothing should move here.
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/rescan/$top.odb
write_def $flow_dir/rescan/$top.def
write_verilog $flow_dir/rescan/$top.v
