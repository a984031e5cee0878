# ============================================================================
# handoff_check_lef.tcl
# Hand-off LEF against the final layout
# ============================================================================

source flow/settings.tcl
source flow/handoff_stage.tcl

read_db $handoff_db.odb

set block [ord::get_db_block]
set die   [$block getDieArea]
set dbu   [$block getDefUnits]
set faults 0

proc verdict {ok text} {
    global faults
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr faults
    }
}

proc microns {value} {
    global dbu
    format %.3f [expr {double($value) / $dbu}]
}

# Shapes as sorted "layer x0 y0 x1 y1" lines, counted from the die's corner
proc shape_list {boxes {dx 0} {dy 0}} {
    set shapes {}
    foreach box $boxes {
        lappend shapes [list [[$box getTechLayer] getName] \
            [microns [expr {[$box xMin] - $dx}]] [microns [expr {[$box yMin] - $dy}]] \
            [microns [expr {[$box xMax] - $dx}]] [microns [expr {[$box yMax] - $dy}]]]
    }
    lsort $shapes
}

# ----------------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------------
read_lef -library $::env(CHECKED)
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL lef: no macro $top in $::env(CHECKED)"
    error "no macro $top"
}

set width  [expr {[$die xMax] - [$die xMin]}]
set height [expr {[$die yMax] - [$die yMin]}]
verdict [expr {[$master getWidth] == $width && [$master getHeight] == $height}] \
    "size [microns [$master getWidth]] x [microns [$master getHeight]] um, die [microns $width] x [microns $height] um"

# ----------------------------------------------------------------------------
# Signal pins
# ----------------------------------------------------------------------------
# Name, direction and every shape on its layer, at the same place
set signal_pins 0
foreach port [$block getBTerms] {
    set name [$port getName]
    set pin  [$master findMTerm $name]
    if {$pin eq "NULL"} {
        verdict 0 "pin $name is missing from the abstract"
        continue
    }
    set boxes {}
    foreach bpin [$port getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    set layout   [shape_list $boxes [$die xMin] [$die yMin]]
    set abstract {}
    foreach mpin [$pin getMPins] {
        lappend abstract {*}[shape_list [$mpin getGeometry]]
    }
    set abstract [lsort $abstract]
    if {[$pin getIoType] ne [$port getIoType]} {
        verdict 0 "pin $name is [$pin getIoType] in the abstract and [$port getIoType] in the layout"
    } elseif {$abstract ne $layout} {
        verdict 0 "pin $name has shapes {$abstract} in the abstract and {$layout} in the layout"
    } else {
        incr signal_pins
    }
}
verdict [expr {$signal_pins == [llength [$block getBTerms]]}] \
    "$signal_pins of [llength [$block getBTerms]] signal pins match in direction, layer and place"

# ----------------------------------------------------------------------------
# Supply pins
# ----------------------------------------------------------------------------
# The layout has no supply ports. Every other pin of the abstract must be a
# supply net whose shapes each lie on a pin of a supply pad of that net, and
# every supply pad must show at least one of its pins.
set supply_shapes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "PAD_POWER"} {
        continue
    }
    foreach term [$inst getITerms] {
        set net [$term getNet]
        if {$net eq "NULL" || [[$term getMTerm] getSigType] ni {POWER GROUND}} {
            continue
        }
        foreach mpin [[$term getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                set shape [odb::Rect]
                $shape init [$box xMin] [$box yMin] [$box xMax] [$box yMax]
                [$inst getTransform] apply $shape
                dict lappend supply_shapes [$net getName] [list [$inst getName] \
                    [[$box getTechLayer] getName] [microns [expr {[$shape xMin] - [$die xMin]}]] \
                    [microns [expr {[$shape yMin] - [$die yMin]}]] [microns [expr {[$shape xMax] - [$die xMin]}]] \
                    [microns [expr {[$shape yMax] - [$die yMin]}]]]
            }
        }
    }
}

set shown {}
set supply_pins 0
foreach pin [$master getMTerms] {
    set name [$pin getName]
    if {[$block findBTerm $name] ne "NULL"} {
        continue
    }
    if {![dict exists $supply_shapes $name]} {
        verdict 0 "pin $name of the abstract is neither a port nor a supply net of a pad"
        continue
    }
    set stray 0
    foreach mpin [$pin getMPins] {
        foreach shape [shape_list [$mpin getGeometry]] {
            set found 0
            foreach pad_shape [dict get $supply_shapes $name] {
                if {[lrange $pad_shape 1 end] eq $shape} {
                    dict set shown [lindex $pad_shape 0] 1
                    set found 1
                }
            }
            if {!$found} {
                verdict 0 "pin $name has shape {$shape} on no supply pad of $name"
                set stray 1
            }
        }
    }
    if {!$stray} {
        incr supply_pins
    }
}

set supply_pads {}
foreach {net shapes} $supply_shapes {
    foreach shape $shapes {
        dict set supply_pads [lindex $shape 0] $net
    }
}
foreach {pad net} $supply_pads {
    if {![dict exists $shown $pad]} {
        verdict 0 "supply pad $pad shows no pin of $net in the abstract"
    }
}
verdict [expr {$supply_pins == [llength [dict keys $supply_shapes]]}] \
    "$supply_pins of [llength [dict keys $supply_shapes]] supply nets have pins on their pads, [dict size $shown] of [dict size $supply_pads] pads shown"

if {$faults} {
    error "$faults faults of the abstract"
}
