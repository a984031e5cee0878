# ============================================================================
# scan_order.tcl
# Scan chain order and stitch on the current placement
# ============================================================================

# Sourced by the stitch and rescan stages with block, db, dbu and
# chain_listing set, and with every scan data pin and tail buffer input open.

# ----------------------------------------------------------------------------
# Chain ends and flops
# ----------------------------------------------------------------------------
# The nodes are the flops, then the scan-in pad of each chain, then its tail
# buffer. The rank orders the clock trees along a chain (sample 0, core 1,
# host 2), so that a chain changes tree at most twice.
set nodes    {}
set scan_x   {}
set scan_y   {}
set out_pins {}
set whole    {}
set ranks    {}
set may_end  {}
set trees    {}
set crowded  {}

proc pins_of {net} {
    set points {}
    if {$net ne "NULL"} {
        foreach term [$net getITerms] {
            lassign [$term getAvgXY] found x y
            if {$found} {
                lappend points $x $y
            }
        }
    }
    return $points
}

# Nets whose loads are all buffers or inverters
proc buffers_only {net} {
    if {$net eq "NULL"} {
        return 1
    }
    foreach term [$net getITerms] {
        if {![$term isOutputSignal] && !([[$term getMTerm] getName] eq "A"
            && [regexp {^sg13g2_(buf|inv|dlygate)} [[[$term getInst] getMaster] getName]])} {
            return 0
        }
    }
    return 1
}

# Flops
foreach inst [$block getInsts] {
    if {![string match $scan_flops [[$inst getMaster] getName]]} {
        continue
    }
    set tree   [clock_root [[$inst findITerm CLK] getNet]]
    set output [$inst findITerm Q]
    lassign [[$inst findITerm SCD] getAvgXY] found x y
    lassign [$output getAvgXY] found q_x q_y
    lappend nodes    $inst
    lappend scan_x   $x
    lappend scan_y   $y
    lappend out_pins [concat $q_x $q_y [pins_of [$output getNet]]]
    lappend whole    [buffers_only [$output getNet]]
    lappend ranks    [expr {[string match *u_smp_clk_mux* $tree] ? 0 : [string match *u_hclk_mux* $tree] ? 2 : 1}]
    lappend may_end  [expr {[string match *u_hclk_mux* $tree] && ![string match *stage1 [[$output getNet] getName]]}]
    lappend trees    $tree
    lappend crowded  [expr {[info exists price_crowded] && [$output getNet] ne "NULL"
                            && [llength [[$output getNet] getITerms]] > $fanout_limit}]
}
set flop_count [llength $nodes]

# The tail buffers are found by name, each with the number of its chain.
set tails {}
foreach inst [$block getInsts] {
    if {[regexp {scan_tail(?:_|\\?\[)(\d+)} [$inst getName] -> number]
        && [string match *.u_cell [$inst getName]]} {
        dict set tails $number $inst
    }
}
if {[dict size $tails] != $scan_chains} {
    error "scan order: found [dict size $tails] scan tail buffers for $scan_chains chains"
}

# Pads
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pin [[$block findInst u_pad_smp_data_$chain] findITerm p2c]
    lassign [$pin getAvgXY] found x y
    lappend nodes    [$pin getInst]
    lappend scan_x   $x
    lappend scan_y   $y
    lappend out_pins [pins_of [$pin getNet]]
    lappend whole    0
    lappend ranks    -1
    lappend may_end  0
    lappend trees    ""
    lappend crowded  0
}

# Tails
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set tail [dict get $tails $chain]
    lassign [[$tail findITerm A] getAvgXY] found x y
    lappend nodes    $tail
    lappend scan_x   $x
    lappend scan_y   $y
    lappend out_pins {}
    lappend whole    0
    lappend ranks    3
    lappend may_end  0
    lappend trees    ""
    lappend crowded  0
}
set pad_first  $flop_count
set tail_first [expr {$flop_count + $scan_chains}]
set node_count [llength $nodes]

