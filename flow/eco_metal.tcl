# ============================================================================
# eco_metal.tcl
# Metal-only ECO on spare cells of a released layout
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

set phase    $::env(ECO_PHASE)
set base_dir $::env(ECO_BASE)
set eco_dir  $flow_dir/eco_metal
file mkdir $eco_dir

# ----------------------------------------------------------------------------
# Patch plan
# ----------------------------------------------------------------------------
# Each patch of eco_diff.py names a register input, its present net and a
# term that the new next state ORs, ANDs or XORs in: one existing net, or
# the AND of two, each in either polarity. An OR or AND of one net as it is
# takes a spare nor2 (or) or nand2 (and) with an inverter behind it. A spare
# mux2 would do it in one cell, but its A0 pin lies inside A1 and could not
# be reached without moving the wires over it.
source $::env(ECO_PATCH)
if {![llength $eco_patches]} {
    error "eco_metal: the patch file lists no change"
}

set eco_top_layer Metal3
set spare_gates {or sg13g2_nor2_2 and sg13g2_nand2_2}
set spare_inverter sg13g2_inv_2
set spare_tie      sg13g2_tielo

# Every other patch maps onto the fewest cells of one spare group, from its
# inverters, nand2s, nor2s, a21o (X = A1 A2 + B1) and o21ai (Y = !((A1 +
# A2) B1)). A recipe is keyed by the operation and the polarity of each term
# net, and its cells connect by signal: old is the present net, x and y the
# term nets, w1 to w3 new nets between the cells, and out the register's
# new net. An exclusive OR is taken as XNOR(old, !t) = o21ai(old, !t,
# nand2(old, !t)), since no group holds an xor cell.
set spare_recipes {
    {or 0}    {{inv {A old Y w1}} {nand2 {A w1 B x Y out}}}
    {or 1 1}  {{a21o {A1 x A2 y B1 old X out}}}
    {or 0 1}  {{inv {A x Y w1}} {a21o {A1 w1 A2 y B1 old X out}}}
    {or 1 0}  {{inv {A y Y w1}} {a21o {A1 x A2 w1 B1 old X out}}}
    {or 0 0}  {{inv {A old Y w1}} {o21ai {A1 x A2 y B1 w1 Y out}}}
    {and 0}   {{inv {A old Y w1}} {nor2 {A w1 B x Y out}}}
    {and 1 1} {{nand2 {A x B y Y w1}} {inv {A old Y w2}} {nor2 {A w1 B w2 Y out}}}
    {and 0 1} {{nand2 {A old B y Y w1}} {nor2 {A x B w1 Y out}}}
    {and 1 0} {{nand2 {A old B x Y w1}} {nor2 {A y B w1 Y out}}}
    {and 0 0} {{nor2 {A x B y Y w1}} {nand2 {A old B w1 Y w2}} {inv {A w2 Y out}}}
    {xor 1}   {{inv {A x Y w1}} {nand2 {A old B w1 Y w2}} {o21ai {A1 old A2 w1 B1 w2 Y out}}}
    {xor 0}   {{nand2 {A old B x Y w1}} {o21ai {A1 old A2 x B1 w1 Y out}}}
    {xor 1 1} {{nand2 {A x B y Y w1}} {nand2 {A old B w1 Y w2}} {o21ai {A1 old A2 w1 B1 w2 Y out}}}
    {xor 0 1} {{inv {A x Y w1}} {nand2 {A w1 B y Y w2}} {nand2 {A old B w2 Y w3}} {o21ai {A1 old A2 w2 B1 w3 Y out}}}
    {xor 1 0} {{inv {A y Y w1}} {nand2 {A x B w1 Y w2}} {nand2 {A old B w2 Y w3}} {o21ai {A1 old A2 w2 B1 w3 Y out}}}
    {xor 0 0} {{a21o {A1 x A2 x B1 y X w1}} {nand2 {A old B w1 Y w2}} {o21ai {A1 old A2 w1 B1 w2 Y out}}}
}
set spare_kinds {}
foreach {master count} $spare_cells {
    dict set spare_kinds $master [regsub {^sg13g2_(.*)_\d+$} $master {\1}]
}

