# ============================================================================
# spare_report.tcl
# Spare cell groups against their placement listing
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set def_file  $::env(SPARE_DEF)
set list_file $::env(SPARE_LIST)
foreach file [list $def_file $list_file] {
    if {![file readable $file]} {
        puts "MISSING file $file"
        exit 1
    }
}
read_def $def_file
if {[info exists ::env(SPARE_CASE)] && $::env(SPARE_CASE) ne ""} {
    source $::env(SPARE_CASE)
}

set block  [ord::get_db_block]
set dbu    [$block getDefUnits]
set faults 0

proc miss {text} {
    global faults
    puts "MISS   $text"
    incr faults
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

# ----------------------------------------------------------------------------
# Listing
# ----------------------------------------------------------------------------
set group_names {}
set listed      {}
set channel [open $list_file]
while {[gets $channel line] >= 0} {
    if {[string match #* $line] || [string trim $line] eq ""} {
        continue
    }
    if {[regexp {^group (\d+) (\S+)\s+([\d.]+)\s+([\d.]+)$} $line -> group unit x y]} {
        dict set group_names $group $unit
    } elseif {[regexp {^cell (\d+) (\S+)\s+(\S+)\s+([\d.]+)\s+([\d.]+) (\S+)\s+(.*)$} $line -> group name master x y orient pins]} {
        dict set listed $name [list $group $master [expr {round($x * $dbu)}] [expr {round($y * $dbu)}] $orient $pins]
    } else {
        puts "MISSING unread line in $list_file: $line"
        incr faults
    }
}
close $channel
if {![dict size $listed]} {
    puts "MISSING no spare cell in $list_file"
    exit 1
}

# Spares that a metal-only ECO has put to use, one name a line
set used {}
if {[info exists ::env(SPARE_USED)] && $::env(SPARE_USED) ne ""} {
    if {![file readable $::env(SPARE_USED)]} {
        puts "MISSING file $::env(SPARE_USED)"
        exit 1
    }
    set channel [open $::env(SPARE_USED)]
    while {[gets $channel line] >= 0} {
        set name [string trim $line]
        if {$name eq "" || [string match #* $name]} {
            continue
        }
        if {![dict exists $listed $name]} {
            puts "MISSING used spare $name is not in $list_file"
            incr faults
        }
        dict set used $name 1
    }
    close $channel
    if {![dict size $used]} {
        puts "MISSING no spare named in $::env(SPARE_USED)"
        exit 1
    }
}

# ----------------------------------------------------------------------------
# Cells, places and pins
# ----------------------------------------------------------------------------
# An input must still be on its tie net, driven by a tie cell of the spares,
# and a spare output must be open. A tie net must feed spares alone.
proc tie_driver {net} {
    global listed spare_tie
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            set name [[$term getInst] getName]
            if {[dict exists $listed $name] && [lindex [dict get $listed $name] 1] eq $spare_tie} {
                return $name
            }
        }
    }
    return ""
}

set groups {}
dict for {name entry} $listed {
    lassign $entry group master x y orient pins
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        miss "spare $name: missing from the database"
        continue
    }
    dict lappend groups $group $inst
    if {[[$inst getMaster] getName] ne $master} {
        miss "spare $name: resized from $master to [[$inst getMaster] getName]"
    }
    lassign [$inst getLocation] at_x at_y
    if {$at_x != $x || $at_y != $y || [$inst getOrient] ne $orient} {
        miss [format "spare %s: moved from (%.3f, %.3f) %s to (%.3f, %.3f) %s" $name \
            [um $x] [um $y] $orient [um $at_x] [um $at_y] [$inst getOrient]]
    }
    if {![$inst isFixed]} {
        miss "spare $name: placement status [$inst getPlacementStatus], not held"
    }

    # A spare in use keeps its place, and its output drives the logic.
    if {[dict exists $used $name]} {
        set driving 0
        foreach term [$inst getITerms] {
            set net [$term getNet]
            if {[$term isOutputSignal] && $net ne "NULL" && [llength [$net getITerms]] > 1} {
                set driving 1
            }
        }
        if {!$driving} {
            miss "spare $name: listed as in use, but its output drives nothing"
        }
        continue
    }
    set wanted_nets {}
    foreach pin $pins {
        lassign [split $pin =] pin_name wanted
        dict set wanted_nets $pin_name $wanted
    }
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set pin_name [[$term getMTerm] getName]
        set net  [$term getNet]
        set held [expr {$net eq "NULL" ? "-" : [$net getName]}]
        if {![dict exists $wanted_nets $pin_name]} {
            miss "spare $name: pin $pin_name on $held is not in the listing"
            continue
        }
        set wanted [dict get $wanted_nets $pin_name]
        if {[$term isOutputSignal] && $wanted eq "-"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                miss "spare $name: output $pin_name connected to $held"
            }
        } elseif {[$term isOutputSignal]} {
            if {$held ne $wanted} {
                miss "spare $name: tie output $pin_name on $held, not $wanted"
                continue
            }
            foreach load [$net getITerms] {
                set load_name [[$load getInst] getName]
                if {![$load isOutputSignal] && ![dict exists $listed $load_name]} {
                    miss "spare $name: tie net $held also drives $load_name/[[$load getMTerm] getName]"
                }
            }
        } elseif {$held ne $wanted || $net eq "NULL" || [tie_driver $net] eq ""} {
            miss "spare $name: input $pin_name on $held, not on its tie net $wanted"
        }
    }
}