# ----------------------------------------------------------------------------
# Link cost
# ----------------------------------------------------------------------------
# A link costs what the scan wirelength figure counts for it. On a net that
# also feeds logic, that is the distance from the scan pin to the nearest
# pin of the net. A net that feeds only buffers counts whole, as its half
# perimeter. A change of tree costs the distance from the launching flop
# plus the lockup latch. Links against the tree order, from a pad straight
# to a tail, or into a tail from a flop off the host tree or from a
# synchronizer's first stage are barred. Where the caller sets
# price_crowded, a link from an output net that already drives fanout_limit
# pins also pays for the buffer that repair would put on it.
set barred       1000000000
set latch_cost   [expr {10 * $dbu}]
set crowded_cost [expr {100 * $dbu}]

proc link_cost {from to} {
    global link
    if {[info exists link($from,$to)]} {
        return $link($from,$to)
    }
    global ranks scan_x scan_y out_pins whole may_end barred latch_cost crowded crowded_cost
    set from_rank [lindex $ranks $from]
    set to_rank   [lindex $ranks $to]
    set x    [lindex $scan_x $to]
    set y    [lindex $scan_y $to]
    set pins [lindex $out_pins $from]
    if {$to_rank < $from_rank || ($to_rank == 3 && ![lindex $may_end $from])} {
        set cost $barred
    } elseif {$from_rank >= 0 && $to_rank < 3 && $to_rank > $from_rank} {
        lassign $pins q_x q_y
        set cost [expr {abs($q_x - $x) + abs($q_y - $y) + $latch_cost}]
    } elseif {[lindex $whole $from]} {
        set low_x  $x
        set high_x $x
        set low_y  $y
        set high_y $y
        foreach {pin_x pin_y} $pins {
            set low_x  [expr {min($low_x, $pin_x)}]
            set high_x [expr {max($high_x, $pin_x)}]
            set low_y  [expr {min($low_y, $pin_y)}]
            set high_y [expr {max($high_y, $pin_y)}]
        }
        set cost [expr {$high_x - $low_x + $high_y - $low_y}]
    } else {
        set cost $barred
        foreach {pin_x pin_y} $pins {
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
            if {$distance < $cost} {
                set cost $distance
            }
        }
    }
    if {[lindex $crowded $from] && $cost < $barred} {
        incr cost $crowded_cost
    }
    set link($from,$to) $cost
}

# ----------------------------------------------------------------------------
# Near links
# ----------------------------------------------------------------------------
# The searches below try only the cheapest links into each flop and tail,
# found through a grid of output-net pins, and the same links seen from their
# sources.
set grid_step  [expr {30 * $dbu}]
set near_count 16

for {set node 0} {$node < $tail_first} {incr node} {
    foreach {x y} [lindex $out_pins $node] {
        lappend grid([expr {$x / $grid_step}],[expr {$y / $grid_step}]) $node
    }
}

proc nearest_sources {node reach} {
    global grid grid_step scan_x scan_y near_count barred
    set column [expr {[lindex $scan_x $node] / $grid_step}]
    set row    [expr {[lindex $scan_y $node] / $grid_step}]
    set seen   {}
    for {set i -$reach} {$i <= $reach} {incr i} {
        for {set j -$reach} {$j <= $reach} {incr j} {
            set key [expr {$column + $i}],[expr {$row + $j}]
            if {[info exists grid($key)]} {
                foreach source $grid($key) {
                    dict set seen $source 1
                }
            }
        }
    }
    dict unset seen $node
    set found {}
    foreach source [dict keys $seen] {
        set cost [link_cost $source $node]
        if {$cost < $barred} {
            lappend found [list $source $cost]
        }
    }
    return [lrange [lsort -integer -index 1 $found] 0 [expr {$near_count - 1}]]
}

for {set node 0} {$node < $node_count} {incr node} {
    set before($node) {}
    set after($node)  {}
}
for {set node 0} {$node < $node_count} {incr node} {
    if {$node >= $pad_first && $node < $tail_first} {
        continue
    }
    set reach 1
    set found [nearest_sources $node $reach]
    while {[llength $found] < $near_count && $reach < 4} {
        incr reach
        set found [nearest_sources $node $reach]
    }
    foreach entry $found {
        set source [lindex $entry 0]
        lappend before($node) $source
        lappend after($source) $node
    }
}

