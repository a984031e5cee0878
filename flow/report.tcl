# ============================================================================
# report.tcl
# Timing, area and worst paths by unit for a stage
# ============================================================================

# Unit of a pin or instance name: the instance below the core, else the pads
# or the chip's ports.
proc unit_of {name} {
    if {[regexp {^u_core\.(g_channel\\?\[\d+\\?\]\.)?([A-Za-z0-9_]+)} $name -> channel unit]} {
        if {$channel ne ""} {
            return u_smp_buffer
        }
        return $unit
    }
    if {[string match u_pad_* $name]} {
        return pads
    }
    return ports
}

# Worst slack of a scene, for setup (max) or hold (min)
proc worst_of {scene delay} {
    set worst ""
    foreach path [find_timing_paths -scenes $scene -path_delay $delay -group_path_count 1] {
        set slack [get_property $path slack]
        if {$worst eq "" || $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

proc report_stage {folder} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]

    # Summary figures, by mode
    # Hold repair names its cells hold*, which counts them against their limit.
    set area 0.0
    set cells 0
    set hold_area 0.0
    set hold_cells 0
    set spare_cells 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[string match spare_* [$inst getName]]} {
            incr spare_cells
            continue
        }
        if {[string match CORE* [$master getType]] && ![string match sg13g2_fill_* [$master getName]]} {
            set cell_area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
            set area [expr {$area + $cell_area}]
            incr cells
            if {[string match hold* [$inst getName]]} {
                set hold_area [expr {$hold_area + $cell_area}]
                incr hold_cells
            }
        }
    }
    set summary [open $folder/summary.txt w]
    puts $summary [format "%-16s %d" cells $cells]
    puts $summary [format "%-16s %d" spare_cells $spare_cells]
    puts $summary [format "%-16s %.0f" cell_area_um2 $area]
    puts $summary [format "%-16s %d" hold_cells $hold_cells]
    puts $summary [format "%-16s %.2f" hold_share_pct [expr {100.0 * $hold_area / $area}]]
    foreach scene [sta::scenes] {
        set mode [string map {_slow ""} [$scene name]]
        set total 0.0
        set failing 0
        foreach path [find_timing_paths -scenes [$scene name] -path_delay max \
                          -group_path_count 100000 -endpoint_path_count 1 -slack_max 0] {
            set total [expr {$total + [get_property $path slack]}]
            incr failing
        }
        puts $summary [format "%-16s %.3f" wns_${mode}_ns [worst_of [$scene name] max]]
        puts $summary [format "%-16s %.3f" hold_${mode}_ns [worst_of [$scene name] min]]
        puts $summary [format "%-16s %.3f" tns_${mode}_ns $total]
        puts $summary [format "%-16s %d" failing_${mode} $failing]
    }

    # TDO is judged against the next falling edge of TCK. The same path
    # against the rising edge in between, half a period earlier, is given too.
    set tdo [lindex [find_timing_paths -to [get_ports tdo] -path_delay max -group_path_count 1] 0]
    if {$tdo ne ""} {
        set falling [get_property $tdo slack]
        puts $summary [format "%-16s %.3f" tdo_falling_ns $falling]
        puts $summary [format "%-16s %.3f" tdo_rising_ns [expr {$falling - 25.0}]]
    }
    close $summary

    report_checks -path_delay max -group_path_count 10 -digits 3 -fields {fanout capacitance slew} > $folder/paths.txt
    report_checks -to [get_ports tdo] -path_delay max -digits 3 > $folder/tdo.txt
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $folder/drv.txt

    # Worst endpoints by unit, over all modes: those that fail and those
    # within a fifth of the core period of failing
    set near 1.74
    set by_unit {}
    set failing {}
    set close {}
    foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $near] {
        set end   [get_full_name [get_property $path endpoint]]
        set start [get_full_name [get_property $path startpoint]]
        set unit  [unit_of $end]
        set slack [get_property $path slack]
        if {![dict exists $by_unit $unit] || $slack < [lindex [dict get $by_unit $unit] 0]} {
            dict set by_unit $unit [list $slack $start $end]
        }
        dict incr close $unit
        if {$slack < 0} {
            dict incr failing $unit
        } else {
            dict incr failing $unit 0
        }
    }
    set units [open $folder/units.txt w]
    puts $units [format "%-14s %9s %8s %8s  %s" unit slack_ns failing "< $near" "worst path"]
    foreach {unit entry} [lsort -stride 2 -index {1 0} -real $by_unit] {
        lassign $entry slack start end
        puts $units [format "%-14s %9.3f %8d %8d  %s -> %s" $unit $slack \
            [dict get $failing $unit] [dict get $close $unit] $start $end]
    }
    close $units
}

# Insertion delay and skew of the core clock at the register clock pins of
# one scene, from the late rising arrival. Macros are listed apart, since
# they are clocked ahead of their registers on purpose.
proc report_clock_tree {folder scene} {
    set block [ord::get_db_block]
    set low ""
    set high ""
    set count 0
    set macros {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {[$inst findITerm A_CLK] ne "NULL"} {
            set pin A_CLK
        } elseif {[regexp {^sg13g2_s?dfrbpq} $master]} {
            set pin CLK
        } else {
            continue
        }
        set late [clock_arrival "[$inst getName]/$pin" $scene late]
        if {$late eq ""} {
            continue
        }
        if {$pin eq "A_CLK"} {
            lappend macros [$inst getName] $late
            continue
        }
        if {$low eq "" || $late < $low} { set low $late }
        if {$high eq "" || $late > $high} { set high $late }
        incr count
    }
    set out [open $folder/clock_tree.txt w]
    puts $out [format "%-24s %s" scene $scene]
    puts $out [format "%-24s %d" registers $count]
    puts $out [format "%-24s %.3f" insertion_min_ns $low]
    puts $out [format "%-24s %.3f" insertion_max_ns $high]
    puts $out [format "%-24s %.3f" skew_ns [expr {$high - $low}]]
    foreach {name late} $macros {
        puts $out [format "macro %-50s %.3f" $name $late]
    }
    close $out
}