foreach inst [$block getInsts] {
    if {[string match spare_* [$inst getName]] && ![dict exists $listed [$inst getName]]} {
        miss "spare [$inst getName]: not in the listing"
    }
}

# ----------------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------------
# The centre of a group's cells stands for the group in the spacing figures.
puts [format "spare %-5s %-10s %5s %10s %10s %8s  %s" group unit cells x_um y_um span_um kinds]
set centres {}
foreach group [lsort [dict keys $groups]] {
    set low_x  ""
    set kinds  {}
    set in_use {}
    foreach inst [dict get $groups $group] {
        set box [$inst getBBox]
        if {$low_x eq ""} {
            lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] low_x low_y high_x high_y
        }
        set low_x  [expr {min($low_x, [$box xMin])}]
        set low_y  [expr {min($low_y, [$box yMin])}]
        set high_x [expr {max($high_x, [$box xMax])}]
        set high_y [expr {max($high_y, [$box yMax])}]
        if {[dict exists $used [$inst getName]]} {
            dict incr in_use [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
        } else {
            dict incr kinds [regsub {^sg13g2_} [[$inst getMaster] getName] ""]
        }
    }
    set centre_x [expr {($low_x + $high_x) / 2}]
    set centre_y [expr {($low_y + $high_y) / 2}]
    lappend centres [list $centre_x $centre_y]
    set text {}
    dict for {kind count} $kinds {
        lappend text "$count $kind"
    }
    dict for {kind count} $in_use {
        lappend text "$count $kind in use"
    }
    puts [format "spare %-5s %-10s %5d %10.3f %10.3f %8.1f  %s" $group [dict get $group_names $group] \
        [llength [dict get $groups $group]] [um $centre_x] [um $centre_y] \
        [um [expr {max($high_x - $low_x, $high_y - $low_y)}]] [join $text {, }]]
}

# ----------------------------------------------------------------------------
# Spacing
# ----------------------------------------------------------------------------
# The way from each named cell of a unit to the nearest group centre, along
# the axes, as an ECO net would run
foreach {unit pattern} $spare_units {
    set distances {}
    foreach inst [$block getInsts] {
        if {![string match $pattern [$inst getName]]} {
            continue
        }
        set box [$inst getBBox]
        set cell_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set cell_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set best ""
        foreach centre $centres {
            lassign $centre x y
            set distance [expr {abs($cell_x - $x) + abs($cell_y - $y)}]
            if {$best eq "" || $distance < $best} {
                set best $distance
            }
        }
        lappend distances $best
    }
    if {![llength $distances]} {
        puts "MISSING unit $unit: no cell matches $pattern"
        incr faults
        continue
    }
    set distances [lsort -integer $distances]
    set count [llength $distances]
    puts [format "spare spacing %-10s %5d cells, half within %.0f um, 90%% within %.0f um, all within %.0f um" $unit $count \
        [um [lindex $distances [expr {$count / 2}]]] [um [lindex $distances [expr {int(0.9 * $count)}]]] \
        [um [lindex $distances end]]]
}

set cells 0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[string match CORE* $type] && $type ne "CORE_SPACER" && ![string match spare_* [$inst getName]]} {
        incr cells
    }
}
puts [format "spare_report: %d faults, %d spare cells in %d groups (%d in use by an ECO) beside %d other cells, %s" \
    $faults [dict size $listed] [dict size $group_names] [dict size $used] $cells $def_file]
if {$faults} {
    exit 1
}