# ----------------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------------
# order(c) lists the pad, the flops and the tail of chain c. Positions and
# the running link costs, forward and backward, are renewed from an index
# on. The backward sum prices a reversed stretch without walking it.
proc refresh {chain start} {
    global order position chain_of forward backward
    set list $order($chain)
    if {$start < 1} {
        set start  1
        set ahead  {0}
        set behind {0}
        lset position [lindex $list 0] 0
        lset chain_of [lindex $list 0] $chain
    } else {
        set ahead  [lrange $forward($chain) 0 [expr {$start - 1}]]
        set behind [lrange $backward($chain) 0 [expr {$start - 1}]]
    }
    set previous [lindex $list [expr {$start - 1}]]
    foreach node [lrange $list $start end] {
        lset position $node $start
        lset chain_of $node $chain
        lappend ahead  [expr {[lindex $ahead end] + [link_cost $previous $node]}]
        lappend behind [expr {[lindex $behind end] + [link_cost $node $previous]}]
        set previous $node
        incr start
    }
    set forward($chain)  $ahead
    set backward($chain) $behind
}

# Greedy start. Near links within one tree are taken cheapest first, as long
# as no flop gets a second link in or out and no loop closes. The pieces are
# then joined from the pad, tree by tree, each time to the nearest piece that
# starts within sweep_window of the westernmost one left, so that the chain
# sweeps east instead of leaving pieces behind.
proc greedy_order {chain members} {
    global order ranks scan_x before pad_first tail_first sweep_window
    set links {}
    foreach node $members {
        set member($node)   1
        set first_of($node) $node
        set last_of($node)  $node
    }
    foreach node $members {
        foreach source $before($node) {
            if {[info exists member($source)] && [lindex $ranks $source] == [lindex $ranks $node]} {
                lappend links [list $source $node [link_cost $source $node]]
            }
        }
    }
    foreach entry [lsort -integer -index 2 $links] {
        lassign $entry source node
        if {[info exists next($source)] || [info exists previous($node)] || $first_of($source) == $node} {
            continue
        }
        set first $first_of($source)
        set last  $last_of($node)
        set next($source)   $node
        set previous($node) $source
        set last_of($first) $last
        set first_of($last) $first
    }

    set pieces {}
    foreach node $members {
        if {![info exists previous($node)]} {
            lappend pieces $node
        }
    }
    set current [expr {$pad_first + $chain}]
    set list    [list $current]
    while {[llength $pieces]} {
        set rank 3
        foreach first $pieces {
            set rank [expr {min($rank, [lindex $ranks $first])}]
        }
        set west ""
        foreach first $pieces {
            if {[lindex $ranks $first] == $rank && ($west eq "" || [lindex $scan_x $first] < $west)} {
                set west [lindex $scan_x $first]
            }
        }
        set best ""
        foreach first $pieces {
            if {[lindex $ranks $first] != $rank || [lindex $scan_x $first] > $west + $sweep_window} {
                continue
            }
            set cost [link_cost $current $first]
            if {$best eq "" || $cost < $best_cost} {
                set best      $first
                set best_cost $cost
            }
        }
        set index  [lsearch -exact $pieces $best]
        set pieces [lreplace $pieces $index $index]
        for {set node $best} {1} {set node $next($node)} {
            lappend list $node
            if {![info exists next($node)]} {
                break
            }
        }
        set current $node
    }
    lappend list [expr {$tail_first + $chain}]
    set order($chain) $list
    refresh $chain 0
}

