# ============================================================================
# cts.tcl
# Clock trunk, trees, macro lead and lockup latches
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/repair/$top.odb
set timing_modes $all_modes
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------------
# The clk pad stands by the north-east corner. A chain of strong buffers runs
# from below the pad along the top of the core to the centre column, and down
# that column to the tap point at the core centre. The tree is built from the
# tap net only, so the trunk is kept as placed.
set core        [$block getCoreArea]
set pad_box     [[$block findInst u_pad_clk] getBBox]
set pad_x       [expr {double([$pad_box xCenter]) / $dbu}]
set centre_x    [expr {double([$core xCenter]) / $dbu}]
set centre_y    [expr {double([$core yCenter]) / $dbu}]
set trunk_y     [expr {double([$core yMax]) / $dbu - $trunk_inset}]
set waypoints   [list $pad_x $trunk_y $centre_x $trunk_y $centre_x $centre_y]

set length [expr {abs($pad_x - $centre_x) + abs($trunk_y - $centre_y)}]
set steps  [expr {int(ceil($length / $trunk_step))}]

proc point_along {waypoints distance} {
    foreach {x0 y0 x1 y1} [lrange $waypoints 0 3] {}
    set first [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    if {$distance <= $first} {
        set share [expr {$first > 0 ? $distance / $first : 0}]
        return [list [expr {$x0 + $share * ($x1 - $x0)}] [expr {$y0 + $share * ($y1 - $y0)}]]
    }
    return [point_along [lrange $waypoints 2 end] [expr {$distance - $first}]]
}

proc output_net {inst} {
    foreach term [$inst getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getNet]
        }
    }
    return "NULL"
}

proc driver_of {net} {
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            return [$term getInst]
        }
    }
    return ""
}

# Cells through which a clock passes on to a net of its own. Any other load
# of a clock net takes the clock as data, as the boundary-scan observe cells
# at clk, smp_clk and host_clk do.
set sink_pins {CLK GATE GATE_N A_CLK A_BIST_CLK}

proc is_clock_gate {inst} {
    string match $::clock_gate_cells [[$inst getMaster] getName]
}

proc passes_clock {term} {
    expr {[[$term getMTerm] getName] in {A A0 A1}
          && [regexp {^sg13g2_(buf|inv|mux2)_} [[[$term getInst] getMaster] getName]]}
}

proc is_clock_load {term} {
    expr {[[$term getMTerm] getName] in $::sink_pins || [is_clock_gate [$term getInst]] || [passes_clock $term]}
}

set pad_net [[[$block findInst u_pad_clk] findITerm p2c] getNet]
set net     $pad_net
set trunk   {}
for {set index 0} {$index <= $steps} {incr index} {
    set at [point_along $waypoints [expr {$length * $index / $steps}]]
    set name [get_full_name [insert_buffer -buffer_cell $trunk_buffer -net [$net getName] \
        -location $at -buffer_name clk_trunk_$index -net_name clk_trunk_net_$index]]
    set inst [$block findInst $name]
    lappend trunk $inst
    set net [output_net $inst]
}
set tap_net $net

# The trunk took every load of the pad. The observe cell's gate goes back to
# the pad side, where the cell stands.
foreach term [$tap_net getITerms] {
    if {![$term isOutputSignal] && ![is_clock_load $term]} {
        $term disconnect
        $term connect $pad_net
    }
}

foreach inst $trunk {
    $inst setDoNotTouch 1
    set input [[$inst findITerm A] getNet]
    $input setDoNotTouch 1
}
puts [format "Clock trunk: %d buffers over %.0f um to the tap at (%.0f, %.0f)" \
    [llength $trunk] $length $centre_x $centre_y]

# ----------------------------------------------------------------------------
# Host clock divider
# ----------------------------------------------------------------------------
# hclk leaves the divider through its buffer and the test multiplexer, whose
# tree stands by the host pins. The divider, the gates that feed it alone and
# the buffer are moved in front of the multiplexer, and the divider's clock
# pins leave the core tree. A spur of the trunk feeds them once the trees
# stand, early by the delay from the divider to the hclk registers, so that
# those registers are clocked with the core leaves. Clocked from a core leaf
# 1,200 um from the multiplexer, hclk arrived 1.5 ns after them.
set hclk_mux    [$block findInst u_core.u_hclk_mux.u_cell]
set hclk_buffer [driver_of [[$hclk_mux findITerm A0] getNet]]
set divider     {}
foreach inst [$block getInsts] {
    if {[string match u_core.hclk_count* [$inst getName]] && [$inst findITerm CLK] ne "NULL"} {
        lappend divider $inst
    }
}

