# ============================================================================
# floorplan_image.tcl
# Floorplan picture: pads, macros, cells, clock trunk and spares
# ============================================================================

source flow/settings.tcl

# Platform copies of the views where they exist, else the kit's own
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
foreach view {
    sg13g2_tech.lef sg13g2_stdcell.lef sg13g2_io.lef
    RM_IHPSG13_1P_512x64_c2_bm_bist.lef RM_IHPSG13_1P_64x64_c2_bm_bist.lef
    RM_IHPSG13_1P_256x32_c2_bm_bist.lef
} {
    set file $platform/lef/$view
    if {![file exists $file]} {
        set file [glob $kit/*/lef/$view]
    }
    read_lef $file
}
read_def $::env(FLOORPLAN_DEF)

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

proc centre_of {inst} {
    global dbu
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] \
                 [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# ----------------------------------------------------------------------------
# Macro names
# ----------------------------------------------------------------------------
proc short_name {name} {
    if {[regexp {g_channel\\?\[(\d+)\\?\]\.u_smp_buffer} $name -> channel]} {
        return smp$channel
    }
    foreach {pattern short} {
        u_ram_ping  "fft ping"
        u_ram_pong  "fft pong"
        u_det_track ctx
        u_demapper  soft
    } {
        if {[string first $pattern $name] >= 0} {
            return $short
        }
    }
    return [lindex [split $name .] end-2]
}

set labels {}
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros [$inst getName]
    lappend labels [list [centre_of $inst] [short_name [$inst getName]]]
}
puts "Macros: [llength $macros]"

# ----------------------------------------------------------------------------
# Clock trunk
# ----------------------------------------------------------------------------
# The trunk buffers and their nets are found by the names that the clock
# tree stage gives them, the input net of the first buffer being the clk
# pad's own.
set trunk_insts {}
set trunk_nets  {}
foreach inst [$block getInsts] {
    if {[string match clk_trunk_* [$inst getName]]} {
        lappend trunk_insts [$inst getName]
        foreach pin {A X} {
            lappend trunk_nets [[[$inst findITerm $pin] getNet] getName]
        }
    }
}
set trunk_nets [lsort -unique $trunk_nets]
puts "Clock trunk: [llength $trunk_insts] buffers, [llength $trunk_nets] nets"
if {[llength $trunk_insts] == 0} {
    puts "MISSING no clock trunk buffers (clk_trunk_*)"
    exit 1
}

# ----------------------------------------------------------------------------
# Supply pads
# ----------------------------------------------------------------------------
set core_supply_pads {}
set io_supply_pads   {}
foreach inst [$block getInsts] {
    switch -glob [[$inst getMaster] getName] {
        sg13g2_IOPadVdd -
        sg13g2_IOPadVss {
            lappend core_supply_pads [$inst getName]
        }
        sg13g2_IOPadIOVdd -
        sg13g2_IOPadIOVss {
            lappend io_supply_pads [$inst getName]
        }
    }
}
puts "Supply pads: [llength $core_supply_pads] core, [llength $io_supply_pads] I/O"

# ----------------------------------------------------------------------------
# Spare groups
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    if {[regexp {^spare_(\d+)_} [$inst getName] -> group]} {
        lassign [centre_of $inst] x y
        lappend spare_x($group) $x
        lappend spare_y($group) $y
    }
}
set spare_points {}
foreach group [lsort [array names spare_x]] {
    set sum_x 0.0
    set sum_y 0.0
    foreach x $spare_x($group) y $spare_y($group) {
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
    }
    set count [llength $spare_x($group)]
    lappend spare_points [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}
puts "Spare groups: [llength $spare_points]"

# ----------------------------------------------------------------------------
# Picture
# ----------------------------------------------------------------------------
# The die is drawn with a band below it for the legend.
set die       [$block getDieArea]
set core      [$block getCoreArea]
set die_side  [expr {double([$die dx]) / $dbu}]
set core_side [expr {double([$core dx]) / $dbu}]
set band      [expr {0.14 * $die_side}]
set clk_point [centre_of [$block findInst u_pad_clk]]
set buffer_points {}
foreach name $trunk_insts {
    lappend buffer_points [centre_of [$block findInst $name]]
}

# The trunk runs along the top of the core and down to the tap at the
# centre, so its lowest buffer drives the tap.
lassign [lindex [lsort -real -index 1 $buffer_points] 0] tap_x tap_y

set legend [list \
    [list 0.03 yellow  "SRAM macros"] \
    [list 0.19 green   "clock trunk"] \
    [list 0.35 cyan    "VDD and VSS pads"] \
    [list 0.56 magenta "IOVDD and IOVSS pads"] \
    [list 0.79 gray    "cells"] \
    [list 0.87 orange  "spares"]]

set view_script $flow_dir/floorplan_view.tcl
set view [open $view_script w]
foreach name {macros labels trunk_insts trunk_nets core_supply_pads io_supply_pads legend die_side core_side
              band clk_point buffer_points tap_x tap_y spare_points} {
    puts $view [list set $name [set $name]]
}
puts $view [list set picture $::env(FLOORPLAN_PNG)]
puts $view {
    gui::set_display_controls "Layers/*" visible false
    gui::set_display_controls "Nets/*" visible false
    gui::set_display_controls "Instances/*" visible true
    gui::set_display_controls "Instances/Physical/*" visible false
    gui::set_display_controls "Misc/Instances/*" visible false
    gui::set_display_controls "Tracks/*" visible false

    foreach name $macros {
        gui::highlight_inst $name 1
    }
    foreach name $core_supply_pads {
        gui::highlight_inst $name 2
    }
    foreach name $io_supply_pads {
        gui::highlight_inst $name 3
    }
    foreach name $trunk_insts {
        gui::highlight_inst $name 0
    }
    foreach name $trunk_nets {
        gui::highlight_net $name 0
    }

    foreach label $labels {
        lassign $label point text
        add_label -position $point -anchor center -color white -size 14 $text
    }
    add_label -position $clk_point -anchor center -color green -size 10 clk
    foreach point $buffer_points {
        add_label -position $point -anchor center -color green -size 9 "\u25cf"
    }
    add_label -position [list [expr {$tap_x + 0.012 * $die_side}] $tap_y] -anchor "left center" \
        -color green -size 11 tap
    foreach point $spare_points {
        add_label -position $point -anchor center -color orange -size 9 "\u25a0"
    }

    set legend_y [expr {-0.3 * $band}]
    foreach entry $legend {
        lassign $entry share colour text
        add_label -position [list [expr {$share * $die_side}] $legend_y] -anchor "left center" \
            -color $colour -size 11 $text
    }
    add_label -position [list [expr {0.03 * $die_side}] [expr {-0.55 * $band}]] -anchor "left center" \
        -color white -size 11 \
        "pads: sample link west, host link east, clk, pps and irq north, TAP, resets and test south"
    add_label -position [list [expr {0.03 * $die_side}] [expr {-0.8 * $band}]] -anchor "left center" \
        -color white -size 11 [format "die %.2f um square, core %.2f um square, %d macros" \
        $die_side $core_side [llength $macros]]

    save_image -area [list 0 [expr {-$band}] $die_side $die_side] -width 800 $picture
}
close $view
gui::show "source $view_script" false