# ----------------------------------------------------------------------------
# Local search
# ----------------------------------------------------------------------------
# Three moves are tried from a flop, along near links only:
# - one to three flops from it move elsewhere, either way round, in the same
#   chain or in another one within the size bounds (Or-opt)
# - the stretch behind it moves elsewhere in the chain (3-opt)
# - a stretch beside it is reversed (2-opt)
# The best gain is taken, and the flops beside the changed links are tried
# again. A link and its reverse seldom cost the same, because the scan pin
# lies at the west end of a flop and its output at the east end.
proc try_moves {node low high} {
    global order position chain_of forward backward before after
    set chain [lindex $chain_of $node]
    set list  $order($chain)
    set size  [llength $list]
    set i     [lindex $position $node]
    set best_delta 0
    set best  {}

    # Short stretch
    set inside  0
    set reverse 0
    for {set count 1} {$count <= 3} {incr count} {
        set j [expr {$i + $count - 1}]
        if {$j > $size - 2} {
            break
        }
        set last [lindex $list $j]
        if {$count > 1} {
            set inner   [lindex $list [expr {$j - 1}]]
            set inside  [expr {$inside + [link_cost $inner $last]}]
            set reverse [expr {$reverse + [link_cost $last $inner]}]
        }
        set previous  [lindex $list [expr {$i - 1}]]
        set following [lindex $list [expr {$j + 1}]]
        set gain [expr {[link_cost $previous $node] + [link_cost $last $following]
                        - [link_cost $previous $following]}]

        # Kinds 0 and 1 name the node to follow, kinds 2 and 3 the node to
        # precede. Odd kinds insert the stretch reversed.
        set places {}
        foreach x $before($node) {
            lappend places $x 0
        }
        foreach x $before($last) {
            lappend places $x 1
        }
        foreach y $after($last) {
            lappend places $y 2
        }
        foreach y $after($node) {
            lappend places $y 3
        }
        foreach {x kind} $places {
            if {$kind >= 2} {
                set y          $x
                set y_position [lindex $position $y]
                if {$y_position == 0
                    || ([lindex $chain_of $y] == $chain && $y_position >= $i && $y_position <= $j)} {
                    continue
                }
                set y_list $order([lindex $chain_of $y])
                set x [expr {$y == $following ? $previous : [lindex $y_list [expr {$y_position - 1}]]}]
            }
            set turned     [expr {$kind % 2}]
            set x_chain    [lindex $chain_of $x]
            set x_position [lindex $position $x]
            set x_list     $order($x_chain)
            if {$x_position == [llength $x_list] - 1
                || ($x_chain == $chain && $x_position >= $i && $x_position <= $j)
                || ($x == $previous && !$turned)} {
                continue
            }
            if {$x_chain != $chain
                && ([llength $x_list] - 2 + $count > $high || $size - 2 - $count < $low)} {
                continue
            }
            set y [expr {$x == $previous ? $following : [lindex $x_list [expr {$x_position + 1}]]}]
            if {$turned} {
                set delta [expr {[link_cost $x $last] + [link_cost $node $y] - [link_cost $x $y]
                                 + $reverse - $inside - $gain}]
            } else {
                set delta [expr {[link_cost $x $node] + [link_cost $last $y] - [link_cost $x $y] - $gain}]
            }
            if {$delta < $best_delta} {
                set best_delta $delta
                set best [list stretch $count $x $turned $y]
            }
        }
    }

    # Stretch behind the flop
    foreach far $after($node) {
        set j [lindex $position $far]
        if {[lindex $chain_of $far] != $chain || $j <= $i + 1} {
            continue
        }
        set first [lindex $list [expr {$i + 1}]]
        set last  [lindex $list [expr {$j - 1}]]
        set gain  [expr {[link_cost $node $first] + [link_cost $last $far] - [link_cost $node $far]}]
        set places {}
        foreach x $before($first) {
            lappend places $x [lindex $position $x]
        }
        foreach y $after($last) {
            lappend places $y [expr {[lindex $position $y] - 1}]
        }
        foreach {other k} $places {
            if {[lindex $chain_of $other] != $chain || $k < 0 || $k > $size - 2 || ($k >= $i && $k < $j)} {
                continue
            }
            set x [lindex $list $k]
            set y [lindex $list [expr {$k + 1}]]
            set delta [expr {[link_cost $x $first] + [link_cost $last $y] - [link_cost $x $y] - $gain}]
            if {$delta < $best_delta} {
                set best_delta $delta
                set best [list shift [expr {$i + 1}] [expr {$j - 1}] $k]
            }
        }
    }

    # Reversed stretch
    set ahead  $forward($chain)
    set behind $backward($chain)
    set spans  {}
    foreach other $after($node) {
        set k [lindex $position $other]
        if {[lindex $chain_of $other] == $chain && $k > $i + 1} {
            lappend spans [expr {$i + 1}] $k $i [expr {$k - 1}]
        }
    }
    foreach other $before($node) {
        set k [lindex $position $other]
        if {[lindex $chain_of $other] == $chain && $k < $i - 1} {
            lappend spans [expr {$k + 1}] $i $k [expr {$i - 1}]
        }
    }
    foreach {left right} $spans {
        if {$left < 1 || $right > $size - 2 || $left >= $right} {
            continue
        }
        set outer_left  [lindex $list [expr {$left - 1}]]
        set outer_right [lindex $list [expr {$right + 1}]]
        set first [lindex $list $left]
        set last  [lindex $list $right]
        set delta [expr {[link_cost $outer_left $last] + [link_cost $first $outer_right]
                         - [link_cost $outer_left $first] - [link_cost $last $outer_right]
                         + [lindex $behind $right] - [lindex $behind $left]
                         - [lindex $ahead $right] + [lindex $ahead $left]}]
        if {$delta < $best_delta} {
            set best_delta $delta
            set best [list span $left $right]
        }
    }

    # Best move
    switch [lindex $best 0] {
        "" {
            return {}
        }
        span {
            lassign $best kind left right
            set touched [concat [lrange $list [expr {$left - 1}] $left] [lrange $list $right [expr {$right + 1}]]]
            set order($chain) [lreplace $list $left $right {*}[lreverse [lrange $list $left $right]]]
            refresh $chain $left
            return $touched
        }
        shift {
            lassign $best kind left right k
            set stretch [lrange $list $left $right]
            set touched [list $node [lindex $list $left] [lindex $list $right] \
                             [lindex $list [expr {$right + 1}]] [lindex $list $k] [lindex $list [expr {$k + 1}]]]
            set list [lreplace $list $left $right]
            if {$k > $right} {
                incr k [expr {$left - $right - 1}]
            }
            set order($chain) [linsert $list [expr {$k + 1}] {*}$stretch]
            refresh $chain [expr {min($left, $k + 1)}]
            return $touched
        }
    }
    lassign $best kind count x turned y
    set j       [expr {$i + $count - 1}]
    set stretch [lrange $list $i $j]
    set touched [list [lindex $list [expr {$i - 1}]] [lindex $list [expr {$j + 1}]] $x $y {*}$stretch]
    if {$turned} {
        set stretch [lreverse $stretch]
    }
    set x_chain [lindex $chain_of $x]
    set order($chain) [lreplace $list $i $j]
    if {$x_chain == $chain} {
        set at [lindex $position $x]
        if {$at > $i} {
            incr at -$count
        }
        set order($chain) [linsert $order($chain) [expr {$at + 1}] {*}$stretch]
        refresh $chain [expr {min($i, $at + 1)}]
    } else {
        refresh $chain $i
        set at [expr {[lindex $position $x] + 1}]
        set order($x_chain) [linsert $order($x_chain) $at {*}$stretch]
        refresh $x_chain $at
    }
    return $touched
}

