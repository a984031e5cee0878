# ============================================================================
# layout_figures.tcl
# Utilization, scan, hold-buffer and clock-tree figures
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set def_file $::env(FIGURES_DEF)
if {![file readable $def_file]} {
    puts "MISSING database $def_file"
    exit 1
}
read_def $def_file
if {[info exists ::env(FIGURES_CASE)] && $::env(FIGURES_CASE) ne ""} {
    source $::env(FIGURES_CASE)
}

set block [ord::get_db_block]
set dbu   [$block getDefUnits]
set faults 0

proc figure {name value ok note} {
    global faults
    puts [format "FIGURE %-24s %-12s %s" $name $value $note]
    if {!$ok} {
        puts "MISS   $name: $note"
        incr faults
    }
}

proc missing {text} {
    global faults
    puts "MISSING $text"
    incr faults
}

proc area_of {inst} {
    global dbu
    set master [$inst getMaster]
    expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}

# ----------------------------------------------------------------------------
# Utilization and outline
# ----------------------------------------------------------------------------
# Cells, taps and macros over the core, without filler. The core is sized
# for the target, so the figure may lie one point either side of it.
set utilization_band 1.0

set die  [$block getDieArea]
set core [$block getCoreArea]
set used       0.0
set cell_area  0.0
set macros     0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock]} {
        set used [expr {$used + [area_of $inst]}]
        incr macros
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        set used      [expr {$used + [area_of $inst]}]
        set cell_area [expr {$cell_area + [area_of $inst]}]
    }
}
set core_area   [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {100.0 * $used / $core_area}]
set target      [expr {100.0 * $target_utilization}]
figure utilization_pct [format %.2f $utilization] \
    [expr {abs($utilization - $target) <= $utilization_band}] \
    [format "target %.0f%% +/- %.0f, %d macros, core %.2f x %.2f um" $target $utilization_band \
        $macros [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]]

set die_x [expr {double([$die dx]) / $dbu}]
set die_y [expr {double([$die dy]) / $dbu}]
figure die_aspect [format %.4f [expr {$die_y / $die_x}]] [expr {[$die dx] == [$die dy]}] \
    [format "die %.2f x %.2f um, square required" $die_x $die_y]

# ----------------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------------
# Each chain is followed from its scan-in pad through the scan data pins and
# lockup latches to the tail buffer in front of its scan-out pad. The repairs
# put buffers, pairs of inverters and delay cells on some links, so these
# are passed through. The net of each scan pin is kept for the wirelength.
# Output of a buffer, inverter or delay cell whose input is the given pin,
# else nothing
proc passed_to {term} {
    set master [[$term getInst] getMaster]
    if {[[$term getMTerm] getName] ne "A" || ![regexp {^sg13g2_(buf|inv|dlygate)} [$master getName]]} {
        return ""
    }
    set output [[$term getInst] findITerm [expr {[string match *inv* [$master getName]] ? "Y" : "X"}]]
    if {$output eq "NULL"} {
        return ""
    }
    return [$output getNet]
}

proc scan_load {net} {
    global scan_flops lockup_latch
    set pending [list $net]
    set seen {}
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set inst   [$term getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$term getMTerm] getName]
            if {[string match $scan_flops $master] && $pin eq "SCD"} {
                return [list flop $inst $term $net]
            }
            if {$master eq $lockup_latch && $pin eq "D"} {
                return [list latch $inst $term $net]
            }
            if {[string match *scan_tail* [$inst getName]] && $pin eq "A"} {
                return [list tail $inst $term $net]
            }
            set next [passed_to $term]
            if {$next ne ""} {
                lappend pending $next
            }
        }
    }
    return {}
}

