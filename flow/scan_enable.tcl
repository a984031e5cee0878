# ============================================================================
# scan_enable.tcl
# Scan enable buffer tree along its sinks
# ============================================================================

# Sourced by a layout stage with block, db and dbu set. scan_en is held
# constant in every mode, so its tree is built for wire, fanout and slew
# alone. The sinks are joined by a spanning tree grown from the pad, and a
# buffer goes wherever the pins or the wire below a point of the tree reach
# their limit, so that the nets follow the spanning tree.

# ----------------------------------------------------------------------------
# Sinks
# ----------------------------------------------------------------------------
# The old tree is followed from the pad through buffers, inverters and delay
# cells, which are removed. A sink behind an odd number of inverters takes
# the inverted enable.
proc enable_output {inst} {
    set master [[$inst getMaster] getName]
    if {[$inst isDoNotTouch] || ![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
        return ""
    }
    return [$inst findITerm [expr {[string match *inv* $master] ? "Y" : "X"}]]
}

set enable_root [[$block findInst u_pad_scan_en] findITerm p2c]
set enable_sinks(0) {}
set enable_sinks(1) {}
set enable_cells {}
set pending [list [$enable_root getNet] 0]
while {[llength $pending]} {
    set pending [lassign $pending net parity]
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set output [expr {[[$term getMTerm] getName] eq "A" ? [enable_output $inst] : ""}]
        if {$output eq "" || [$output getNet] eq "NULL"} {
            lappend enable_sinks($parity) $term
            continue
        }
        lappend enable_cells $inst
        lappend pending [$output getNet] [expr {$parity ^ [string match *inv* [[$inst getMaster] getName]]}]
    }
}

set root_net [$enable_root getNet]
foreach parity {0 1} {
    foreach term $enable_sinks($parity) {
        $term disconnect
    }
}
foreach inst $enable_cells {
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net ne "NULL" && $net ne $root_net && [$term isOutputSignal]} {
            odb::dbNet_destroy $net
        }
    }
    odb::dbInst_destroy $inst
}
puts [format "Scan enable: %d sinks, %d inverted, %d old buffers removed" \
    [expr {[llength $enable_sinks(0)] + [llength $enable_sinks(1)]}] [llength $enable_sinks(1)] \
    [llength $enable_cells]]

# ----------------------------------------------------------------------------
# Points
# ----------------------------------------------------------------------------
# Point 0 is the pad. Each inverted sink gets an inverter of its own beside
# it, whose input joins the tree as a sink, because these sinks lie far
# apart.
set enable_master [$db findMaster $scan_enable_buffer]
set invert_master [$db findMaster $scan_enable_inverter]
set point_x    {}
set point_y    {}
set point_pins {}

proc add_point {x y pins} {
    global point_x point_y point_pins
    lappend point_x    $x
    lappend point_y    $y
    lappend point_pins $pins
}

lassign [$enable_root getAvgXY] found x y
add_point $x $y {}
foreach term $enable_sinks(0) {
    lassign [$term getAvgXY] found x y
    add_point $x $y [list $term]
}

set invert_count 0
foreach term $enable_sinks(1) {
    lassign [$term getAvgXY] found x y
    set inverter [odb::dbInst_create $block $invert_master scan_enable_invert_$invert_count]
    set net      [odb::dbNet_create $block scan_enable_inverted_$invert_count]
    [$inverter findITerm Y] connect $net
    $term connect $net
    $inverter setLocation $x $y
    $inverter setPlacementStatus PLACED
    add_point $x $y [list [$inverter findITerm A]]
    incr invert_count
}
set point_count [llength $point_x]

# ----------------------------------------------------------------------------
# Near points
# ----------------------------------------------------------------------------
# Each point is offered its nearest neighbours, found through a grid, and
# the offers are made both ways.
set enable_step  [expr {40 * $dbu}]
set enable_near  10
array unset enable_grid
for {set point 0} {$point < $point_count} {incr point} {
    lappend enable_grid([expr {[lindex $point_x $point] / $enable_step}],[expr {[lindex $point_y $point] / $enable_step}]) $point
}

proc distance {a b} {
    global point_x point_y
    expr {abs([lindex $point_x $a] - [lindex $point_x $b]) + abs([lindex $point_y $a] - [lindex $point_y $b])}
}