# Moves until none gains, from the given flops or from all of them. Flops
# change chains only while the sizes stay within low and high.
proc improve {low high {start {}}} {
    global order scan_chains flop_count
    if {$start eq ""} {
        for {set chain 0} {$chain < $scan_chains} {incr chain} {
            lappend start {*}[lrange $order($chain) 1 end-1]
        }
    }
    set queue {}
    foreach node $start {
        if {$node < $flop_count && ![info exists waiting($node)]} {
            lappend queue $node
            set waiting($node) 1
        }
    }
    set head 0
    while {$head < [llength $queue]} {
        set node [lindex $queue $head]
        incr head
        unset waiting($node)
        foreach touched [try_moves $node $low $high] {
            if {$touched < $flop_count && ![info exists waiting($touched)]} {
                set waiting($touched) 1
                lappend queue $touched
            }
        }
        if {$head > 20000} {
            set queue [lrange $queue $head end]
            set head  0
        }
    }
}

# Cheapest single flop from one chain into another. Where no near link joins
# the two chains, the nearest pair of scan pins decides.
proc move_one {from to} {
    global order position chain_of before after scan_x scan_y
    set list $order($from)
    set best ""
    for {set i 1} {$i < [llength $list] - 1} {incr i} {
        set node [lindex $list $i]
        set previous  [lindex $list [expr {$i - 1}]]
        set following [lindex $list [expr {$i + 1}]]
        set gain [expr {[link_cost $previous $node] + [link_cost $node $following]
                        - [link_cost $previous $following]}]
        set places {}
        foreach x $before($node) {
            if {[lindex $chain_of $x] == $to && [lindex $position $x] < [llength $order($to)] - 1} {
                lappend places $x
            }
        }
        foreach y $after($node) {
            if {[lindex $chain_of $y] == $to && [lindex $position $y] > 0} {
                lappend places [lindex $order($to) [expr {[lindex $position $y] - 1}]]
            }
        }
        foreach x $places {
            set y [lindex $order($to) [expr {[lindex $position $x] + 1}]]
            set delta [expr {[link_cost $x $node] + [link_cost $node $y] - [link_cost $x $y] - $gain}]
            if {$best eq "" || $delta < $best_delta} {
                set best       [list $i $x]
                set best_delta $delta
            }
        }
    }
    if {$best eq ""} {
        foreach node [lrange $list 1 end-1] {
            foreach x [lrange $order($to) 0 end-1] {
                set distance [expr {abs([lindex $scan_x $node] - [lindex $scan_x $x])
                                    + abs([lindex $scan_y $node] - [lindex $scan_y $x])}]
                if {$best eq "" || $distance < $best_delta} {
                    set best       [list [lindex $position $node] $x]
                    set best_delta $distance
                }
            }
        }
    }
    lassign $best i x
    set order($from) [lreplace $list $i $i]
    refresh $from $i
    set at [expr {[lindex $position $x] + 1}]
    set order($to) [linsert $order($to) $at [lindex $list $i]]
    refresh $to $at
}