set chain_nets {}
set lengths    {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
    set pad [$block findInst u_pad_smp_data_$chain]
    if {$pad eq "NULL"} {
        missing "scan-in pad u_pad_smp_data_$chain"
        lappend lengths 0
        continue
    }
    set net   [[$pad findITerm p2c] getNet]
    set flops 0
    set ended ""
    set steps 0
    while {$net ne "NULL" && $steps < 100000} {
        incr steps
        set found [scan_load $net]
        if {$found eq ""} {
            break
        }
        lassign $found kind inst term scan_net
        lappend chain_nets [list $scan_net $term]
        if {$kind eq "tail"} {
            set ended [$inst getName]
            break
        }
        if {$kind eq "flop"} {
            incr flops
        }
        set net [[$inst findITerm Q] getNet]
    }
    if {![regexp "scan_tail(_|\\\\?\\\[)$chain\\D" "$ended."]} {
        set last [expr {$net eq "NULL" ? "none" : [$net getName]}]
        missing "chain $chain does not reach its tail buffer (stopped after $flops flops, at net $last)"
    }
    puts [format "chain %d length %d" $chain $flops]
    lappend lengths $flops
}
set shortest [tcl::mathfunc::min {*}$lengths]
set longest  [tcl::mathfunc::max {*}$lengths]
figure scan_chain_spread [expr {$longest - $shortest}] [expr {$longest - $shortest <= 1}] \
    "chains of $shortest to $longest flops, within one flop required"

# ----------------------------------------------------------------------------
# Scan wirelength
# ----------------------------------------------------------------------------
# A routed net counts its wire, an unrouted one its half perimeter. A chain
# net that serves only scan counts whole. A flop output that also feeds
# logic counts only its scan branch, taken as the distance from the scan pin
# to the nearest other pin of the net. The scan enable counts whole, through
# its buffer tree.
proc pin_points {net} {
    set points {}
    foreach term [$net getITerms] {
        lassign [$term getAvgXY] found x y
        if {$found} {
            lappend points [list $term $x $y]
        }
    }
    foreach term [$net getBTerms] {
        lassign [$term getFirstPinLocation] found x y
        if {$found} {
            lappend points [list $term $x $y]
        }
    }
    return $points
}

proc half_perimeter {net} {
    set points [pin_points $net]
    if {[llength $points] < 2} {
        return 0
    }
    set xs {}
    set ys {}
    foreach point $points {
        lappend xs [lindex $point 1]
        lappend ys [lindex $point 2]
    }
    expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
          + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}
}

proc net_length {net} {
    global routed wire_lengths
    if {$routed} {
        if {[dict exists $wire_lengths [$net getName]]} {
            return [dict get $wire_lengths [$net getName]]
        }
        return 0
    }
    return [half_perimeter $net]
}

proc scan_only {net} {
    global scan_flops lockup_latch
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$term getMTerm] getName]
        if {!([string match $scan_flops $master] && $pin eq "SCD")
            && !($master eq $lockup_latch && $pin eq "D")
            && !([string match *scan_tail* [$inst getName]] && $pin eq "A")
            && [passed_to $term] eq ""} {
            return 0
        }
    }
    return 1
}

proc branch_length {net scan_term} {
    lassign [$scan_term getAvgXY] found x y
    set nearest ""
    foreach point [pin_points $net] {
        lassign $point term px py
        if {$term eq $scan_term} {
            continue
        }
        set distance [expr {abs($px - $x) + abs($py - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
        }
    }
    expr {$nearest eq "" ? 0 : $nearest}
}

# The database counts as routed when most signal nets carry a wire.
set signal_nets 0
set wired       0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
}
set routed [expr {$wired > $signal_nets / 2}]

# Routed lengths come from the router's own report, one line a net. The
# report looks nets up by their timing names, which escape brackets
# differently from the database, and lists them by their database names.
set wire_lengths {}
if {$routed} {
    file mkdir build/checks/figures
    set names {}
    foreach net [get_nets *] {
        lappend names [get_full_name $net]
    }
    set listing build/checks/figures/wire_lengths.txt
    report_wire_length -net $names -detailed_route -file $listing
    set channel [open $listing]
    while {[gets $channel line] >= 0} {
        if {[regexp {^drt:\s+(\S+)\s+([\d.]+)\s} $line -> name length]} {
            dict set wire_lengths $name [expr {round($length * $dbu)}]
        }
    }
    close $channel
    set unread 0
    foreach net [$block getNets] {
        if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"
            && ![dict exists $wire_lengths [$net getName]]} {
            incr unread
        }
    }
    if {$unread > 0} {
        missing "wirelength: $unread routed signal nets have no length in $listing"
    }
}