for {set point 0} {$point < $point_count} {incr point} {
    set neighbours($point) {}
}
for {set point 0} {$point < $point_count} {incr point} {
    set column [expr {[lindex $point_x $point] / $enable_step}]
    set row    [expr {[lindex $point_y $point] / $enable_step}]
    for {set reach 1} {$reach <= 8} {incr reach} {
        set found {}
        for {set i -$reach} {$i <= $reach} {incr i} {
            for {set j -$reach} {$j <= $reach} {incr j} {
                if {[info exists enable_grid([expr {$column + $i}],[expr {$row + $j}])]} {
                    foreach other $enable_grid([expr {$column + $i}],[expr {$row + $j}]) {
                        if {$other != $point} {
                            lappend found [list $other [distance $point $other]]
                        }
                    }
                }
            }
        }
        if {[llength $found] >= $enable_near} {
            break
        }
    }
    foreach entry [lrange [lsort -integer -index 1 $found] 0 [expr {$enable_near - 1}]] {
        set other [lindex $entry 0]
        lappend neighbours($point) $other
        lappend neighbours($other) $point
    }
}

# ----------------------------------------------------------------------------
# Spanning tree
# ----------------------------------------------------------------------------
# Grown from the pad, each time by the point with the lowest key, where the
# key is the edge plus scan_enable_alpha times the path from the pad to the
# tree point it joins. A small alpha keeps the wire near that of the
# shortest spanning tree and shortens the longest paths, which sets the
# depth of the buffers.
set heap {}

proc heap_push {key point from} {
    global heap
    lappend heap [list $key $point $from]
    set child [expr {[llength $heap] - 1}]
    while {$child > 0} {
        set parent [expr {($child - 1) / 2}]
        if {[lindex $heap $parent 0] <= $key} {
            break
        }
        set swap [lindex $heap $parent]
        lset heap $parent [lindex $heap $child]
        lset heap $child $swap
        set child $parent
    }
}

proc heap_pop {} {
    global heap
    set top  [lindex $heap 0]
    set last [lindex $heap end]
    set heap [lreplace $heap end end]
    set size [llength $heap]
    if {$size == 0} {
        return $top
    }
    lset heap 0 $last
    set parent 0
    while {1} {
        set left  [expr {2 * $parent + 1}]
        set right [expr {$left + 1}]
        set least $parent
        if {$left < $size && [lindex $heap $left 0] < [lindex $heap $least 0]} {
            set least $left
        }
        if {$right < $size && [lindex $heap $right 0] < [lindex $heap $least 0]} {
            set least $right
        }
        if {$least == $parent} {
            break
        }
        set swap [lindex $heap $least]
        lset heap $least [lindex $heap $parent]
        lset heap $parent $swap
        set parent $least
    }
    return $top
}

proc offer_neighbours {point} {
    global neighbours joined path scan_enable_alpha
    foreach other $neighbours($point) {
        if {![info exists joined($other)]} {
            heap_push [expr {[distance $point $other] + $scan_enable_alpha * $path($point)}] $other $point
        }
    }
}

array unset joined
array unset children
set tree_wire 0
set joined(0) 1
set path(0)   0
offer_neighbours 0
set joined_count 1
while {$joined_count < $point_count} {
    if {[llength $heap]} {
        lassign [heap_pop] key point from
        if {[info exists joined($point)]} {
            continue
        }
    } else {
        # The near offers left a group apart. Its point nearest to the tree,
        # found by rings of the grid, joins it.
        set key ""
        for {set other 0} {$other < $point_count} {incr other} {
            if {[info exists joined($other)]} {
                continue
            }
            set column [expr {[lindex $point_x $other] / $enable_step}]
            set row    [expr {[lindex $point_y $other] / $enable_step}]
            for {set reach 1} {$reach <= 100} {incr reach} {
                set found 0
                for {set i -$reach} {$i <= $reach} {incr i} {
                    for {set j -$reach} {$j <= $reach} {incr j} {
                        if {max(abs($i), abs($j)) != $reach
                            || ![info exists enable_grid([expr {$column + $i}],[expr {$row + $j}])]} {
                            continue
                        }
                        foreach tree_point $enable_grid([expr {$column + $i}],[expr {$row + $j}]) {
                            if {![info exists joined($tree_point)]} {
                                continue
                            }
                            set found 1
                            set cost [expr {[distance $tree_point $other] + $scan_enable_alpha * $path($tree_point)}]
                            if {$key eq "" || $cost < $key} {
                                set key   $cost
                                set point $other
                                set from  $tree_point
                            }
                        }
                    }
                }
                if {$found} {
                    break
                }
            }
        }
    }
    set joined($point) 1
    set path($point) [expr {$path($from) + [distance $from $point]}]
    incr tree_wire [distance $from $point]
    lappend children($from) $point
    incr joined_count
    offer_neighbours $point
}