set divider_cells $divider
foreach inst $divider {
    foreach pin {D RESET_B} {
        set driver [driver_of [[$inst findITerm $pin] getNet]]
        if {$driver eq "" || [$driver findITerm CLK] ne "NULL" || $driver in $divider_cells} {
            continue
        }
        set alone 1
        foreach term [[output_net $driver] getITerms] {
            if {![$term isOutputSignal] && [$term getInst] ni $divider} {
                set alone 0
            }
        }
        if {$alone} {
            lappend divider_cells $driver
        }
    }
}
lappend divider_cells $hclk_buffer

lassign [$hclk_mux getLocation] x y
foreach inst [lreverse $divider_cells] {
    set x [expr {$x - [[$inst getMaster] getWidth]}]
    $inst setOrient [$hclk_mux getOrient]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

set divider_pins {}
foreach inst $divider {
    set term [$inst findITerm CLK]
    $term disconnect
    lappend divider_pins $term
}
puts "Host clock divider: [llength $divider_cells] cells moved beside [$hclk_mux getName], [llength $divider_pins] clock pins off the core tree"

# ----------------------------------------------------------------------------
# Nets that get a tree
# ----------------------------------------------------------------------------
# Registers, latches and macros are sinks. Through a test multiplexer or an
# inverter the walk goes on to the cell's output net, which gets a tree of
# its own when it reaches sinks.
# A clock gate is a sink of the net in front of it, and its gated clock
# gets a tree of its own, which the tree builder balances against the rest.
proc tree_nets {net} {
    global sink_pins
    set found {}
    set sinks 0
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        if {[is_clock_gate [$term getInst]]} {
            incr sinks
            lappend found {*}[tree_nets [output_net [$term getInst]]]
            continue
        }
        if {[[$term getMTerm] getName] in $sink_pins} {
            incr sinks
            continue
        }
        set next [output_net [$term getInst]]
        if {$next ne "NULL" && [passes_clock $term]} {
            lappend found {*}[tree_nets $next]
        }
    }
    if {$sinks} {
        set found [linsert $found 0 [$net getName]]
    }
    return [lsort -unique $found]
}

set clock_nets [tree_nets $tap_net]
foreach pad {u_pad_smp_clk u_pad_tck} {
    lappend clock_nets {*}[tree_nets [[[$block findInst $pad] findITerm p2c] getNet]]
}
set clock_nets [lsort -unique $clock_nets]
puts "Clock trees on: [join $clock_nets {, }]"

# ----------------------------------------------------------------------------
# Trees
# ----------------------------------------------------------------------------
# The trees behind clock gates and test multiplexers are built first, so that
# the trees above them are balanced with the latency below each gate and
# multiplexer pin. One call for all nets would build each net on its own.
set root_nets [list $tap_net]
foreach pad {u_pad_smp_clk u_pad_tck} {
    lappend root_nets [[[$block findInst $pad] findITerm p2c] getNet]
}
set root_names {}
foreach net $root_nets {
    lappend root_names [$net getName]
}
set inner_nets {}
foreach name $clock_nets {
    if {$name ni $root_names} {
        lappend inner_nets $name
    }
}
if {[llength $inner_nets]} {
    clock_tree_synthesis \
        -clk_nets             $inner_nets \
        -sink_clustering_size $tree_cluster_size \
        {*}$tree_options
}
set root_trees {}
foreach name $clock_nets {
    if {$name in $root_names} {
        lappend root_trees $name
    }
}
clock_tree_synthesis \
    -clk_nets             $root_trees \
    -sink_clustering_size $tree_cluster_size \
    {*}$tree_options

# A clock of a few registers can be left without a tree, so one buffer is
# put behind its driver.
foreach name $clock_nets {
    set net [$block findNet $name]
    set direct 0
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && [[$term getMTerm] getName] in $sink_pins} {
            incr direct
        }
    }
    if {$direct} {
        insert_buffer -buffer_cell $small_tree_buffer -net $name \
            -buffer_name clk_small_tree -net_name clk_small_tree_net
        puts "Clock net $name: $direct sinks had no tree, one buffer added"
    }
}

