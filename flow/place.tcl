# ============================================================================
# place.tcl
# Timing-driven global placement, read registers at the macros
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/grid/$top.odb
set timing_modes $all_modes
source flow/timing.tcl

set block [ord::get_db_block]
set dbu   [$block getDefUnits]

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

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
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