proc centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# A spare is free while its output is open and every input is on a net that
# a spare tie cell drives.
proc spare_is_free {inst} {
    global spare_tie
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        set net [$term getNet]
        if {[$term isOutputSignal]} {
            if {$net ne "NULL"} {
                return 0
            }
            continue
        }
        if {$net eq "NULL"} {
            return 0
        }
        set tied 0
        foreach driver [$net getITerms] {
            if {[$driver isOutputSignal] && [[[$driver getInst] getMaster] getName] eq $spare_tie} {
                set tied 1
            }
        }
        if {!$tied} {
            return 0
        }
    }
    return 1
}

# Free spares of a master, nearest a point first
proc spares_by_distance {master point taken} {
    set block [ord::get_db_block]
    lassign $point x y
    set found {}
    foreach inst [$block getInsts] {
        if {![string match spare_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || [$inst getName] in $taken || ![spare_is_free $inst]} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        lappend found [list $inst [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
    }
    if {![llength $found]} {
        error "eco_metal: no free $master spare left"
    }
    set spares {}
    foreach entry [lsort -integer -index 1 $found] {
        lappend spares [lindex $entry 0]
    }
    return $spares
}

# The nets of a correction are routed again on Metal1 to Metal3 alone, and
# a net that the base routes higher would change the masks above. The first
# correction of eco_diff.py whose term nets the base keeps that low is taken.
proc chosen_correction {patch} {
    global eco_top_layer
    set block [ord::get_db_block]
    set tech  [ord::get_db_tech]
    set top_level [[$tech findLayer $eco_top_layer] getRoutingLevel]
    lassign $patch register pin old_net operation terms alternatives
    foreach correction [concat [list [list $operation $terms]] $alternatives] {
        set low 1
        foreach term [lindex $correction 1] {
            set net [$block findNet [lindex $term 0]]
            if {$net eq "NULL" || [$net getWire] eq "NULL"} {
                continue
            }
            foreach box [wire_boxes [$net getWire]] {
                if {[[$tech findLayer [lindex $box 0]] getRoutingLevel] > $top_level} {
                    set low 0
                    break
                }
            }
        }
        if {$low} {
            return $correction
        }
    }
    error "eco_metal: $register: every correction takes a net routed above $eco_top_layer"
}

# Cells of a recipe from one spare group. The groups that hold every cell
# it needs are ranked by the summed distance of those cells to the
# register. Try 0 takes the nearest group, an odd try the other copies of
# the kinds that a group holds twice, and every second try the next group.
proc plan_recipe {register net signals recipe try taken} {
    global spare_kinds
    set block [ord::get_db_block]
    lassign [centre [$block findInst $register]] x y

    set needed {}
    foreach cell $recipe {
        dict incr needed [lindex $cell 0]
    }
    set free {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![regexp {^(spare_\d+)_} $name -> group] || $name in $taken} {
            continue
        }
        set master [[$inst getMaster] getName]
        if {![dict exists $spare_kinds $master] || ![dict exists $needed [dict get $spare_kinds $master]]
            || ![spare_is_free $inst]} {
            continue
        }
        lassign [centre $inst] spare_x spare_y
        dict lappend free $group [list [dict get $spare_kinds $master] $inst [expr {abs($spare_x - $x) + abs($spare_y - $y)}]]
    }

    set groups {}
    dict for {group spares} $free {
        set cost 0
        set chosen {}
        dict for {kind count} $needed {
            set copies [lsort -integer -index 2 [lsearch -all -inline -index 0 $spares $kind]]
            if {[llength $copies] < $count} {
                set cost ""
                break
            }
            foreach copy [lrange $copies 0 [expr {$count - 1}]] {
                incr cost [lindex $copy 2]
            }
            if {$try % 2} {
                set copies [lreverse $copies]
            }
            foreach copy [lrange $copies 0 [expr {$count - 1}]] {
                dict lappend chosen $kind [[lindex $copy 1] getName]
            }
        }
        if {$cost ne ""} {
            lappend groups [list $group $cost $chosen]
        }
    }
    if {![llength $groups]} {
        error "eco_metal: $register: no spare group holds [join [lmap {kind count} $needed {string cat "$count $kind"}] {, }]"
    }
    set groups [lsort -integer -index 1 $groups]
    set chosen [lindex $groups [expr {min($try / 2, [llength $groups] - 1)}] 2]

    dict set signals out $net
    foreach internal {w1 w2 w3} {
        dict set signals $internal ${net}_$internal
    }
    set cells {}
    foreach cell $recipe {
        lassign $cell kind pins
        set copies [dict get $chosen $kind]
        dict set chosen $kind [lrange $copies 1 end]
        set nets {}
        foreach {pin signal} $pins {
            lappend nets $pin [dict get $signals $signal]
        }
        lappend cells [list [lindex $copies 0] $nets]
    }
    return $cells
}

# One entry per patch: the register, its pin, the net that now drives it,
# and each spare with its pins by net. Try 0 takes the free gate nearest the
# register and the free inverter nearest that gate. A later try, for a route
# that did not close, swaps the gate's inputs and then moves on to the next
# gate out.
proc plan_patches {try} {
    global eco_patches spare_gates spare_inverter spare_recipes
    set block [ord::get_db_block]
    set plan  {}
    set taken {}
    foreach patch $eco_patches {
        lassign $patch register pin old_net
        lassign [chosen_correction $patch] operation terms
        set inst [$block findInst $register]
        if {$inst eq "NULL"} {
            error "eco_metal: register $register not found"
        }
        set held [[$inst findITerm $pin] getNet]
        if {$held eq "NULL" || [$held getName] ne $old_net} {
            error "eco_metal: $register/$pin is not on $old_net"
        }
        set key [concat $operation [lmap term $terms {lindex $term 1}]]
        if {[dict exists $spare_recipes $key]} {
            set signals [dict create old $old_net]
            foreach term $terms signal {x y} {
                if {$term eq ""} {
                    continue
                }
                # The database keeps the DEF's escaped brackets (state\[1\]), which
                # the route phase must match by name to route the net.
                set term_net [$block findNet [lindex $term 0]]
                if {$term_net eq "NULL"} {
                    error "eco_metal: net [lindex $term 0] not found"
                }
                dict set signals $signal [$term_net getName]
            }
            set stem [regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} [lindex [split $register .] end] ""] _]
            set net  eco_[string trim $stem _]
            set cells [plan_recipe $register $net $signals [dict get $spare_recipes $key] $try $taken]
            foreach cell $cells {
                lappend taken [lindex $cell 0]
            }
            lappend plan [list $register $pin $net $cells]
            continue
        }
        if {![dict exists $spare_gates $operation] || [llength $terms] != 1 || [lindex $terms 0 1] != 1} {
            error "eco_metal: $register: no spare mapping for $operation of $terms"
        }
        set term [lindex $terms 0 0]
        if {[$block findNet $term] eq "NULL"} {
            error "eco_metal: net $term not found"
        }
        set stem [regsub -all {[^A-Za-z0-9]+} [regsub {\$.*$} [lindex [split $register .] end] ""] _]
        set net  eco_[string trim $stem _]
        set gates [spares_by_distance [dict get $spare_gates $operation] [centre $inst] $taken]
        set gate  [lindex $gates [expr {min($try / 2, [llength $gates] - 1)}]]
        lappend taken [$gate getName]
        set inverter [lindex [spares_by_distance $spare_inverter [centre $gate] $taken] 0]
        lappend taken [$inverter getName]
        set inputs [expr {$try % 2 ? [list A $term B $old_net] : [list A $old_net B $term]}]
        lappend plan [list $register $pin $net [list \
            [list [$gate getName] [concat $inputs [list Y ${net}_n]]] \
            [list [$inverter getName] [list A ${net}_n Y $net]]]]
    }
    return $plan
}

