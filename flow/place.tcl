# ============================================================================
# place.tcl
# Boundary-scan cells at their pads, global placement, read registers
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/grid/$top.odb
set timing_modes $all_modes
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

# ----------------------------------------------------------------------------
# Boundary-scan cells
# ----------------------------------------------------------------------------
# Each cell of the boundary-scan register stands just inside the core edge in
# front of its pad's core-side pin, so that the pin, the cell and the pad's
# neighbours in the register lie close together. The multiplexer goes
# nearest the pin, then the update and capture stages and the gates that
# feed them alone. They are held on row sites from the start, so that
# global placement draws the logic of each pin towards them, and the stitch
# legalizes the other cells around them.
set core       [$block getCoreArea]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set boundary   {}
foreach inst [$block getInsts] {
    if {[regexp {^u_bsc_([^.]+)\.} [$inst getName] -> port]} {
        dict lappend boundary $port $inst
    }
}

proc feeds_only {driver load} {
    foreach term [$driver getITerms] {
        if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            foreach other [[$term getNet] getITerms] {
                if {![$other isOutputSignal] && [$other getInst] ne $load} {
                    return 0
                }
            }
            return 1
        }
    }
    return 0
}

proc cell_order {insts} {
    set ranked {}
    foreach inst $insts {
        set name [$inst getName]
        set rank [expr {[string match *mux* $name] ? 0 : [string match *update_stage* $name] ? 1 : 2}]
        lappend ranked [list $rank $name $inst]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 $ranked]] {
        set inst [lindex $entry 2]
        lappend ordered $inst
        set data [$inst findITerm D]
        if {$data eq "NULL" || [$data getNet] eq "NULL"} {
            continue
        }
        foreach term [[$data getNet] getITerms] {
            set driver [$term getInst]
            if {[$term isOutputSignal] && [string match CORE* [[$driver getMaster] getType]]
                && ![string match u_bsc_* [$driver getName]] && [feeds_only $driver $inst]} {
                lappend ordered $driver
            }
        }
    }
    return $ordered
}