# The tree builder takes each macro clock pin as a sink of its own. The BIST
# clock pin must stay on the A_CLK net, so it is put back there, and a leaf
# buffer left without loads goes.
set placed_macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend placed_macros $inst
    }
}
foreach macro $placed_macros {
    set net  [[$macro findITerm A_CLK] getNet]
    set bist [$macro findITerm A_BIST_CLK]
    set old  [$bist getNet]
    if {$old eq $net} {
        continue
    }
    $bist disconnect
    $bist connect $net
    if {[llength [$old getITerms]] == 1} {
        set leaf [[lindex [$old getITerms] 0] getInst]
        [$leaf findITerm A] disconnect
        odb::dbInst_destroy $leaf
        odb::dbNet_destroy $old
    }
    puts "Macro [$macro getName]: A_BIST_CLK joined to the A_CLK net"
}

# ----------------------------------------------------------------------------
# Falling edge of tck
# ----------------------------------------------------------------------------
# The update stages of the boundary-scan register and the TAP's falling-edge
# flops hang behind an inverter, half a tck period from the rising-edge
# sinks, so the root tree need not balance them against those. The inverter
# takes its clock from the pad net instead of a leaf of the root tree, which
# takes the root tree's latency off the falling edge: the update stages at
# the far pads came to 3.4 ns of insertion delay otherwise.
proc inverters_below {net} {
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal] || ![passes_clock $term]} {
            continue
        }
        set inst [$term getInst]
        if {[string match sg13g2_inv_* [[$inst getMaster] getName]]} {
            lappend found $term
        } else {
            lappend found {*}[inverters_below [output_net $inst]]
        }
    }
    return $found
}

set tck_net [[[$block findInst u_pad_tck] findITerm p2c] getNet]
foreach term [inverters_below $tck_net] {
    set leaf [$term getNet]
    if {$leaf eq $tck_net} {
        continue
    }
    $term disconnect
    $term connect $tck_net
    puts "Clock inverter [[$term getInst] getName]: fed from the tck pad net instead of [$leaf getName]"
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Lockup latches
# ----------------------------------------------------------------------------
# Each latch stands beside the flop that launches into it and takes its clock
# from the same leaf, so that it opens half a cycle after that flop's edge.
set moved 0
foreach latch [$block getInsts] {
    if {![string match scan_lockup_* [$latch getName]]} {
        continue
    }
    set launch ""
    foreach term [[[$latch findITerm D] getNet] getITerms] {
        if {[$term isOutputSignal]} {
            set launch [$term getInst]
        }
    }
    if {$launch eq "" || [$launch findITerm CLK] eq "NULL"} {
        continue
    }
    set leaf [[$launch findITerm CLK] getNet]
    set gate [$latch findITerm GATE_N]
    if {[$gate getNet] ne $leaf && [llength [$leaf getITerms]] <= $fanout_limit} {
        $gate disconnect
        $gate connect $leaf
    }
    lassign [$launch getLocation] x y
    $latch setLocation [expr {$x + [[$launch getMaster] getWidth]}] $y
    $latch setPlacementStatus PLACED
    incr moved
}
puts "Lockup latches: $moved placed beside their launching flops"

# ----------------------------------------------------------------------------
# Lifts on the tree
# ----------------------------------------------------------------------------
# A pin is lifted one level by moving it from its leaf net to the net that
# feeds the leaf's buffer. The trunk and full parents are left alone.
proc mean_arrival {pins scene} {
    set sum 0.0
    set count 0
    foreach pin $pins {
        set arrival [clock_arrival $pin $scene]
        if {$arrival ne ""} {
            set sum [expr {$sum + $arrival}]
            incr count
        }
    }
    expr {$count ? $sum / $count : ""}
}

# A leaf buffer left with no load is removed, which frees its place on the
# parent. Where the parent would pass the fanout limit, the pins go one level
# higher still if that net has room, and otherwise the leaf buffer is made
# stronger, which gains less.
proc lift {terms} {
    global fanout_limit lift_buffer
    set leaf   [[lindex $terms 0] getNet]
    set driver [driver_of $leaf]
    if {$driver eq "" || [$driver isDoNotTouch] || [$driver findITerm A] eq "NULL"} {
        return 0
    }
    set parent [[$driver findITerm A] getNet]
    set loads  [expr {[llength [$leaf getITerms]] - 1}]
    set freed  [expr {$loads == [llength $terms] ? 1 : 0}]
    set after  [expr {[llength [$parent getITerms]] - 1 - $freed + [llength $terms]}]
    if {$after > $fanout_limit} {
        set upper [driver_of $parent]
        if {$upper ne "" && ![$upper isDoNotTouch] && [$upper findITerm A] ne "NULL"} {
            set grand [[$upper findITerm A] getNet]
            if {[llength [$grand getITerms]] - 1 + [llength $terms] <= $fanout_limit} {
                set parent $grand
                set after  0
            }
        }
    }
    if {$after > $fanout_limit} {
        if {[[$driver getMaster] getName] eq $lift_buffer} {
            return 0
        }
        $driver swapMaster [[ord::get_db] findMaster $lift_buffer]
        estimate_parasitics -placement
        return 1
    }
    foreach term $terms {
        $term disconnect
        $term connect $parent
    }
    if {$freed} {
        [$driver findITerm A] disconnect
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $leaf
    }
    estimate_parasitics -placement
    return 1
}

# Clock pins below a net, through the buffers of the tree
proc sinks_below {net} {
    global sink_pins
    set found {}
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst [$term getInst]
        if {[is_clock_gate $inst]} {
            lappend found {*}[sinks_below [output_net $inst]]
        } elseif {[[$term getMTerm] getName] in $sink_pins} {
            lappend found "[$inst getName]/[[$term getMTerm] getName]"
        } elseif {![string match *_mux* [$inst getName]] && [passes_clock $term] && [output_net $inst] ne "NULL"} {
            lappend found {*}[sinks_below [output_net $inst]]
        }
    }
    return $found
}