# Kicks. Two neighbouring stretches of up to 30 flops swap places, mostly
# where a link is dear, and the chain is improved around the cuts. The
# result stays unless it costs more.
proc shake {chain kicks} {
    global order forward
    for {set kick 0} {$kick < $kicks} {incr kick} {
        set list  $order($chain)
        set size  [llength $list]
        set ahead $forward($chain)
        set first [expr {1 + int(rand() * ($size - 3))}]
        for {set draw 1} {$draw < 4} {incr draw} {
            set other [expr {1 + int(rand() * ($size - 3))}]
            if {[lindex $ahead $other] - [lindex $ahead [expr {$other - 1}]]
                > [lindex $ahead $first] - [lindex $ahead [expr {$first - 1}]]} {
                set first $other
            }
        }
        set cut  [expr {$first + 1 + int(rand() * 30)}]
        set last [expr {$cut + 1 + int(rand() * 30)}]
        if {$last > $size - 1} {
            continue
        }
        set cost [lindex $ahead end]
        set order($chain) [concat [lrange $list 0 [expr {$first - 1}]] [lrange $list $cut [expr {$last - 1}]] \
                               [lrange $list $first [expr {$cut - 1}]] [lrange $list $last end]]
        refresh $chain $first
        set ends {}
        foreach index [list [expr {$first - 1}] $first [expr {$first + $last - $cut - 1}] \
                           [expr {$first + $last - $cut}] [expr {$last - 1}] $last] {
            lappend ends [lindex $order($chain) $index]
        }

        # Bounds that no trade between chains can meet
        improve 1 0 $ends
        if {[lindex $forward($chain) end] > $cost} {
            set order($chain) $list
            refresh $chain 0
        }
    }
}