set total 0
foreach net [$block getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        set total [expr {$total + [net_length $net]}]
    }
}

set chain_length 0
foreach entry $chain_nets {
    lassign $entry net term
    if {[scan_only $net]} {
        set chain_length [expr {$chain_length + [net_length $net]}]
    } else {
        set chain_length [expr {$chain_length + [branch_length $net $term]}]
    }
}

set enable_length 0
set enable_pad [$block findInst u_pad_scan_en]
if {$enable_pad eq "NULL"} {
    missing "scan enable pad u_pad_scan_en"
} else {
    set pending [list [[$enable_pad findITerm p2c] getNet]]
    set seen {}
    while {[llength $pending]} {
        set net     [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        set enable_length [expr {$enable_length + [net_length $net]}]
        foreach term [$net getITerms] {
            set next [passed_to $term]
            if {$next ne ""} {
                lappend pending $next
            }
        }
    }
}

if {$total <= 0} {
    missing "signal wirelength: no signal net has a length"
    set total 1
}
set kind [expr {$routed ? "routed" : "placed estimate from half perimeters, not routed"}]
set scan_share [expr {100.0 * ($chain_length + $enable_length) / $total}]
puts [format "scan wire: chains %.0f um, scan enable %.0f um, all signal nets %.0f um (%s)" \
    [expr {double($chain_length) / $dbu}] [expr {double($enable_length) / $dbu}] \
    [expr {double($total) / $dbu}] $kind]
figure scan_wire_pct [format %.2f $scan_share] [expr {$scan_share < 5.0}] "under 5% required, $kind"

# ----------------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------------
# The timing repair names every buffer and delay cell that it adds for hold
# hold<N>, so they are found by that name.
set hold_area  0.0
set hold_cells 0
foreach inst [$block getInsts] {
    if {[regexp {^hold\d+$} [$inst getName]]} {
        set hold_area [expr {$hold_area + [area_of $inst]}]
        incr hold_cells
    }
}
set hold_share [expr {$cell_area > 0 ? 100.0 * $hold_area / $cell_area : 100.0}]
figure hold_buffer_pct [format %.2f $hold_share] [expr {$hold_share < 8.0}] \
    [format "%d cells named hold<N>, %.0f of %.0f um2 cell area, under 8%% required" \
        $hold_cells $hold_area $cell_area]

# ----------------------------------------------------------------------------
# Clock trees
# ----------------------------------------------------------------------------
# Before the tree, one net drives thousands of clock pins and its ideal
# latency means nothing, so skew and insertion delay are measured only when
# no clock net drives more than a leaf's share of sinks.
set leaf_limit 64
set widest 0
foreach net [$block getNets] {
    set sinks 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] in {CLK A_CLK}} {
            incr sinks
        }
    }
    set widest [expr {max($widest, $sinks)}]
}