# A plan read back must still fit the database: its spares free, and each
# register pin on the net that the gate now takes.
proc check_plan {plan} {
    global eco_patches
    set block [ord::get_db_block]
    foreach entry $plan patch $eco_patches {
        lassign $entry register pin net cells
        set old_net [lindex $patch 2]
        if {[[[$block findInst $register] findITerm $pin] getNet] ne [$block findNet $old_net]} {
            error "eco_metal: $register/$pin is not on $old_net"
        }
        foreach cell $cells {
            set spare [$block findInst [lindex $cell 0]]
            if {$spare eq "NULL" || ![spare_is_free $spare]} {
                error "eco_metal: spare [lindex $cell 0] is not free"
            }
        }
    }
}

# Nets whose pins the plan changes: present, term and new nets, and the tie
# nets that the spares leave
proc plan_nets {plan} {
    set block [ord::get_db_block]
    set nets {}
    foreach entry $plan {
        lassign $entry register pin net cells
        foreach cell $cells {
            lassign $cell spare pins
            foreach {spare_pin name} $pins {
                dict set nets $name 1
            }
            foreach term [[$block findInst $spare] getITerms] {
                set tie [$term getNet]
                if {$tie ne "NULL" && ![$tie isSpecial]} {
                    dict set nets [$tie getName] 1
                }
            }
        }
    }
    dict keys $nets
}

