# ============================================================================
# spares.tcl
# Spare cell groups beside the units of later fixes
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/stitch/$top.odb

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Unit cells
# ----------------------------------------------------------------------------
# The netlist is flat, and only registers and wrapped cells keep the name of
# their unit, so they mark where each unit lies.
set point_x    {}
set point_y    {}
set point_unit {}
foreach inst [$block getInsts] {
    foreach {unit pattern} $spare_units {
        if {[string match $pattern [$inst getName]]} {
            set box [$inst getBBox]
            lappend point_x    [$box xCenter]
            lappend point_y    [$box yCenter]
            lappend point_unit $unit
            break
        }
    }
}
set point_count [llength $point_x]

# ----------------------------------------------------------------------------
# Group points
# ----------------------------------------------------------------------------
# Each unit gets a group at its cell nearest its centre. Every further group
# goes to the unit cell farthest from any group so far, which keeps the
# longest way from a unit cell to a spare short.
set nearest [lrepeat $point_count [expr {1 << 40}]]
set groups  {}

proc add_group {point} {
    global groups nearest point_x point_y point_unit point_count
    set x [lindex $point_x $point]
    set y [lindex $point_y $point]
    lappend groups [list [lindex $point_unit $point] $x $y]
    for {set index 0} {$index < $point_count} {incr index} {
        set distance [expr {abs([lindex $point_x $index] - $x) + abs([lindex $point_y $index] - $y)}]
        if {$distance < [lindex $nearest $index]} {
            lset nearest $index $distance
        }
    }
}

foreach {unit pattern} $spare_units {
    set sum_x 0.0
    set sum_y 0.0
    set members {}
    for {set index 0} {$index < $point_count} {incr index} {
        if {[lindex $point_unit $index] eq $unit} {
            set sum_x [expr {$sum_x + [lindex $point_x $index]}]
            set sum_y [expr {$sum_y + [lindex $point_y $index]}]
            lappend members $index
        }
    }
    if {![llength $members]} {
        error "spares: no cell matches $pattern"
    }
    set centre_x [expr {$sum_x / [llength $members]}]
    set centre_y [expr {$sum_y / [llength $members]}]
    set best ""
    foreach index $members {
        set distance [expr {abs([lindex $point_x $index] - $centre_x) + abs([lindex $point_y $index] - $centre_y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $index
            set best_distance $distance
        }
    }
    add_group $best
}

while {[llength $groups] < $spare_groups} {
    set farthest 0
    for {set index 1} {$index < $point_count} {incr index} {
        if {[lindex $nearest $index] > [lindex $nearest $farthest]} {
            set farthest $index
        }
    }
    add_group $farthest
}

# ----------------------------------------------------------------------------
# Free sites
# ----------------------------------------------------------------------------
# Spares take free sites only, so that the legalizer has nothing to move.
# They also stay out of the soft blockages, which keep the macro pin
# channels for the registers there.
set site       [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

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
    set box [$blockage getBBox]
    foreach y [array names segments] {
        if {$y + $row_height > [$box yMin] && $y < [$box yMax]} {
            lappend taken($y) [list [$box xMin] [$box xMax]]
        }
    }
}

# Nearest free stretch of a row to a point, as {x y orientation}, leaving no
# gap of a single site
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
                    set aligned [expr {$low + round(double($x - $width / 2 - $low) / $site_width) * $site_width}]
                    foreach spot [list [expr {max($start, min($aligned, $end - $width))}] $start [expr {$end - $width}]] {
                        if {$spot - $start == $site_width || $end - $spot - $width == $site_width} {
                            continue
                        }
                        set cost [expr {abs($spot + $width / 2 - $x) + $distance}]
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
    if {$best eq ""} {
        error "spares: no free sites for a cell of [expr {double($width) / $::dbu}] um"
    }
    lassign $best spot row_y
    lappend taken($row_y) [list $spot [expr {$spot + $width}]]
    return $best
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The inputs of each group share tie cells, a cell's inputs on one of them,
# so that no tie drives more than the fanout limit. Outputs stay open.
set tie_master [$db findMaster $spare_tie]
set spares     {}
set tie_nets   {}

for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [lindex $groups $group] unit x y
    set prefix [format spare_%02d $group]
    set ties   0
    set loads  $fanout_limit
    foreach {name count} $spare_cells {
        set master [$db findMaster $name]
        set inputs {}
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] eq "INPUT"} {
                lappend inputs [$mterm getName]
            }
        }
        set kind [regsub {^sg13g2_(.*)_\d+$} $name {\1}]
        for {set copy 0} {$copy < $count} {incr copy} {
            if {$loads + [llength $inputs] > $fanout_limit} {
                set tie [odb::dbInst_create $block $tie_master ${prefix}_tie_$ties]
                set net [odb::dbNet_create $block ${prefix}_low_$ties]
                [$tie findITerm L_LO] connect $net
                $tie setDoNotTouch 1
                lappend tie_nets $net
                lappend spares [list $group $unit $tie]
                set loads 0
                incr ties
            }
            set inst [odb::dbInst_create $block $master ${prefix}_${kind}_$copy]
            foreach pin [lsort $inputs] {
                [$inst findITerm $pin] connect $net
            }
            incr loads [llength $inputs]
            # The tree builder stops on a flop that is dont_touch, so the
            # flop is held by its placement status alone.
            if {[$master findMTerm CLK] eq "NULL"} {
                $inst setDoNotTouch 1
            }
            lappend spares [list $group $unit $inst]
        }
    }
    foreach entry $spares {
        lassign $entry owner - inst
        if {$owner == $group && ![$inst isPlaced]} {
            lassign [free_spot $x $y [[$inst getMaster] getWidth]] spot_x spot_y orient
            $inst setOrient $orient
            $inst setLocation $spot_x $spot_y
            $inst setPlacementStatus PLACED
        }
    }
}
foreach net $tie_nets {
    $net setDoNotTouch 1
}
global_connect