proc total_cost {} {
    global forward scan_chains
    set total 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        incr total [lindex $forward($chain) end]
    }
    return $total
}

# ----------------------------------------------------------------------------
# Order the chains
# ----------------------------------------------------------------------------
# The flops are cut into equal bands by height, chain 0 at the bottom as the
# pads stand, and each band gets a greedy start. Where the caller gives the
# chains of an earlier stitch as flop names in chain_start, they are the
# start instead, so that the search can only gain on them. The first search
# lets flops change chains within chain_slack. The sizes are then evened out
# between neighbouring chains, searched again within one flop, and kicked.
# The kicks are seeded, so that a rerun gives the same chains.
set started      [clock milliseconds]
set sweep_window [expr {150 * $dbu}]
set position     [lrepeat $node_count 0]
set chain_of     [lrepeat $node_count 0]

if {[info exists chain_start]} {
    for {set node 0} {$node < $flop_count} {incr node} {
        set node_of([[lindex $nodes $node] getName]) $node
    }
    set listed 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set order($chain) [list [expr {$pad_first + $chain}]]
        foreach name [lindex $chain_start $chain] {
            lappend order($chain) $node_of($name)
            incr listed
        }
        lappend order($chain) [expr {$tail_first + $chain}]
        refresh $chain 0
    }
    if {$listed != $flop_count} {
        error "scan order: the earlier chains hold $listed of $flop_count scan flops"
    }
    puts [format "Scan order: %.0f um for the earlier chains" [expr {double([total_cost]) / $dbu}]]
} else {
    set by_height {}
    for {set node 0} {$node < $flop_count} {incr node} {
        lappend by_height [list $node [lindex $scan_y $node]]
    }
    set by_height [lsort -integer -index 1 $by_height]
    set start 0
    for {set chain 0} {$chain < $scan_chains} {incr chain} {
        set end [expr {($chain + 1) * $flop_count / $scan_chains}]
        set members {}
        foreach entry [lrange $by_height $start [expr {$end - 1}]] {
            lappend members [lindex $entry 0]
        }
        greedy_order $chain $members
        set start $end
    }
    puts [format "Scan order: %.0f um at the greedy start" [expr {double([total_cost]) / $dbu}]]
}

set chain_slack 100
set fewest      [expr {$flop_count / $scan_chains}]
set most        [expr {($flop_count + $scan_chains - 1) / $scan_chains}]
improve [expr {$fewest - $chain_slack}] [expr {$most + $chain_slack}]
puts [format "Scan order: %.0f um with free chain sizes" [expr {double([total_cost]) / $dbu}]]

# Balance, the longest chains keeping the odd flops
set sizes {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    lappend sizes [list $chain [expr {[llength $order($chain)] - 2}]]
}
set targets [lrepeat $scan_chains $fewest]
set odd [expr {$flop_count % $scan_chains}]
foreach entry [lrange [lsort -integer -decreasing -index 1 $sizes] 0 [expr {$odd - 1}]] {
    lset targets [lindex $entry 0] $most
}
for {set chain 0} {$chain < $scan_chains - 1} {incr chain} {
    set neighbour [expr {$chain + 1}]
    set surplus   [expr {[llength $order($chain)] - 2 - [lindex $targets $chain]}]
    for {} {$surplus > 0} {incr surplus -1} {
        move_one $chain $neighbour
    }
    for {} {$surplus < 0} {incr surplus} {
        move_one $neighbour $chain
    }
}
improve $fewest $most
puts [format "Scan order: %.0f um with balanced chains" [expr {double([total_cost]) / $dbu}]]

set kicks 500
expr {srand(1)}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    shake $chain $kicks
}
puts [format "Scan order: %.0f um estimated after kicks, in %.0f s" \
    [expr {double([total_cost]) / $dbu}] [expr {([clock milliseconds] - $started) / 1000.0}]]