# Spares and their tie nets are dont_touch, which is lifted for the edit
# and set again after it.
proc apply_plan {plan} {
    set block [ord::get_db_block]
    foreach entry $plan {
        lassign $entry register pin net cells
        foreach cell $cells {
            lassign $cell spare_name pins
            set spare [$block findInst $spare_name]
            set ties {}
            foreach term [$spare getITerms] {
                set tie [$term getNet]
                if {$tie ne "NULL" && ![$tie isSpecial]} {
                    lappend ties $tie
                    $tie setDoNotTouch 0
                }
            }
            $spare setDoNotTouch 0
            foreach {spare_pin name} $pins {
                set term [$spare findITerm $spare_pin]
                set target [$block findNet $name]
                if {$target eq "NULL"} {
                    set target [odb::dbNet_create $block $name]
                }
                $term disconnect
                $term connect $target
            }
            $spare setDoNotTouch 1
            foreach tie $ties {
                $tie setDoNotTouch 1
            }
        }
        set register_pin [[$block findInst $register] findITerm $pin]
        $register_pin disconnect
        $register_pin connect [$block findNet $net]
    }
}

proc drop_wires {nets} {
    set block [ord::get_db_block]
    foreach name $nets {
        set net [$block findNet $name]
        if {$net ne "NULL" && [$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
    }
}

# Bounding box of the pins of some nets, in database units
proc pin_box {nets} {
    set block [ord::get_db_block]
    set box {}
    foreach name $nets {
        set net [$block findNet $name]
        if {$net eq "NULL"} {
            continue
        }
        foreach term [$net getITerms] {
            set inst_box [[$term getInst] getBBox]
            set box [grow_box $box [list [$inst_box xMin] [$inst_box yMin] [$inst_box xMax] [$inst_box yMax]]]
        }
    }
    return $box
}

proc grow_box {box other} {
    if {$box eq ""} {
        return $other
    }
    lassign $box x0 y0 x1 y1
    lassign $other u0 v0 u1 v1
    list [expr {min($x0, $u0)}] [expr {min($y0, $v0)}] [expr {max($x1, $u1)}] [expr {max($y1, $v1)}]
}

proc boxes_meet {a b} {
    lassign $a x0 y0 x1 y1
    lassign $b u0 v0 u1 v1
    expr {$x0 <= $u1 && $u0 <= $x1 && $y0 <= $v1 && $v0 <= $y1}
}

proc expand {box distance} {
    lassign $box x0 y0 x1 y1
    list [expr {$x0 - $distance}] [expr {$y0 - $distance}] [expr {$x1 + $distance}] [expr {$y1 + $distance}]
}

# Metal boxes of a wire as {layer x0 y0 x1 y1}, vias by their layers
proc wire_boxes {wire} {
    set boxes {}
    set shapes [odb::dbWireShapeItr]
    set shape  [odb::dbShape]
    $shapes begin $wire
    while {[$shapes next $shape]} {
        if {[$shape isVia]} {
            set via [$shape getTechVia]
            if {$via eq "NULL"} {
                set via [$shape getVia]
            }
            lassign [$shape getViaXY] x y
            foreach box [$via getBoxes] {
                lappend boxes [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                    [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
            }
        } else {
            set box [$shape getBox]
            lappend boxes [list [[$shape getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# ============================================================================
# Route phase
# ============================================================================
# The router redraws wires of nets it was not asked to touch, so the patched
# nets are routed in a scratch copy read from the DEF. Every other net near
# them is held as special wiring there, and only the patched nets' wiring is
# kept, in a file that the apply phase copies into the database.
if {$phase eq "route"} {
    read_def $base_dir/$top.def
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set try   [expr {[info exists ::env(ECO_TRY)] ? $::env(ECO_TRY) : 0}]
    set plan  [plan_patches $try]
    set nets  [plan_nets $plan]
    puts "eco_metal: try $try: [join [lmap entry $plan {lmap cell [lindex $entry 3] {lindex $cell 0}}] {, }]"

    # Scratch window
    # The new wires must stay inside the window, and every net with metal
    # within the hold margin around it is held, so that no wire outside the
    # scratch copy's care comes near the new ones.
    set window_margin [expr {round(20.0 * $dbu)}]
    set hold_margin   [expr {round(10.0 * $dbu)}]
    set window [expand [pin_box $nets] $window_margin]
    set hold   [expand $window $hold_margin]

    # Held and dropped nets
    # Nets beyond the hold margin are dropped from the copy, so that the
    # router's lower top layer sends none of them round again.
    set held    0
    set dropped 0
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getName] in $nets} {
            continue
        }
        set wire [$net getWire]
        if {$wire eq "NULL"} {
            odb::dbNet_destroy $net
            incr dropped
            continue
        }
        set wire_box [$wire getBBox]
        if {![boxes_meet $hold [list [$wire_box xMin] [$wire_box yMin] [$wire_box xMax] [$wire_box yMax]]]} {
            odb::dbNet_destroy $net
            incr dropped
            continue
        }
        set swire [odb::dbSWire_create $net ROUTED]
        set shapes [odb::dbWireShapeItr]
        set shape  [odb::dbShape]
        $shapes begin [$net getWire]
        while {[$shapes next $shape]} {
            if {[$shape isVia]} {
                set via [$shape getTechVia]
                if {$via eq "NULL"} {
                    set via [$shape getVia]
                }
                lassign [$shape getViaXY] x y
                odb::dbSBox_create $swire $via $x $y NONE
            } else {
                set box [$shape getBox]
                odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
            }
        }
        odb::dbWire_destroy [$net getWire]
        $net setSpecial
        incr held
    }
    puts "eco_metal: $held nets held as special wiring around the patch, $dropped dropped from the copy"

    # The router keeps clear of fill, which leaves it no room at the spares.
    # Fill in the window goes in the scratch copy. In the database only the
    # shapes too near the new wires are removed.
    set cleared 0
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        if {[boxes_meet $window [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
            odb::dbFill_destroy $fill
            incr cleared
        }
    }
    puts "eco_metal: $cleared fill shapes cleared in the scratch window"

    # Patch and route
    # The new wires keep to Metal1 to Metal3, so that the masks above them
    # stay as they were.
    set top_level [[[ord::get_db_tech] findLayer $eco_top_layer] getRoutingLevel]
    set_routing_layers -signal Metal1-$eco_top_layer
    foreach {layer share} $layer_adjustments {
        if {[[[ord::get_db_tech] findLayer $layer] getRoutingLevel] <= $top_level} {
            set_global_routing_layer_adjustment $layer $share
        }
    }
    set cells_before [llength [$block getInsts]]
    global_route -start_incremental
    apply_plan $plan
    drop_wires $nets
    global_route -end_incremental
    detailed_route \
        -output_drc           $eco_dir/violations.rpt \
        -bottom_routing_layer Metal1 \
        -top_routing_layer    $eco_top_layer \
        -or_seed              $route_seed \
        {*}$route_options

    # Checks on the scratch route
    if {[llength [$block getInsts]] != $cells_before} {
        error "eco_metal: the router added cells"
    }
    if {[file size $eco_dir/violations.rpt] > 0} {
        error "eco_metal: the router left violations, see $eco_dir/violations.rpt"
    }
    lassign $window x0 y0 x1 y1
    foreach name $nets {
        set net [$block findNet $name]
        if {[$net getWire] eq "NULL"} {
            error "eco_metal: $name has no wire"
        }
        foreach box [wire_boxes [$net getWire]] {
            lassign $box layer u0 v0 u1 v1
            if {$u0 < $x0 || $v0 < $y0 || $u1 > $x1 || $v1 > $y1} {
                error "eco_metal: $name leaves the scratch window on $layer"
            }
        }
    }

    # Wiring out
    set wires {}
    foreach name $nets {
        set net     [$block findNet $name]
        set decoder [odb::dbWireDecoder]
        $decoder begin [$net getWire]
        set steps {}
        while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
            if {[$decoder getRule] ne "NULL"} {
                error "eco_metal: $name has a non-default rule"
            }
            switch $code \
                $odb::dbWireDecoder_PATH {
                    lappend steps [list path [[$decoder getLayer] getName] [$decoder getWireType]]
                } $odb::dbWireDecoder_JUNCTION {
                    lappend steps [list junction [$decoder getJunctionValue] [$decoder getWireType]]
                } $odb::dbWireDecoder_SHORT {
                    lappend steps [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } $odb::dbWireDecoder_VWIRE {
                    lappend steps [list vwire [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]]
                } $odb::dbWireDecoder_POINT {
                    lappend steps [list point {*}[$decoder getPoint] [$decoder getJunctionId]]
                } $odb::dbWireDecoder_POINT_EXT {
                    lappend steps [list point_ext {*}[$decoder getPoint_ext] [$decoder getJunctionId]]
                } $odb::dbWireDecoder_VIA {
                    lappend steps [list via [[$decoder getVia] getName] [$decoder getJunctionId]]
                } $odb::dbWireDecoder_TECH_VIA {
                    lappend steps [list tech_via [[$decoder getTechVia] getName] [$decoder getJunctionId]]
                } $odb::dbWireDecoder_RECT {
                    lappend steps [list rect {*}[$decoder getRect]]
                } $odb::dbWireDecoder_ITERM {
                    set term [$decoder getITerm]
                    lappend steps [list iterm [[$term getInst] getName] [[$term getMTerm] getName]]
                } $odb::dbWireDecoder_BTERM {
                    lappend steps [list bterm [[$decoder getBTerm] getName]]
                } default {
                    error "eco_metal: $name: wire code $code is not copied"
                }
        }
        lappend wires [list $name $steps]
    }
    set channel [open $eco_dir/wires.tcl w]
    puts $channel "# Generated by flow/eco_metal.tcl, route phase, from $base_dir/$top.def"
    puts $channel [list set eco_plan $plan]
    puts $channel [list set eco_window $window]
    puts $channel [list set eco_wires $wires]
    close $channel
    puts "eco_metal: [llength $nets] nets routed in the scratch copy: [join $nets {, }]"
    exit
}

# ============================================================================
# Apply phase
# ============================================================================
if {$phase eq "apply"} {
    read_db $base_dir/$top.odb
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set tech  [ord::get_db_tech]
    source $eco_dir/wires.tcl

    set plan $eco_plan
    check_plan $plan
    set nets [plan_nets $plan]
    apply_plan $plan
    drop_wires $nets

    # Wiring in
    # Junctions refer to earlier points of the same wire by their place in
    # the wire, which the copy keeps in a map.
    foreach entry $eco_wires {
        lassign $entry name steps
        set net     [$block findNet $name]
        set encoder [odb::dbWireEncoder]
        $encoder begin [odb::dbWire_create $net]
        set junctions {}
        foreach step $steps {
            set rest [lrange $step 1 end]
            switch [lindex $step 0] {
                path {
                    lassign $rest layer type
                    $encoder newPath [$tech findLayer $layer] $type
                }
                junction {
                    lassign $rest id type
                    $encoder newPath [dict get $junctions $id] $type
                }
                short {
                    lassign $rest id layer type
                    $encoder newPathShort [dict get $junctions $id] [$tech findLayer $layer] $type
                }
                vwire {
                    lassign $rest id layer type
                    $encoder newPathVirtualWire [dict get $junctions $id] [$tech findLayer $layer] $type
                }
                point {
                    lassign $rest x y id
                    dict set junctions $id [$encoder addPoint $x $y]
                }
                point_ext {
                    lassign $rest x y extension id
                    dict set junctions $id [$encoder addPoint $x $y $extension 0]
                }
                via {
                    lassign $rest via id
                    dict set junctions $id [$encoder addVia [$block findVia $via]]
                }
                tech_via {
                    lassign $rest via id
                    dict set junctions $id [$encoder addTechVia [$tech findVia $via]]
                }
                rect {
                    $encoder addRect {*}$rest
                }
                iterm {
                    lassign $rest inst pin
                    $encoder addITerm [[$block findInst $inst] findITerm $pin]
                }
                bterm {
                    $encoder addBTerm [$block findBTerm [lindex $rest 0]]
                }
            }
        }
        $encoder end
    }

    # ------------------------------------------------------------------------
    # Metal fill
    # ------------------------------------------------------------------------
    # Fill is held as it was, but for shapes nearer a new wire than the fill
    # rules' space to other metal, which are removed. No fill is added.
    set clearance {}
    foreach {layer values} $metal_fill {
        dict set clearance $layer [expr {round([lindex $values 4] * $dbu)}]
    }
    set new_boxes {}
    foreach name $nets {
        lappend new_boxes {*}[wire_boxes [[$block findNet $name] getWire]]
    }
    set removed {}
    set area [expand $eco_window [expr {round(10.0 * $dbu)}]]
    foreach fill [$block getFills] {
        set rect [$fill getRect]
        set fill_box [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
        if {![boxes_meet $area $fill_box]} {
            continue
        }
        set layer [[$fill getTechLayer] getName]
        foreach box $new_boxes {
            if {[lindex $box 0] eq $layer && [boxes_meet [expand [lrange $box 1 end] [dict get $clearance $layer]] $fill_box]} {
                dict incr removed $layer
                odb::dbFill_destroy $fill
                break
            }
        }
    }
    set removed_text {}
    dict for {layer count} $removed {
        lappend removed_text "$count on $layer"
    }
    puts "eco_metal: fill shapes removed: [expr {[llength $removed_text] ? [join $removed_text {, }] : {none}}]"

    # ------------------------------------------------------------------------
    # Checks
    # ------------------------------------------------------------------------
    set antenna_faults 0
    foreach name $nets {
        incr antenna_faults [check_antennas -net $name]
    }
    if {$antenna_faults} {
        error "eco_metal: $antenna_faults antenna violations on the patched nets"
    }

    # ------------------------------------------------------------------------
    # Save
    # ------------------------------------------------------------------------
    write_db  $eco_dir/$top.odb
    write_def $eco_dir/$top.def
    write_verilog -remove_cells $filler_cells $eco_dir/$top.v

    # Record of the change
    set record [open $eco_dir/changes.txt w]
    puts $record "# Generated by flow/eco_metal.tcl, apply phase"
    puts $record [format "%-36s %-18s %-16s %10s %10s" register spare master x_um y_um]
    foreach entry $plan {
        lassign $entry register pin net cells
        foreach cell $cells {
            set spare [$block findInst [lindex $cell 0]]
            lassign [$spare getLocation] x y
            puts $record [format "%-36s %-18s %-16s %10.3f %10.3f" $register [$spare getName] \
                [[$spare getMaster] getName] [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
        }
    }
    puts $record "nets routed again: [join $nets {, }]"
    puts $record "fill shapes removed: [expr {[llength $removed_text] ? [join $removed_text {, }] : {none}}]"
    close $record
    exit
}

# ============================================================================
# Timing phase
# ============================================================================
# Setup and hold at the registers that the patched nets reach, in every mode
# at the slow, typical and fast corners. It runs on the base and on the
# patched database alike, from their own sessions, since extraction drops
# the router's patches.
if {$phase eq "timing"} {
    read_db $::env(ECO_TIMED)
    set block [ord::get_db_block]
    set ::clock_tree_built 1

    # Corners and modes
    # The flow's stages time the slow and fast corners. Sign-off also has a
    # typical one, which the scenes here add.
    proc new_libraries {known} {
        set names {}
        foreach library [get_libs *] {
            if {[get_name $library] ni $known} {
                lappend names [get_name $library]
            }
        }
        return $names
    }
    set slow_corner [new_libraries {}]
    foreach name $fast_libraries {
        read_liberty [view_of lib $name]
    }
    foreach macro $macros {
        read_liberty [lindex [glob $platform/lib/${macro}_fast_*.lib $kit/*/lib/${macro}_fast_*.lib] 0]
    }
    set fast_corner [new_libraries $slow_corner]
    read_liberty [view_of lib sg13g2_stdcell_typ_1p20V_25C.lib]
    read_liberty [view_of lib sg13g2_io_typ_1p2V_3p3V_25C.lib]
    foreach macro $macros {
        read_liberty [view_of lib ${macro}_typ_1p20V_25C.lib]
    }
    set typical_corner [new_libraries [concat $slow_corner $fast_corner]]

    foreach mode $all_modes {
        read_sdc -mode $mode constraints/$mode.sdc
    }
    foreach mode $all_modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_corner
        define_scene ${mode}_typ  -mode $mode -liberty $typical_corner
        define_scene ${mode}_fast -mode $mode -liberty $fast_corner
    }
    source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
    foreach mode $all_modes {
        set_mode $mode
        set_propagated_clock [all_clocks]
    }
    set_mode [lindex $all_modes 0]
    extract_parasitics -ext_model_file $platform/rcx_patterns.rules {*}$extract_options

    # Endpoints
    # The register of each patch and every endpoint behind its present and
    # term nets, found from their drivers
    set endpoints {}
    foreach patch $eco_patches {
        lassign $patch register pin old_net
        lassign [chosen_correction $patch] operation terms
        set nets [list $old_net]
        foreach term $terms {
            lappend nets [lindex $term 0]
        }
        foreach name $nets {
            foreach term [[$block findNet $name] getITerms] {
                if {[$term isOutputSignal]} {
                    set driver [get_pins [[$term getInst] getName]/[[$term getMTerm] getName]]
                    foreach endpoint [get_fanout -from $driver -endpoints_only -flat] {
                        dict set endpoints [get_full_name $endpoint] 1
                    }
                }
            }
        }
    }

    set report [open $eco_dir/timing_$::env(ECO_LABEL).txt w]
    puts $report "# Generated by flow/eco_metal.tcl, timing phase, from $::env(ECO_TIMED)"
    puts $report [format "%-14s %-44s %10s %10s" scene endpoint setup_ns hold_ns]
    foreach scene [lsort [sta::scenes]] {
        set scene_name [$scene name]
        foreach endpoint [lsort [dict keys $endpoints]] {
            set slacks {}
            foreach delay {max min} {
                set paths [find_timing_paths -to [get_pins $endpoint] -scenes $scene_name -path_delay $delay]
                lappend slacks [expr {[llength $paths] ? [format %.3f [get_property [lindex $paths 0] slack]] : "-"}]
            }
            puts $report [format "%-14s %-44s %10s %10s" $scene_name $endpoint {*}$slacks]
        }
    }
    close $report
    exit
}

error "eco_metal: ECO_PHASE must be route, apply or timing, not $phase"
