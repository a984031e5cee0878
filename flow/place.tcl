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

# Each read register is then moved next to its pin in the channel, on one of
# three rows so that neighbours do not pile up, and legalized with the rest
# after the stitch.
set row_height 3.78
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
    set box   [$macro getBBox]
    lassign [$term getAvgXY] found pin_x pin_y
    set width [[$register getMaster] getWidth]
    set row   [expr {$placed % 3 + 1}]
    set step  [expr {round(($row_clearance + $row * $row_height) * $dbu)}]
    if {[$macro getOrient] eq "MX"} {
        set y [expr {[$box yMax] + $step}]
    } else {
        set y [expr {[$box yMin] - $step - round($row_height * $dbu)}]
    }
    $register setLocation [expr {$pin_x - $width / 2}] $y
    incr placed
}
puts "Read registers: $placed moved to their macro pins"

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
file mkdir $flow_dir/place
write_db  $flow_dir/place/$top.odb
write_def $flow_dir/place/$top.def