proc every_nth {items step} {
    set picked {}
    for {set index 0} {$index < [llength $items]} {incr index $step} {
        lappend picked [lindex $items $index]
    }
    return $picked
}

# ----------------------------------------------------------------------------
# Test multiplexer branches
# ----------------------------------------------------------------------------
# In test mode the sample and host domains hang on the core tree behind their
# multiplexers, which the tree builder balances only roughly. Each
# multiplexer's clk input can get a spur of trunk buffers from the trunk
# point, the tap included, and with the number of spur buffers, at which its
# branch is predicted to arrive nearest the core leaves: the arrival at that
# point, one trunk stage a spur buffer, and the branch's own delay below the
# multiplexer. Buffers beyond those that the distance needs delay a branch
# that would arrive early even from the tap.
set tap_driver [driver_of $tap_net]
lassign [$tap_driver getLocation] tap_x tap_y
set tap_x [expr {double($tap_x) / $dbu}]
set tap_y [expr {double($tap_y) / $dbu}]

set core_sinks [every_nth [sinks_below $tap_net] 25]
set core_mean  [mean_arrival $core_sinks capture_slow]
set trunk_arrivals {}
foreach inst $trunk {
    lappend trunk_arrivals [clock_arrival "[$inst getName]/X" capture_slow]
}
set stage_delay [expr {([lindex $trunk_arrivals end] - [lindex $trunk_arrivals 0]) / ([llength $trunk] - 1)}]

file mkdir $flow_dir/cts
# Trunk point and number of buffers of a spur to a point, at which the
# arrival below it comes nearest the core mean
proc spur_choice {x y below} {
    global trunk trunk_arrivals trunk_step spur_extra_stages stage_delay core_mean dbu
    set best ""
    for {set index 0} {$index < [llength $trunk]} {incr index} {
        lassign [[lindex $trunk $index] getLocation] from_x from_y
        set from_x [expr {double($from_x) / $dbu}]
        set from_y [expr {double($from_y) / $dbu}]
        set distance [expr {abs($x - $from_x) + abs($y - $from_y)}]
        set shortest [expr {max(1, int(ceil($distance / $trunk_step)))}]
        for {set stages $shortest} {$stages <= $shortest + $spur_extra_stages} {incr stages} {
            set aim [expr {[lindex $trunk_arrivals $index] + $stages * $stage_delay + $below}]
            if {$best eq "" || abs($aim - $core_mean) < abs([lindex $best 0] - $core_mean)} {
                set best [list $aim [output_net [lindex $trunk $index]] $from_x $from_y $distance $stages]
            }
        }
    }
    return $best
}