# ----------------------------------------------------------------------------
# Legalize once and hold
# ----------------------------------------------------------------------------
proc placed_state {} {
    set state {}
    foreach inst [[ord::get_db_block] getInsts] {
        dict set state [$inst getName] [list {*}[$inst getLocation] [$inst getOrient]]
    }
    return $state
}

set before [placed_state]
detailed_placement
set after [placed_state]
set moved 0
dict for {name place} $before {
    if {[dict get $after $name] ne $place} {
        incr moved
    }
}
foreach entry $spares {
    [lindex $entry 2] setPlacementStatus LOCKED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
# The spare report holds the final database to these places and pins.
file mkdir $flow_dir/spares
set listing [open $flow_dir/spares/spares.txt w]
puts $listing "# Spare cells as placed by flow/spares.tcl: group lines give the group point,"
puts $listing "# cell lines the place in um, the orientation and each pin's net (- for none)"
for {set group 0} {$group < [llength $groups]} {incr group} {
    lassign [lindex $groups $group] unit x y
    puts $listing [format "group %02d %-10s %10.3f %10.3f" $group $unit [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
foreach entry $spares {
    lassign $entry group unit inst
    lassign [$inst getLocation] x y
    set pins {}
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] ni {POWER GROUND}} {
            set net [$term getNet]
            lappend pins "[[$term getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]"
        }
    }
    puts $listing [format "cell %02d %-18s %-16s %10.3f %10.3f %-3s %s" $group [$inst getName] \
        [[$inst getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$inst getOrient] [lsort $pins]]
}
close $listing

# Longest way from a unit cell to its nearest group point, by unit
foreach {unit pattern} $spare_units {
    set farthest 0
    for {set index 0} {$index < $point_count} {incr index} {
        if {[lindex $point_unit $index] eq $unit} {
            set farthest [expr {max($farthest, [lindex $nearest $index])}]
        }
    }
    puts [format "Spares: %-10s cells within %.0f um of a group" $unit [expr {double($farthest) / $dbu}]]
}
puts "Spares: [llength $groups] groups of [llength $spares] cells, $moved cells moved by the legalizer"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/spares/$top.odb
write_def $flow_dir/spares/$top.def