# ----------------------------------------------------------------------------
# Buffers
# ----------------------------------------------------------------------------
# Loads are gathered from the leaves upward. A point passes its loads and
# the wire below it on to its parent, unless the pins reach the fanout limit
# or the wire reaches scan_enable_reach, in which case buffers at the point
# take them. The pad drives buffers of its own.
set tree_order {0}
for {set index 0} {$index < [llength $tree_order]} {incr index} {
    set point [lindex $tree_order $index]
    if {[info exists children($point)]} {
        lappend tree_order {*}$children($point)
    }
}

set reach_limit [expr {$scan_enable_reach * $dbu}]
set buffer_count 0

proc make_buffer {point loads} {
    global block enable_master point_x point_y buffer_count
    set buffer [odb::dbInst_create $block $enable_master scan_enable_buf_$buffer_count]
    set net    [odb::dbNet_create $block scan_enable_net_$buffer_count]
    [$buffer findITerm X] connect $net
    foreach term $loads {
        $term connect $net
    }
    $buffer setLocation [lindex $point_x $point] [lindex $point_y $point]
    $buffer setPlacementStatus PLACED
    incr buffer_count
    return [$buffer findITerm A]
}

foreach point [lreverse $tree_order] {
    set loads [lindex $point_pins $point]
    set wire  0
    set depth 0
    set groups {}
    if {[info exists children($point)]} {
        foreach child $children($point) {
            lassign $carried($child) child_loads child_wire child_depth
            lappend groups [list [llength $child_loads] $child_loads \
                                [expr {$child_wire + [distance $point $child]}] $child_depth]
        }
    }
    foreach group $groups {
        lappend loads {*}[lindex $group 1]
        set wire  [expr {$wire + [lindex $group 2]}]
        set depth [expr {max($depth, [lindex $group 3])}]
    }
    if {$point > 0 && [llength $loads] < $fanout_limit && $wire < $reach_limit} {
        set carried($point) [list $loads $wire $depth]
        continue
    }

    # Buffers at this point, each filled with whole groups, largest first
    set own    [lindex $point_pins $point]
    set inputs {}
    set bins   {}
    foreach group [lsort -integer -decreasing -index 0 $groups] {
        set placed 0
        for {set bin 0} {$bin < [llength $bins]} {incr bin} {
            lassign [lindex $bins $bin] count pins wire_sum
            if {$count + [lindex $group 0] <= $fanout_limit
                && $wire_sum + [lindex $group 2] < $reach_limit} {
                lset bins $bin [list [expr {$count + [lindex $group 0]}] [concat $pins [lindex $group 1]] \
                                    [expr {$wire_sum + [lindex $group 2]}]]
                set placed 1
                break
            }
        }
        if {!$placed} {
            lappend bins [list [lindex $group 0] [lindex $group 1] [lindex $group 2]]
        }
    }
    foreach bin $bins {
        lappend inputs [make_buffer $point [lindex $bin 1]]
    }
    set loads [concat $own $inputs]
    incr depth
    while {[llength $loads] > $fanout_limit} {
        set next {}
        for {set first 0} {$first < [llength $loads]} {incr first $fanout_limit} {
            lappend next [make_buffer $point [lrange $loads $first [expr {$first + $fanout_limit - 1}]]]
        }
        set loads $next
        incr depth
    }
    set carried($point) [list $loads 0 $depth]
}

lassign $carried(0) loads wire depth
foreach term $loads {
    $term connect $root_net
}

# Later repairs may size the buffers but not rebuild or remove the tree.
foreach inst [$block getInsts] {
    if {[string match scan_enable_* [$inst getName]]} {
        foreach term [$inst getITerms] {
            if {[$term isOutputSignal]} {
                [$term getNet] setDoNotTouch 1
            }
        }
    }
}
$root_net setDoNotTouch 1
puts [format "Scan enable: %.0f um spanning tree, %d buffers and %d inverters, %d buffers deep, alpha %.2f" \
    [expr {double($tree_wire) / $dbu}] $buffer_count $invert_count $depth $scan_enable_alpha]
array unset enable_grid
array unset neighbours
array unset children
array unset carried
array unset joined
array unset path