# Barred links and tree changes
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    if {[lindex $forward($chain) end] >= $barred} {
        error "scan order: chain $chain breaks the tree order, or ends off the host tree or on a synchronizer's first stage"
    }
    set band    {}
    set changes 0
    foreach node [lrange $order($chain) 1 end-1] {
        set tree [lindex $trees $node]
        if {[llength $band] && $tree ne [lindex $band end 1]} {
            incr changes
        }
        lappend band [list [lindex $nodes $node] $tree]
    }
    if {$changes > 2} {
        error "scan order: chain $chain changes clock tree $changes times"
    }
    lappend chains $band
}

# ----------------------------------------------------------------------------
# Free sites for lockup latches
# ----------------------------------------------------------------------------
# Each latch and its tie cell take the nearest free sites in a row next to
# the launching flop. The legalizer must find nothing to do, because once a
# cell overlaps it places hundreds of others again, the read registers among
# them, and the links priced above no longer hold.
set latch_master [$db findMaster $lockup_latch]
set tie_master   [$db findMaster sg13g2_tiehi]
set latch_width  [$latch_master getWidth]
set tie_width    [$tie_master getWidth]
set site_width   [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height   [[[lindex [$block getRows] 0] getSite] getHeight]

foreach row [$block getRows] {
    set box [$row getBBox]
    lappend segments([$box yMin]) [list [$box xMin] [$box xMax] [$row getOrient]]
}
foreach inst [$block getInsts] {
    if {[string match CORE* [[$inst getMaster] getType]] && [$inst isPlaced]} {
        set box [$inst getBBox]
        lappend taken([$box yMin]) [list [$box xMin] [$box xMax]]
    }
}
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        continue
    }
    set box [$blockage getBBox]
    foreach y [array names segments] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

# Nearest free stretch of a row, as {x y orientation}, leaving no gap of a
# single site
proc free_spot {x y width} {
    global segments taken site_width
    set rows {}
    foreach row_y [array names segments] {
        lappend rows [list $row_y [expr {abs($row_y - $y)}]]
    }
    set best ""
    foreach entry [lsort -integer -index 1 $rows] {
        lassign $entry row_y distance
        if {$best ne "" && $distance >= $best_cost} {
            break
        }
        set used [expr {[info exists taken($row_y)] ? [lsort -integer -index 0 $taken($row_y)] : {}}]
        foreach segment $segments($row_y) {
            lassign $segment low high orient
            set start $low
            foreach interval [concat $used [list [list $high $high]]] {
                lassign $interval from to
                set end [expr {min($from, $high)}]
                if {$end - $start >= $width} {
                    set aligned [expr {$low + round(double($x - $low) / $site_width) * $site_width}]
                    set wanted  [expr {max($start, min($aligned, $end - $width))}]
                    foreach spot [list $wanted $start [expr {$end - $width}]] {
                        if {$spot - $start == $site_width || $end - $spot - $width == $site_width} {
                            continue
                        }
                        set cost [expr {abs($spot - $x) + $distance}]
                        if {$best eq "" || $cost < $best_cost} {
                            set best      [list $spot $row_y $orient]
                            set best_cost $cost
                        }
                    }
                }
                set start [expr {max($start, $to)}]
                if {$start >= $high} {
                    break
                }
            }
        }
    }
    return $best
}

proc place_at {inst x y orient} {
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------
# Where a chain passes from one clock tree to another, a lockup latch that is
# open while the launching clock is low holds the data for half a cycle.
file mkdir [file dirname $chain_listing]
set listing [open $chain_listing w]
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
        lassign $flop inst tree
        if {$previous ne "" && $tree ne [lindex $previous 1]} {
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
            lassign [free_spot $launch_x $launch_y [expr {$latch_width + $tie_width}]] spot_x spot_y orient
            place_at $latch $spot_x $spot_y $orient
            place_at $tie [expr {$spot_x + $latch_width}] $spot_y $orient
            lappend taken($spot_y) [list $spot_x [expr {$spot_x + $latch_width + $tie_width}]]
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