# Side of the core that a pad faces
proc pad_side {pad} {
    set die [[ord::get_db_block] getDieArea]
    set box [$pad getBBox]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

# Rows that hold a run of the given width from a start point, nearest the
# given height first. A west or east run starts at the core edge and goes
# inwards, a south or north run is centred on the pin.
set boundary_taken {}
proc free_run {side pin_x pin_y width} {
    global block core site_width boundary_taken
    set candidates {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        switch $side {
            west  { set start [$core xMin]; set distance [expr {abs([$box yMin] + [$box dy] / 2 - $pin_y)}] }
            east  { set start [expr {[$core xMax] - $width}]; set distance [expr {abs([$box yMin] + [$box dy] / 2 - $pin_y)}] }
            south { set start [expr {$pin_x - $width / 2}]; set distance [expr {[$box yMin] - [$core yMin]}] }
            north { set start [expr {$pin_x - $width / 2}]; set distance [expr {[$core yMax] - [$box yMax]}] }
        }
        set start [expr {[$box xMin] + int(ceil(double($start - [$box xMin]) / $site_width)) * $site_width}]
        if {$side eq "east" && $start + $width > [$core xMax]} {
            incr start -$site_width
        }
        if {$start < [$box xMin] || $start + $width > [$box xMax]} {
            continue
        }
        set clear 1
        foreach span [expr {[dict exists $boundary_taken [$box yMin]] ? [dict get $boundary_taken [$box yMin]] : {}}] {
            if {$start < [lindex $span 1] && $start + $width > [lindex $span 0]} {
                set clear 0
            }
        }
        if {$clear} {
            lappend candidates [list $distance $start [$box yMin] [$row getOrient]]
        }
    }
    if {![llength $candidates]} {
        error "place: no free row for a boundary-scan cell on the $side side at ($pin_x, $pin_y)"
    }
    set best [lindex [lsort -integer -index 0 $candidates] 0]
    lassign $best - start y
    dict lappend boundary_taken $y [list $start [expr {$start + $width}]]
    lrange $best 1 3
}

set held 0
dict for {port insts} $boundary {
    set pad [$block findInst u_pad_$port]
    if {$pad eq "NULL"} {
        error "place: boundary-scan cell u_bsc_$port has no pad u_pad_$port"
    }
    set pin "NULL"
    foreach name {c2p p2c} {
        set term [$pad findITerm $name]
        if {$term ne "NULL" && [$term getNet] ne "NULL"} {
            set pin $term
            break
        }
    }
    if {$pin eq "NULL"} {
        error "place: pad u_pad_$port has no core-side pin in use"
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    set side    [pad_side $pad]
    set ordered [cell_order $insts]
    set width   0
    foreach inst $ordered {
        incr width [[$inst getMaster] getWidth]
    }
    lassign [free_run $side $pin_x $pin_y $width] x y orient
    # East of the core the run is filled from the edge inwards, so that the
    # multiplexer still stands nearest the pad.
    if {$side eq "east"} {
        set ordered [lreverse $ordered]
    }
    foreach inst $ordered {
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        incr x [[$inst getMaster] getWidth]
        incr held
    }
}
puts "Boundary-scan cells: [dict size $boundary] cells, $held instances held at their pads"

# ----------------------------------------------------------------------------
# Read registers
# ----------------------------------------------------------------------------
# Each macro's read data goes straight to its register. The macros' Liberty
# gives the read pins a capacitance limit of 0 at pin level, so placement and
# repair would buffer every read net. The nets are kept as they are.
set read_pins {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    foreach term [$inst getITerms] {
        if {[string match A_DOUT* [[$term getMTerm] getName]] && [$term getNet] ne "NULL"} {
            [$term getNet] setDoNotTouch 1
            lappend read_pins $term
        }
    }
}

global_placement -timing_driven -density $place_density -random_seed $place_seed

# Each read register is then moved next to its pin in the channel, onto one
# of the three rows nearest the macro's pin edge in turn, so that neighbours
# do not pile up, and on the row's sites, so that the stitch can hold them in
# place while it legalizes the cells around them.
proc rows_beside {macro} {
    set box   [$macro getBBox]
    set found {}
    foreach row [[ord::get_db_block] getRows] {
        set span [$row getBBox]
        if {[$span xMin] > [$box xMin] || [$span xMax] < [$box xMax]} {
            continue
        }
        if {[$macro getOrient] eq "MX" && [$span yMin] >= [$box yMax]} {
            lappend found [list [expr {[$span yMin] - [$box yMax]}] [$span yMin] [$span xMin] [$row getOrient]]
        } elseif {[$macro getOrient] ne "MX" && [$span yMax] <= [$box yMin]} {
            lappend found [list [expr {[$box yMin] - [$span yMax]}] [$span yMin] [$span xMin] [$row getOrient]]
        }
    }
    lrange [lsort -integer -index 0 $found] 0 2
}

set placed 0
foreach term $read_pins {
    set register ""
    foreach load [[$term getNet] getITerms] {
        if {[[$load getMTerm] getName] eq "D"} {
            set register [$load getInst]
        }
    }
    if {$register eq ""} {
        continue
    }
    set macro [$term getInst]
    if {![info exists beside([$macro getName])]} {
        set beside([$macro getName]) [rows_beside $macro]
    }
    set choices $beside([$macro getName])
    if {[llength $choices] < 3} {
        error "place: fewer than three rows in front of [$macro getName]"
    }
    lassign [lindex $choices [expr {$placed % 3}]] - y row_x orient
    lassign [$term getAvgXY] found pin_x pin_y
    set width [[$register getMaster] getWidth]
    set x [expr {$row_x + round(double($pin_x - $width / 2 - $row_x) / $site_width) * $site_width}]
    $register setOrient $orient
    $register setLocation $x $y
    incr placed
}
puts "Read registers: $placed moved to their macro pins"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/place
write_db  $flow_dir/place/$top.odb
write_def $flow_dir/place/$top.def
