# ============================================================================
# power_sources.tcl
# Feed points of the core ring at the supply pads
# ============================================================================

# Prints power.sources for the sign-off configuration: for each core supply
# pad, the point of its net's ring wire straight in front of the pad, and for
# each I/O supply pad the middle of its widest TopMetal2 rail, which the pad
# ring carries round by abutment.

source flow/settings.tcl
source flow/libraries.tcl
read_def $::env(SOURCES_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set die   [$block getDieArea]

# The ring side that faces a pad is the longest wire of the net along that
# side of the die, the nearest to the pad.
proc ring_wire {net side} {
    global dbu die
    set best ""
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                continue
            }
            set along [expr {$side in {south north} ? [$box getDX] : [$box getDY]}]
            if {$along < [$die dx] / 2} {
                continue
            }
            set gap [switch $side {
                south { expr {[$box yMin] - [$die yMin]} }
                north { expr {[$die yMax] - [$box yMax]} }
                west  { expr {[$box xMin] - [$die xMin]} }
                east  { expr {[$die xMax] - [$box xMax]} }
            }]
            if {$best eq "" || $gap < [lindex $best 0]} {
                set best [list $gap $box]
            }
        }
    }
    lindex $best 1
}

foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set points {}
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
        if {![regexp "^u_pad_[string tolower $net_name]_(\[a-z\]+)_\\d+$" $inst -> side]} {
            continue
        }
        set pad  [[$block findInst $inst] getBBox]
        set wire [ring_wire $net $side]
        if {$side in {south north}} {
            set x [expr {([$pad xMin] + [$pad xMax]) / 2.0 / $dbu}]
            set y [expr {([$wire yMin] + [$wire yMax]) / 2.0 / $dbu}]
        } else {
            set x [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}]
            set y [expr {([$pad yMin] + [$pad yMax]) / 2.0 / $dbu}]
        }
        lappend points [format {["%s", %.2f, %.2f]} [[$wire getTechLayer] getName] $x $y]
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}

foreach net_name {IOVDD IOVSS} {
    set points {}
    set pin [string tolower $net_name]
    foreach inst [lsort -dictionary [lmap inst [$block getInsts] {$inst getName}]] {
        if {![regexp "^u_pad_${pin}_\[a-z\]+_\\d+$" $inst]} {
            continue
        }
        set widest ""
        foreach shape [[[$block findInst $inst] findITerm $pin] getGeometries] {
            lassign $shape layer box
            set area [expr {double([$box dx]) * [$box dy]}]
            if {[$layer getName] eq "TopMetal2" && ($widest eq "" || $area > [lindex $widest 0])} {
                set widest [list $area $box]
            }
        }
        set box [lindex $widest 1]
        lappend points [format {["TopMetal2", %.2f, %.2f]} \
            [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
    }
    puts "sources.$net_name = \[[join $points {, }]\]"
}