if {$widest > $leaf_limit} {
    missing "clock tree: the widest clock net drives $widest clock pins, so no tree is built"
} else {
    read_sdc constraints/func.sdc
    set_propagated_clock [all_clocks]
    if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
        read_spef $::env(FIGURES_SPEF)
        set parasitics "parasitics from $::env(FIGURES_SPEF)"
    } elseif {$routed} {
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        set parasitics "parasitics extracted from the routed wires"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }
    puts "clock trees: $parasitics, slow corner, func constraints"

    file mkdir build/checks/figures
    foreach clock [all_clocks] {
        set name   [get_name $clock]
        set report build/checks/figures/latency_$name.txt
        report_clock_latency -clock $clock -digits 3 > $report
        set text [read [set channel [open $report]]]
        close $channel

        # Every register captures on the rising edge, so that section is
        # judged. The falling edge serves the latches and is only reported.
        # For a generated clock the report's network latency already runs
        # from the master clock's pin (hclk: 2.478 ns network latency at the
        # host link flop, whose traced clock path is 2.478 ns long, R13), so
        # its latency line counts the source twice. Its insertion delay is
        # the largest network latency instead.
        set generated [get_property $clock is_generated]
        set insertion ""
        set skew      ""
        set section   ""
        set source    {}
        set latency   {}
        set spread    {}
        foreach line [split $text \n] {
            if {[regexp {^(rise|fall) -> } $line -> edge]} {
                set section $edge
            } elseif {[regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+source latency} $line -> low high]} {
                dict set source $section $high
            } elseif {$generated && [regexp {^\s{10,}(-?[\d.]+)\s+network latency} $line -> high]
                      || !$generated && [regexp {^\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency\s*$} $line -> low high]} {
                dict set latency $section $high
                if {$section eq "rise"} {
                    set insertion $high
                }
            } elseif {[regexp {^\s*(-?[\d.]+)\s+skew\s*$} $line -> value]} {
                dict set spread $section $value
                if {$section eq "rise"} {
                    set skew $value
                }
            }
        }
        if {$insertion eq "" && $skew eq ""
            && [get_property $clock is_generated] && [llength [get_ports -quiet $name]]} {
            puts "clock $name is forwarded to its pin and clocks no register"
            continue
        }
        if {$insertion eq "" || $skew eq ""} {
            missing "clock $name: no rising-edge latency or skew in $report"
            continue
        }
        foreach edge {rise fall} {
            if {[dict exists $latency $edge] && [dict exists $spread $edge]} {
                puts [format "clock %s %s edge: source latency %s ns, latency %s ns, skew %s ns" $name $edge \
                    [expr {[dict exists $source $edge] ? [dict get $source $edge] : 0}] \
                    [dict get $latency $edge] [dict get $spread $edge]]
            }
        }
        figure ${name}_insertion_ns $insertion [expr {$insertion < 3.5}] "rising edge, under 3.5 ns required"
        figure ${name}_skew_ns $skew [expr {$skew < 0.6}] "rising edge, under 0.6 ns required"
    }

    # ------------------------------------------------------------------------
    # Macro clock lead
    # ------------------------------------------------------------------------
    # Each macro's clock pin must run 0.3 to 0.5 ns ahead of the mean clock
    # arrival at the registers that drive its inputs or take its read data.
    proc clock_mean {pin} {
        set pins [get_pins -quiet $pin]
        if {![llength $pins]} {
            return ""
        }
        set early [get_property $pins arrival_min_rise]
        set late  [get_property $pins arrival_max_rise]
        if {$early eq "" || $late eq ""} {
            return ""
        }
        expr {($early + $late) / 2.0}
    }

    set macro_count 0
    set lead_met    0
    foreach macro [$block getInsts] {
        if {![[$macro getMaster] isBlock]} {
            continue
        }
        incr macro_count
        set registers {}
        foreach term [$macro getITerms] {
            set net [$term getNet]
            if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
                continue
            }
            foreach other [$net getITerms] {
                set inst [$other getInst]
                if {$inst eq $macro || [$inst findITerm CLK] eq "NULL"} {
                    continue
                }
                if {[string match A_DOUT* [[$term getMTerm] getName]] || [$other isOutputSignal]} {
                    lappend registers "[$inst getName]/CLK"
                }
            }
        }
        set sum 0.0
        set count 0
        foreach pin [lsort -unique $registers] {
            set arrival [clock_mean $pin]
            if {$arrival ne ""} {
                set sum [expr {$sum + $arrival}]
                incr count
            }
        }
        set own [clock_mean "[$macro getName]/A_CLK"]
        if {!$count || $own eq ""} {
            missing "macro [$macro getName]: no clock arrival at its clock pin or registers"
            continue
        }
        set lead [expr {$sum / $count - $own}]
        if {$lead >= 0.3 && $lead <= 0.5} {
            incr lead_met
        }
        puts [format "macro %s: clock lead %.3f ns over %d registers" [$macro getName] $lead $count]
    }
    figure macro_lead "$lead_met/$macro_count" [expr {$macro_count > 0 && $lead_met == $macro_count}] \
        "macros clocked 0.3 to 0.5 ns ahead of their registers"
}

puts "layout_figures: $faults missed or missing, [expr {$routed ? {routed} : {unrouted}}] database $def_file"
if {$faults} {
    exit 1
}
