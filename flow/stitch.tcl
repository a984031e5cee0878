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

# ----------------------------------------------------------------------------
# Flops by place
# ----------------------------------------------------------------------------
# The placed scan flops are sorted bottom to top and cut into equal bands,
# one chain a band, so that chain i runs from smp_data[i] on the west edge to
# host_data[i] on the east edge. Each band is then ordered west to east within
# each clock tree, sample tree first and host tree last, as the trees lie on
# the die, so that a chain changes tree at most twice.
set flops {}
foreach inst [$block getInsts] {
    if {[string match $scan_flops [[$inst getMaster] getName]]} {
        lassign [$inst getLocation] x y
        set tree [clock_root [[$inst findITerm CLK] getNet]]
        set rank [expr {[string match *u_smp_clk_mux* $tree] ? 0 : [string match *u_hclk_mux* $tree] ? 2 : 1}]
        lappend flops [list $inst $x $y $tree [format %d%09d $rank $x]]
    }
}
set flops [lsort -integer -index 2 $flops]
set total [llength $flops]

set chains {}
set start 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set end  [expr {($chain + 1) * $total / $scan_chains}]
    set band [lsort -index 4 [lrange $flops $start [expr {$end - 1}]]]

    # The flop of the last tree that lies nearest the chain's scan-out pad
    # ends the chain, so that the path to the pad is short.
    set out_pad [$block findInst u_pad_host_data_$chain]
    set pad_x   [[$out_pad getBBox] xCenter]
    set pad_y   [[$out_pad getBBox] yCenter]
    set last_tree [lindex $band end 3]
    set nearest -1
    set best ""
    for {set index 0} {$index < [llength $band]} {incr index} {
        lassign [lindex $band $index] flop x y tree
        if {$tree ne $last_tree} {
            continue
        }
        set distance [expr {abs($x - $pad_x) + abs($y - $pad_y)}]
        if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
        }
    }
    set band [concat [lreplace $band $nearest $nearest] [list [lindex $band $nearest]]]

    # No chain may end on a synchronizer's first stage: the nearest flop
    # before it that is none takes the last place instead.
    set last [expr {[llength $band] - 1}]
    for {set index $last} {$index > 0} {incr index -1} {
        set name [[[[lindex $band $index 0] findITerm Q] getNet] getName]
        if {![string match *stage1 $name]} {
            break
        }
    }
    if {$index != $last} {
        set moved [lindex $band $index]
        set band  [linsert [lreplace $band $index $index] $last $moved]
    }
    lappend chains $band
    set start $end
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Where a chain passes from one clock tree to another, a lockup latch that is
# open while the launching clock is low holds the data for half a cycle.
set latch_master [$db findMaster $lockup_latch]
set tie_master   [$db findMaster sg13g2_tiehi]

proc place_at {inst x y} {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The tail buffers are found by name, each with the number of its chain.
set tails {}
foreach inst [$block getInsts] {
    if {[regexp {scan_tail(?:_|\\?\[)(\d+)} [$inst getName] -> number]
        && [string match *.u_cell [$inst getName]]} {
        dict set tails $number $inst
    }
}
if {[dict size $tails] != $scan_chains} {
    error "stitch: found [dict size $tails] scan tail buffers for $scan_chains chains"
}

file mkdir $flow_dir/stitch
set listing [open $flow_dir/stitch/chains.txt w]
set latches 0
set lengths {}

for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set band     [lindex $chains $chain]
    set scan_in  [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
    set previous ""
    set from     $scan_in
    set count    0
    puts $listing "chain $chain in smp_data\[$chain\] out host_data\[$chain\] length [llength $band]"

    foreach flop $band {
        lassign $flop inst x y tree
        if {$previous ne "" && $tree ne [lindex $previous 3]} {
            set launch [lindex $previous 0]
            set name   "scan_lockup_${chain}_$count"
            set latch  [odb::dbInst_create $block $latch_master $name]
            set tie    [odb::dbInst_create $block $tie_master "scan_tie_${chain}_$count"]
            set held   [odb::dbNet_create $block "scan_held_${chain}_$count"]
            set high   [odb::dbNet_create $block "scan_high_${chain}_$count"]
            [$latch findITerm D] connect $from
            [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
            [$latch findITerm RESET_B] connect $high
            [$tie findITerm L_HI] connect $high
            [$latch findITerm Q] connect $held
            lassign [$launch getLocation] launch_x launch_y
            place_at $latch $launch_x $launch_y
            place_at $tie $launch_x $launch_y
            puts $listing "  $name"
            set from $held
            incr latches
        }
        [$inst findITerm SCD] connect $from
        puts $listing "  [$inst getName]"
        set from [[$inst findITerm Q] getNet]
        set previous $flop
        incr count
    }

    # The chain's tail buffer loses its tie-low input to the last flop.
    set tail_cell [dict get $tails $chain]
    set tail      [$tail_cell findITerm A]
    set tie_net   [$tail getNet]
    $tail_cell setDoNotTouch 0
    $tail disconnect
    $tail connect $from
    $tail_cell setDoNotTouch 1
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1} {
        set tie_cell [[lindex [$tie_net getITerms] 0] getInst]
        odb::dbInst_destroy $tie_cell
        odb::dbNet_destroy $tie_net
    }
    lappend lengths $count
}
close $listing

puts "Scan stitch: [llength $lengths] chains of [join $lengths { }] flops, $latches lockup latches"
global_connect

# The latches stand on their launching flops until the cells are legalized.
detailed_placement

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/stitch/$top.odb
write_def $flow_dir/stitch/$top.def
write_verilog $flow_dir/stitch/$top.v
