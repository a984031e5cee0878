# ============================================================================
# check_floorplan.tcl
# Placed design against floorplan and scan targets
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_def $::env(CHECK_DEF)
if {[info exists ::env(CHECK_CASE)] && $::env(CHECK_CASE) ne ""} {
    source $::env(CHECK_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set faults 0

proc result {ok text} {
    global faults
    if {$ok} {
        puts "pass  $text"
    } else {
        puts "FAIL  $text"
        incr faults
    }
}

proc um {value} {
    global dbu
    expr {double($value) / $dbu}
}

set die  [$block getDieArea]
set core [$block getCoreArea]

# ----------------------------------------------------------------------------
# Outline and utilization
# ----------------------------------------------------------------------------
result [expr {[$die dx] == [$die dy]}] \
    [format "die is square (%.2f x %.2f um)" [um [$die dx]] [um [$die dy]]]
result [expr {[$core dx] == [$core dy]}] \
    [format "core is square (%.2f x %.2f um)" [um [$core dx]] [um [$core dy]]]

# Utilization counts cells and macros over the core, without fill. It may
# lie up to 4 points off the target, since the core is sized for the cells
# that the clock tree and the repairs add after this stage.
set used 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[string match CORE* [$master getType]] && ![string match *FILL* [$master getType]]
        || [$master isBlock]} {
        set used [expr {$used + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
}
set utilization [expr {100.0 * $used / ([um [$core dx]] * [um [$core dy]])}]
set target      [expr {100.0 * $target_utilization}]
result [expr {abs($utilization - $target) <= 4.0}] \
    [format "utilization %.1f%% against %.0f%%" $utilization $target]

# ----------------------------------------------------------------------------
# Pads on the sides of the pin plan
# ----------------------------------------------------------------------------
set plan {
    west  {smp_clk smp_frame smp_data_*}
    east  {host_clk host_valid host_ready host_data_*}
    south {tck tms tdi tdo trst_n rst_n test_mode scan_en}
    north {clk pps irq}
}
set supplies {west {1 1 1 1} east {1 1 1 1} south {2 2 1 1} north {2 2 1 1}}

proc side_of {inst} {
    global die
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set gaps [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
                   south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    lindex [lsort -integer -stride 2 -index 1 $gaps] 0
}

set signal_pads 0
set counts {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match u_pad_* $name]} {
        continue
    }
    set side [side_of $inst]
    if {[regexp {^u_pad_(vdd|vss|iovdd|iovss)_([a-z]+)_\d+$} $name -> kind named]} {
        dict incr counts $side,$kind
        result [expr {$named eq $side}] "$name stands on the $named side (found $side)"
        continue
    }
    incr signal_pads
    set signal [string range $name 6 end]
    set wanted ""
    foreach {edge patterns} $plan {
        foreach pattern $patterns {
            if {[string match $pattern $signal]} {
                set wanted $edge
            }
        }
    }
    result [expr {$wanted eq $side}] "$name on the $side side (pin plan: $wanted)"
}
result [expr {$signal_pads == 32}] "32 signal pads ($signal_pads found)"
foreach {edge numbers} $supplies {
    foreach kind {vdd vss iovdd iovss} number $numbers {
        set found [expr {[dict exists $counts $edge,$kind] ? [dict get $counts $edge,$kind] : 0}]
        result [expr {$found == $number}] "$number $kind pads on the $edge side ($found found)"
    }
}

# The clk pad is the last pad before the north-east corner.
set clock_pad [$block findInst u_pad_clk]
set clock_x   [[$clock_pad getBBox] xMax]
set nearer {}
foreach inst [$block getInsts] {
    if {[string match u_pad_* [$inst getName]] && [side_of $inst] eq "north"
        && [[$inst getBBox] xMin] > $clock_x} {
        lappend nearer [$inst getName]
    }
}
result [expr {[llength $nearer] == 0}] "clk pad next to the north-east corner"

# ----------------------------------------------------------------------------
# Boundary-scan cells
# ----------------------------------------------------------------------------
# Every flop and multiplexer of a boundary-scan cell stands in front of its
# pad's core-side pin: the 43 um from the pin to the core edge and the 40 um
# edge strip, rounded up. Its flops stay plain.
set boundary_reach 100.0
set boundary_cells {}
set boundary_far   {}
set boundary_scan  0
foreach inst [$block getInsts] {
    if {![regexp {^u_bsc_([^.]+)\.} [$inst getName] -> port]} {
        continue
    }
    dict set boundary_cells $port 1
    if {[string match $scan_flops [[$inst getMaster] getName]]} {
        incr boundary_scan
    }
    set pad [$block findInst u_pad_$port]
    set pin "NULL"
    if {$pad ne "NULL"} {
        foreach name {c2p p2c} {
            set term [$pad findITerm $name]
            if {$term ne "NULL" && [$term getNet] ne "NULL"} {
                set pin $term
                break
            }
        }
    }
    if {$pin eq "NULL"} {
        lappend boundary_far "[$inst getName] (no pad pin)"
        continue
    }
    lassign [$pin getAvgXY] found pin_x pin_y
    lassign [$inst getLocation] x y
    set distance [um [expr {abs($x + [[$inst getMaster] getWidth] / 2 - $pin_x)
                            + abs($y + [[$inst getMaster] getHeight] / 2 - $pin_y)}]]
    if {$distance > $boundary_reach} {
        lappend boundary_far [format "%s (%.0f um)" [$inst getName] $distance]
    }
}
result [expr {[dict size $boundary_cells] == 26 && ![llength $boundary_far]}] \
    [format "26 boundary-scan cells within %.0f um of their pad pins (%d found, %d instances farther%s)" \
        $boundary_reach [dict size $boundary_cells] [llength $boundary_far] \
        [expr {[llength $boundary_far] ? ", first [lindex $boundary_far 0]" : ""}]]
result [expr {$boundary_scan == 0}] "boundary-scan flops left plain ($boundary_scan scan flops found)"

# ----------------------------------------------------------------------------
# Macros: orientation, pin edges and halos
# ----------------------------------------------------------------------------
# A macro's pins lie on its bottom edge, which faces down in R0 and up in MX.
# Looking from the pin edge, the next thing must be the pin edge of another
# macro, or open core at least one channel deep, never a core edge or a
# macro's back.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
# One sample buffer a channel and four more macros, as the package sizes them
set package [open rtl/demod_pkg.sv]
set package_text [read $package]
close $package
if {![regexp {localparam\s+int\s+CHANNELS\s*=\s*(\d+)} $package_text -> channels]} {
    error "check_floorplan: CHANNELS not found in rtl/demod_pkg.sv"
}
set expected_macros [expr {$channels + 4}]
result [expr {[llength $macros] == $expected_macros}] "$expected_macros macros ([llength $macros] found)"

foreach inst $macros {
    set name   [$inst getName]
    set orient [$inst getOrient]
    set box    [$inst getBBox]
    result [expr {$orient in {R0 MX}}] "$name is R0 or MX ($orient)"
    set facing [expr {$orient eq "MX" ? "up" : "down"}]
    set edge   [expr {$facing eq "up" ? [$box yMax] : [$box yMin]}]

    set nearest ""
    set gap [expr {$facing eq "up" ? [$core yMax] - $edge : $edge - [$core yMin]}]
    foreach other $macros {
        set other_box [$other getBBox]
        if {$other eq $inst || [$other_box xMax] <= [$box xMin] || [$other_box xMin] >= [$box xMax]} {
            continue
        }
        set distance [expr {$facing eq "up" ? [$other_box yMin] - $edge : $edge - [$other_box yMax]}]
        if {$distance >= 0 && $distance < $gap} {
            set gap $distance
            set nearest $other
        }
    }
    if {$nearest eq ""} {
        result 0 "$name pins face the core edge"
        continue
    }
    set other_facing [expr {[$nearest getOrient] eq "MX" ? "up" : "down"}]
    result [expr {$other_facing ne $facing}] \
        [format "%s pins face the pins of %s across %.1f um" $name [$nearest getName] [um $gap]]
    result [expr {[um $gap] >= $pin_channel - 1.0}] \
        [format "%s pin channel %.1f um, at least %.1f" $name [um $gap] $pin_channel]
}

# No standard cell may lie within the halo on a macro's sides without pins.
set halo [expr {round($macro_halo * $dbu)}]
set intruders 0
foreach inst [$block getInsts] {
    if {![string match CORE* [[$inst getMaster] getType]] || ![$inst isPlaced]} {
        continue
    }
    set cell [$inst getBBox]
    foreach macro $macros {
        set box [$macro getBBox]
        set back_low  [expr {[$macro getOrient] eq "MX" ? [$box yMin] - $halo : [$box yMax]}]
        set back_high [expr {$back_low + $halo}]
        set in_sides [expr {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                            && [$cell yMax] > [$box yMin] && [$cell yMin] < [$box yMax]}]
        set in_back  [expr {[$cell xMax] > [$box xMin] - $halo && [$cell xMin] < [$box xMax] + $halo
                            && [$cell yMax] > $back_low && [$cell yMin] < $back_high}]
        if {$in_sides || $in_back} {
            incr intruders
        }
    }
}
result [expr {$intruders == 0}] "no cell inside a macro halo of $macro_halo um ($intruders found)"

# Every macro's read data goes straight to its register within 150 um.
set read_wires 0
set longest    0.0
set indirect   0
foreach macro $macros {
    foreach term [$macro getITerms] {
        if {![string match A_DOUT* [[$term getMTerm] getName]] || [$term getNet] eq "NULL"} {
            continue
        }
        lassign [$term getAvgXY] found pin_x pin_y
        set register ""
        foreach load [[$term getNet] getITerms] {
            if {$load ne $term} {
                set register $load
            }
        }
        if {$register eq "" || [[$register getMTerm] getName] ne "D"
            || [llength [[$term getNet] getITerms]] != 2} {
            incr indirect
            continue
        }
        lassign [$register getAvgXY] found reg_x reg_y
        set longest [expr {max($longest, [um [expr {abs($reg_x - $pin_x) + abs($reg_y - $pin_y)}]])}]
        incr read_wires
    }
}
result [expr {$indirect == 0 && $longest <= 150.0}] \
    [format "read data registered at the macro pins (%d wires, longest %.1f um, %d not direct)" \
        $read_wires $longest $indirect]

# Every pin channel carries a soft blockage.
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
result [expr {$soft == [llength $macros]}] "soft blockage in front of every macro ($soft found)"

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is traced from its scan-in pad through the scan data pins to the
# tail buffer in front of its scan-out. Buffers that repair put on the chain
# are passed through.
proc next_on {net} {
    global scan_flops lockup_latch
    set nets [list $net]
    set seen {}
    while {[llength $nets]} {
        set net  [lindex $nets 0]
        set nets [lrange $nets 1 end]
        if {[dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[string match $scan_flops $master] && $pin eq "SCD"} {
                return [list flop $inst]
            }
            if {$master eq $lockup_latch && $pin eq "D"} {
                return [list latch $inst]
            }
            if {[string match *scan_tail* [$inst getName]] && $pin eq "A"} {
                return [list tail $inst]
            }
            if {[string match sg13g2_buf_* $master] && $pin eq "A"} {
                lappend nets [[$inst findITerm X] getNet]
            }
        }
    }
    return {}
}

set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set net   [[[$block findInst u_pad_smp_data_$chain] findITerm p2c] getNet]
    set flops 0
    set ended ""
    while {1} {
        lassign [next_on $net] kind inst
        if {$kind eq "flop"} {
            incr flops
        } elseif {$kind eq "tail"} {
            set ended [$inst getName]
            break
        } elseif {$kind ne "latch"} {
            break
        }
        set net [[$inst findITerm Q] getNet]
    }
    result [regexp "scan_tail(_|\\\\?\\\[)$chain\\D" "$ended."] \
        "chain $chain runs from smp_data\[$chain\] to its tail buffer ($flops flops, ends at [expr {$ended eq {} ? {nothing} : $ended}])"
    lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
result [expr {[llength $lengths] == 8 && $longest - $shortest <= 1}] \
    "8 chains within one flop of each other ([join $lengths { }])"

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------
set tech   [ord::get_db_tech]
lassign [split $signal_layers -] low high
set lowest  [[$tech findLayer $low] getRoutingLevel]
set highest [[$tech findLayer $high] getRoutingLevel]
result [expr {$lowest >= [[$tech findLayer Metal1] getRoutingLevel]
              && $highest <= [[$tech findLayer Metal5] getRoutingLevel]}] \
    "signal layers $signal_layers within Metal1 to Metal5"

set above 0
foreach net [$block getNets] {
    if {[$net getSigType] ne "SIGNAL" && [$net getSigType] ne "CLOCK"} {
        continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        continue
    }
    foreach shape [$wire getShapes] {
        set layer [$shape getTechLayer]
        if {$layer ne "NULL" && [$layer getRoutingLevel] > [[$tech findLayer Metal5] getRoutingLevel]} {
            incr above
        }
    }
}
result [expr {$above == 0}] "no signal wire above Metal5 ($above shapes)"

puts "check_floorplan: $faults failed"
if {$faults} {
    exit 1
}
