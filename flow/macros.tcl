# ============================================================================
# macros.tcl
# SRAM placement, halos and channel blockages
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/floorplan/$top.odb

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set core  [$block getCoreArea]
set core_left   [expr {double([$core xMin]) / $dbu}]
set core_bottom [expr {double([$core yMin]) / $dbu}]
set core_right  [expr {double([$core xMax]) / $dbu}]
set core_top    [expr {double([$core yMax]) / $dbu}]
set core_height [expr {$core_top - $core_bottom}]

# ----------------------------------------------------------------------------
# Macros by query
# ----------------------------------------------------------------------------
proc macros_of {master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master} {
            lappend found [$inst getName]
        }
    }
    lsort -dictionary $found
}

set transform {}
set sample    {}
foreach name [macros_of $sample_macro] {
    if {[string match *u_fft_engine* $name]} {
        lappend transform $name
    } else {
        lappend sample $name
    }
}
set context [macros_of $context_macro]
set soft    [macros_of $soft_macro]

# One sample buffer a channel (six to eight), two transform buffers and one
# each of the context and soft-value memories.
if {[llength $sample] < 6 || [llength $sample] > 8 || [llength $transform] != 2
    || [llength $context] != 1 || [llength $soft] != 1} {
    error "macros: expected 6 to 8 sample, 2 transform, 1 context and 1 soft-value macro, found\
           [llength $sample], [llength $transform], [llength $context] and [llength $soft]"
}

proc size_of {name} {
    set master [[[ord::get_db_block] findInst $name] getMaster]
    set dbu [[ord::get_db_block] getDefUnits]
    list [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}]
}

lassign [size_of [lindex $sample 0]] sram_width sram_height
lassign [size_of [lindex $soft 0]] soft_width soft_height
lassign [size_of [lindex $context 0]] context_width context_height

# Positions are kept on the row grid, so that rows end flush at each macro.
# A macro placed after another is moved up to the next grid line, so that
# channels and bands keep at least their planned width.
proc on_grid {value step} {
    expr {round($value / $step) * $step}
}
proc above {value} {
    expr {ceil($value / 3.78 - 1e-6) * 3.78}
}

# Each placed macro is remembered with its box and the side its pins face.
set placed {}
proc place {name x y orientation} {
    global placed
    set x [on_grid $x 0.48]
    set y [on_grid $y 3.78]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact
    lassign [size_of $name] width height
    set facing [expr {$orientation eq "MX" ? "up" : "down"}]
    lappend placed [list $name $x $y [expr {$x + $width}] [expr {$y + $height}] $facing]
}

# ----------------------------------------------------------------------------
# West column: sample buffers in facing pairs
# ----------------------------------------------------------------------------
# The lower macro of each pair is mirrored so that both face the channel
# between them. What is left of the column height is shared out evenly
# between the pairs and the core edges. With an odd channel count the top
# pair has its lower macro alone.
set west_x    [expr {$core_left + $edge_strip + $macro_halo}]
set pairs     [expr {([llength $sample] + 1) / 2}]
set pair_size [expr {2 * $sram_height + $pin_channel}]
set pair_gap  [expr {($core_height - $pairs * $pair_size) / ($pairs + 1)}]

for {set pair 0} {$pair < $pairs} {incr pair} {
    set lower_y [on_grid [expr {$core_bottom + $pair_gap + $pair * ($pair_size + $pair_gap)}] 3.78]
    set upper_y [above [expr {$lower_y + $sram_height + $pin_channel}]]
    place [lindex $sample [expr {2 * $pair}]] $west_x $lower_y MX
    if {2 * $pair + 1 < [llength $sample]} {
        place [lindex $sample [expr {2 * $pair + 1}]] $west_x $upper_y R0
    }
}

# ----------------------------------------------------------------------------
# East column: transform buffers around the engine band
# ----------------------------------------------------------------------------
set east_x   [expr {$core_right - $edge_strip - $macro_halo - $sram_width}]
set middle_y [expr {$core_bottom + $core_height / 2}]
set ping_y   [on_grid [expr {$middle_y - $transform_band / 2 - $sram_height}] 3.78]
set pong_y   [above [expr {$ping_y + $sram_height + $transform_band}]]
place [lindex $transform 0] $east_x $ping_y MX
place [lindex $transform 1] $east_x $pong_y R0

# The soft-value and context memories sit above the upper transform buffer,
# back to back with it, and face each other across one shared channel.
set soft_y    [above [expr {$pong_y + $sram_height + $macro_halo}]]
set context_y [above [expr {$soft_y + $soft_height + $pin_channel}]]
place [lindex $soft 0]    $east_x $soft_y    MX
place [lindex $context 0] $east_x $context_y R0

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus FIRM
    }
}

# Rows under the macros go, and so does the row next to each pin edge, whose
# rail would touch the macro's Metal1.
cut_rows -halo_width_x $macro_halo -halo_width_y $row_clearance

# ----------------------------------------------------------------------------
# Halos and channels
# ----------------------------------------------------------------------------
# A hard blockage keeps cells out of the halo on the three sides without
# pins. The pin side gets a soft blockage across the channel in front of it
# instead, which keeps the channel for the registers that the pins serve.
proc blockage {left bottom right top soft} {
    set dbu [[ord::get_db_block] getDefUnits]
    set box [odb::dbBlockage_create [ord::get_db_block] \
        [expr {round($left * $dbu)}] [expr {round($bottom * $dbu)}] \
        [expr {round($right * $dbu)}] [expr {round($top * $dbu)}]]
    if {$soft} {
        $box setSoft
    }
    return $box
}

foreach macro $placed {
    lassign $macro name low_x low_y high_x high_y facing
    set halo_x0 [expr {$low_x - $macro_halo}]
    set halo_x1 [expr {$high_x + $macro_halo}]
    blockage $halo_x0 $low_y $low_x $high_y 0
    blockage $high_x $low_y $halo_x1 $high_y 0
    if {$facing eq "up"} {
        blockage $halo_x0 [expr {$low_y - $macro_halo}] $halo_x1 $low_y 0
        blockage $low_x $high_y $high_x [expr {$high_y + $pin_channel / 2}] 1
    } else {
        blockage $halo_x0 $high_y $halo_x1 [expr {$high_y + $macro_halo}] 0
        blockage $low_x [expr {$low_y - $pin_channel / 2}] $high_x $low_y 1
    }
}

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/macros
write_db  $flow_dir/macros/$top.odb
write_def $flow_dir/macros/$top.def