# The loads go onto the trunk net, and the buffers are put in front of them
# along the way back to the trunk point, the first one nearest the loads.
proc lay_spur {loads x y choice prefix} {
    global trunk_buffer block
    lassign $choice - from_net from_x from_y length count
    set route [list $x $y $x $from_y $from_x $from_y]
    set held  [$from_net isDoNotTouch]
    $from_net setDoNotTouch 0
    set load {}
    foreach term $loads {
        $term disconnect
        $term connect $from_net
        lappend load "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    set spur {}
    for {set index 0} {$index < $count} {incr index} {
        set at [point_along $route [expr {$length * ($index + 0.5) / $count}]]
        set name [get_full_name [insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
            -location $at -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]]
        lappend spur [$block findInst $name]
        set load [list "$name/A"]
    }
    $from_net setDoNotTouch $held
    estimate_parasitics -placement
    return $spur
}

# One more spur buffer right in front of the loads
proc spur_end {loads prefix index} {
    global trunk_buffer block dbu
    set load {}
    foreach term $loads {
        lappend load "[[$term getInst] getName]/[[$term getMTerm] getName]"
    }
    lassign [[lindex $loads 0] getAvgXY] found pin_x pin_y
    set name [get_full_name [insert_buffer -buffer_cell $trunk_buffer -load_pins $load \
        -location [list [expr {double($pin_x) / $dbu}] [expr {double($pin_y) / $dbu}]] \
        -buffer_name ${prefix}_$index -net_name ${prefix}_net_$index]]
    estimate_parasitics -placement
    return [$block findInst $name]
}

set balance_report [open $flow_dir/cts/branches.txt w]
puts $balance_report [format "%-40s %9s %9s %9s %9s %6s %s" multiplexer core_ns before_ns aim_ns after_ns spur from]
foreach mux [$block getInsts] {
    if {![string match *clk_mux.u_cell [$mux getName]]} {
        continue
    }
    set branch [every_nth [sinks_below [output_net $mux]] 5]
    set input  [$mux findITerm A1]
    set before [mean_arrival $branch capture_slow]
    set below  [expr {$before - [clock_arrival "[$mux getName]/A1" capture_slow]}]

    lassign [$mux getLocation] mux_x mux_y
    set mux_x  [expr {double($mux_x) / $dbu}]
    set mux_y  [expr {double($mux_y) / $dbu}]
    set choice [spur_choice $mux_x $mux_y $below]
    lassign $choice best from_net - - - count

    # The tree builder balances the multiplexer's input with the branch below
    # it, so a branch may already land on the core mean. A spur is laid only
    # where its predicted arrival comes nearer the mean than that: in R51 the
    # sample-clock branch sat 0.001 ns from the mean on the tree and 0.33 ns
    # late behind the best spur, which set the capture and shift skew.
    if {abs($before - $core_mean) <= abs($best - $core_mean)} {
        puts $balance_report [format "%-40s %9.3f %9.3f %9.3f %9.3f %6d %s" [$mux getName] $core_mean $before $best $before 0 tree]
        continue
    }
    set spur   [lay_spur [list $input] $mux_x $mux_y $choice clk_spur]
    set after  [mean_arrival $branch capture_slow]

    # Spur buffers stand closer together than trunk buffers, so each is faster
    # than a trunk stage and a long spur lands early (0.13 to 0.22 ns in R33
    # and R36). Buffers are added in front of the multiplexer until the branch
    # is within half a trunk stage of the core mean.
    set added 0
    while {$after < $core_mean - $stage_delay / 2 && $added < $spur_extra_stages} {
        lappend spur [spur_end [list $input] clk_spur_end $added]
        set after [mean_arrival $branch capture_slow]
        incr added
        incr count
    }
    foreach inst $spur {
        $inst setDoNotTouch 1
    }
    puts $balance_report [format "%-40s %9.3f %9.3f %9.3f %9.3f %6d %s" [$mux getName] $core_mean $before $best $after $count [$from_net getName]]
}

# ----------------------------------------------------------------------------
# Divider spur
# ----------------------------------------------------------------------------
# In capture mode the hclk multiplexer passes clk, and the divider's output
# is timed as data up to the multiplexer's other input. The arrival at the
# hclk registers is taken as that arrival plus the branch below the
# multiplexer, which both modes share. The delay from the divider's clock
# pins is read with the pins on the tap net.
#
# The divider's outputs still lead to scan neighbours by its old place,
# which slowed them by 0.6 to 0.8 ns on this estimate. The chains are
# stitched again by location behind the tree, so those links are cut while
# the spur is sized and joined again after.
set scan_links {}
foreach inst $divider {
    foreach term [[output_net $inst] getITerms] {
        if {![$term isOutputSignal] && [$term getInst] ni $divider_cells} {
            lappend scan_links [list $term [$term getNet]]
            $term disconnect
        }
    }
}

set hclk_branch [sinks_below [output_net $hclk_mux]]
set hclk_below  [expr {[mean_arrival $hclk_branch capture_slow]
                       - [clock_arrival "[$hclk_mux getName]/A1" capture_slow]}]
set hclk_input  "[$hclk_mux getName]/A0"
set first_pin   "[[lindex $divider 0] getName]/CLK"

set held [$tap_net isDoNotTouch]
$tap_net setDoNotTouch 0
foreach term $divider_pins {
    $term connect $tap_net
}
estimate_parasitics -placement
set divider_delay [expr {[clock_arrival $hclk_input capture_slow] - [clock_arrival $first_pin capture_slow]}]
set before [expr {[clock_arrival $hclk_input capture_slow] + $hclk_below}]
foreach term $divider_pins {
    $term disconnect
}
$tap_net setDoNotTouch $held

lassign [[lindex $divider_pins 0] getAvgXY] found pin_x pin_y
set pin_x  [expr {double($pin_x) / $dbu}]
set pin_y  [expr {double($pin_y) / $dbu}]
set choice [spur_choice $pin_x $pin_y [expr {$divider_delay + $hclk_below}]]
lassign $choice best from_net - - - count
set spur   [lay_spur $divider_pins $pin_x $pin_y $choice clk_divider_spur]
set after  [expr {[clock_arrival $hclk_input capture_slow] + $hclk_below}]
set added 0
while {$after < $core_mean - $stage_delay / 2 && $added < $spur_extra_stages} {
    lappend spur [spur_end $divider_pins clk_divider_spur_end $added]
    set after [expr {[clock_arrival $hclk_input capture_slow] + $hclk_below}]
    incr added
    incr count
}
foreach inst $spur {
    $inst setDoNotTouch 1
}
foreach link $scan_links {
    lassign $link term net
    $term connect $net
}
estimate_parasitics -placement
puts $balance_report [format "%-40s %9.3f %9.3f %9.3f %9.3f %6d %s" [[lindex $divider 0] getName] $core_mean $before $best $after $count [$from_net getName]]
close $balance_report

# ----------------------------------------------------------------------------
# Macro lead
# ----------------------------------------------------------------------------
# The macros' input hold is about 1 ns at the slow corner. Each macro's clock
# pins are lifted until they run ahead of the registers that write and read
# the macro by the planned lead, plus the margin that extraction takes back.
proc macro_registers {macro} {
    set pins {}
    foreach term [$macro getITerms] {
        set name [[$term getMTerm] getName]
        set net  [$term getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        foreach other [$net getITerms] {
            set inst [$other getInst]
            if {$inst eq $macro || [$inst findITerm CLK] eq "NULL"} {
                continue
            }
            if {[string match A_DOUT* $name] || [$other isOutputSignal]} {
                lappend pins "[$inst getName]/CLK"
            }
        }
    }
    lsort -unique $pins
}

proc macro_lead {macro registers} {
    set own [clock_arrival "[$macro getName]/A_CLK" func_slow]
    set mean [mean_arrival $registers func_slow]
    if {$own eq "" || $mean eq ""} {
        return ""
    }
    expr {$mean - $own}
}

# A lift of two levels can overshoot the lead. A small buffer in front of
# the macro's clock pins then takes part of it back.
proc trim {macro index} {
    global trim_buffer
    set block  [ord::get_db_block]
    set pins   [list [$macro findITerm A_CLK] [$macro findITerm A_BIST_CLK]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $trim_buffer] clk_lead_trim_$index]
    set net    [odb::dbNet_create $block clk_lead_trim_net_$index]
    $net setSigType CLOCK
    [$buffer findITerm A] connect [[lindex $pins 0] getNet]
    [$buffer findITerm X] connect $net
    foreach pin $pins {
        $pin disconnect
        $pin connect $net
    }
    lassign [[lindex $pins 0] getAvgXY] found x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    global_connect
    estimate_parasitics -placement
}

# A lift gains one level of the tree, 0.11 to 0.25 ns on this estimate, more
# than the window is wide, and the macros are the earliest sinks, so a lift
# past the window's minimum goes straight into the skew. A lift is taken only
# where it brings the lead nearer the minimum. Its gain is read ahead from the
# arrival at the leaf buffer's input, which is where the lift takes the pins.
proc lift_gain {macro} {
    set pin    "[$macro getName]/A_CLK"
    set driver [driver_of [[$macro findITerm A_CLK] getNet]]
    if {$driver eq "" || [$driver findITerm A] eq "NULL"} {
        return ""
    }
    set now   [clock_arrival $pin func_slow]
    set above [clock_arrival "[$driver getName]/A" func_slow]
    if {$now eq "" || $above eq ""} {
        return ""
    }
    expr {$now - $above}
}

set lead_report [open $flow_dir/cts/macro_lead.txt w]
puts $lead_report [format "%-56s %8s %8s %6s %6s" macro lead_ns before lifts trims]
set trim_count 0
foreach macro $placed_macros {
    set registers  [macro_registers $macro]
    set clock_pins [list [$macro findITerm A_CLK] [$macro findITerm A_BIST_CLK]]
    set before [macro_lead $macro $registers]
    set lead   $before
    set lifts  0
    while {$lead ne "" && $lead < $macro_lead_min + $macro_lead_margin && $lifts < $macro_lift_levels} {
        set gain [lift_gain $macro]
        if {$gain ne "" && $lead + $gain - $macro_lead_min > $macro_lead_min - $lead} {
            break
        }
        if {![lift $clock_pins]} {
            break
        }
        set lead [macro_lead $macro $registers]
        incr lifts
    }
    set trims 0
    while {$lead ne "" && $lead > $macro_lead_max + $macro_lead_margin && $trims < 2} {
        trim $macro [incr trim_count]
        set lead [macro_lead $macro $registers]
        incr trims
    }
    puts $lead_report [format "%-56s %8.3f %8.3f %6d %6d" [$macro getName] $lead $before $lifts $trims]
}
close $lead_report

# ----------------------------------------------------------------------------
# Late gated banks
# ----------------------------------------------------------------------------
# The tree builder balances a gate's pin with the latency of the tree behind
# it, but a bank can still end well after the other registers: the
# record writer's output shifter ran 0.23 ns late in R24, which went
# straight into the skew. The clock pin of such a gate is lifted up the tree
# like a macro's, until its bank is within the limit of the core mean.
set core_mean [mean_arrival [every_nth [sinks_below $tap_net] 25] func_slow]
set gate_report [open $flow_dir/cts/gated_banks.txt w]
puts $gate_report [format "%-56s %8s %8s %6s" gate late_ns before lifts]
foreach gate [$block getInsts] {
    if {![is_clock_gate $gate]} {
        continue
    }
    set bank [every_nth [sinks_below [output_net $gate]] 4]
    set late [mean_arrival $bank func_slow]
    if {$late eq ""} {
        continue
    }
    set late   [expr {$late - $core_mean}]
    set before $late
    set lifts  0
    while {$late > $gate_late_limit && $lifts < 3 && [lift [list [$gate findITerm CLK]]]} {
        set late [expr {[mean_arrival $bank func_slow] - $core_mean}]
        incr lifts
    }
    if {$lifts || $before > $gate_late_limit} {
        puts $gate_report [format "%-56s %8.3f %8.3f %6d" [$gate getName] $late $before $lifts]
    }
}
close $gate_report

# ----------------------------------------------------------------------------
# Legalize and report
# ----------------------------------------------------------------------------
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -digits 3 > $flow_dir/cts/latency.txt
report_clock_skew -digits 3 > $flow_dir/cts/skew.txt
source flow/report.tcl
report_stage $flow_dir/cts

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/cts/$top.odb
write_def $flow_dir/cts/$top.def
