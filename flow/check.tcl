# ============================================================================
# check.tcl
# Constraints, macros and supplies of the placed design
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/stitch/$top.odb
set timing_modes [list $::env(MODE)]
source flow/timing.tcl

if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block  [ord::get_db_block]
set faults 0
proc fault {text} {
    global faults
    puts "FAULT: $text"
    incr faults
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Every endpoint must be constrained in this mode. The timer's own list also
# holds ends that only a set_max_delay from an input without a clock reaches,
# and output ports that carry a generated clock; both are timed and are taken
# off it here. Objects that the constraints name but that match nothing are
# caught from the log.
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -loops -generated_clocks
}
set clock_ports {}
foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
        lappend clock_ports [get_full_name $source]
    }
}
set findings {}
foreach line [split $report "\n"] {
    set name [string trim $line]
    if {$name eq "" || [string match "Warning:*" $name]} {
        if {$name ne "" && ![string match "*unconstrained endpoint*" $name]} {
            lappend findings $name
        }
        continue
    }
    if {$name in $clock_ports} {
        continue
    }
    set object [get_ports -quiet $name]
    if {$object eq ""} {
        set object [get_pins -quiet $name]
    }
    if {$object ne "" && [llength [find_timing_paths -to $object -path_delay max -group_path_count 1]]} {
        continue
    }
    lappend findings "unconstrained endpoint $name"
}
foreach finding $findings {
    fault "[lindex $timing_modes 0]: $finding"
}

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------
set core  [$block getCoreArea]
set boxes {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set name [$inst getName]
    set box  [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        fault "macro $name is [$inst getPlacementStatus], not fixed"
    }
    if {[$inst getOrient] ni {R0 MX}} {
        fault "macro $name is turned [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        fault "macro $name lies outside the core"
    }
    if {[$box xMin] % 5 || [$box yMin] % 5} {
        fault "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
            && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            fault "macros $name and $other overlap"
        }
    }
    lappend boxes $name $box
}

# ----------------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------------
foreach inst [$block getInsts] {
    foreach term [$inst getITerms] {
        if {[[$term getMTerm] getSigType] in {POWER GROUND} && [$term getNet] eq "NULL"} {
            fault "supply pin [$inst getName]/[[$term getMTerm] getName] is on no net"
        }
    }
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net -floorplanning -dont_require_terminals} message]} {
        fault "$net grid is not in one piece: $message"
    }
}

puts "Checks in [lindex $timing_modes 0] mode: $faults faults"
if {$faults} {
    exit 1
}
