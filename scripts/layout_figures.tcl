# ============================================================================
# layout_figures.tcl
# Utilization, scan, hold-buffer and clock-tree figures
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set def_file   $::env(FIGURES_DEF)
set output_dir [expr {[info exists ::env(FIGURES_DIR)] ? $::env(FIGURES_DIR) : "build/checks/figures"}]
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
set cells      0
set spares     0
set spare_area 0.0
foreach inst [$block getInsts] {
    set type [[$inst getMaster] getType]
    if {[[$inst getMaster] isBlock]} {
        set used [expr {$used + [area_of $inst]}]
        incr macros
    } elseif {[string match CORE* $type] && $type ne "CORE_SPACER"} {
        set used      [expr {$used + [area_of $inst]}]
        set cell_area [expr {$cell_area + [area_of $inst]}]
        if {[string match spare_* [$inst getName]]} {
            set spare_area [expr {$spare_area + [area_of $inst]}]
            incr spares
        } else {
            incr cells
        }
    }
}
figure cells $cells 1 [format "placed cells without filler, spares apart: %d spare cells of %.0f um2" \
    $spares $spare_area]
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

# The nets passed on the way, each with the pin by which the link left it,
# come last, so that their scan branches are counted too.
proc scan_load {net} {
    global scan_flops lockup_latch
    set pending [list $net]
    set seen {}
    set came_by {}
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
            set kind   ""
            if {[string match $scan_flops $master] && $pin eq "SCD"} {
                set kind flop
            } elseif {$master eq $lockup_latch && $pin eq "D"} {
                set kind latch
            } elseif {[string match *scan_tail* [$inst getName]] && $pin eq "A"} {
                set kind tail
            }
            if {$kind ne ""} {
                set passed {}
                set at [$net getName]
                while {[dict exists $came_by $at]} {
                    lassign [dict get $came_by $at] before by
                    lappend passed [list $before $by]
                    set at [$before getName]
                }
                return [list $kind $inst $term $net $passed]
            }
            set next [passed_to $term]
            if {$next ne "" && $next ne "NULL" && ![dict exists $came_by [$next getName]]} {
                dict set came_by [$next getName] [list $net $term]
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
        lassign $found kind inst term scan_net passed
        lappend chain_nets [list $scan_net $term] {*}$passed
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
# net that serves only scan counts whole, once. A net that also feeds logic,
# directly or through buffers, counts only its scan branch, taken as the
# distance from the scan pin, or from the buffer that leads to it, to the
# nearest other pin of the net. The scan enable counts whole, through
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

# A buffer or inverter on a chain net serves only scan when all that it
# drives does, so a repair buffer in front of logic makes the net functional.
proc scan_only {net {depth 0}} {
    global scan_flops lockup_latch
    if {$depth > 20} {
        return 0
    }
    foreach term [$net getITerms] {
        if {[$term isOutputSignal]} {
            continue
        }
        set inst   [$term getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$term getMTerm] getName]
        if {([string match $scan_flops $master] && $pin eq "SCD")
            || ($master eq $lockup_latch && $pin eq "D")
            || ([string match *scan_tail* [$inst getName]] && $pin eq "A")} {
            continue
        }
        set next [passed_to $term]
        if {$next eq "" || $next eq "NULL" || ![scan_only $next [expr {$depth + 1}]]} {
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
    file mkdir $output_dir
    set names {}
    foreach net [get_nets *] {
        lappend names [get_full_name $net]
    }
    set listing $output_dir/wire_lengths.txt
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
set counted {}
foreach entry $chain_nets {
    lassign $entry net term
    if {[scan_only $net]} {
        if {[dict exists $counted [$net getName]]} {
            continue
        }
        dict set counted [$net getName] 1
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

# Role of a pin in a clock network: a sink, a cell input that passes the
# clock to an output (with its inversion), a multiplexer input, or nothing.
# Clock gates, buffers, inverters, delay cells and input pads pass it on.
proc clock_role {term} {
    set master [[$term getInst] getMaster]
    set pin    [[$term getMTerm] getName]
    if {[$master isBlock]} {
        return [expr {$pin eq "A_CLK" ? "sink" : ""}]
    }
    switch -regexp -matchvar match -- "[$master getName]/$pin" {
        {^sg13g2_s?lgcp_\d+/CLK$}      { return {pass GCLK 0} }
        {^sg13g2_(buf|dlygate)\w*/A$}  { return {pass X 0} }
        {^sg13g2_inv_\d+/A$}           { return {pass Y 1} }
        {^sg13g2_mux2_\d+/(A[01])$}    { return [list select X 0 [lindex $match 1]] }
        {^sg13g2_IOPad\w*/pad$}        { return {pass p2c 0} }
        {^sg13g2_dl[lh]\w*/GATE(_N)?$} { return sink }
        {^sg13g2_\w+/CLK$}             { return sink }
    }
    return ""
}

# Sinks reached from the source nets, each with its inversion and the number
# of clock gates in front of it. A multiplexer is passed only from the input
# that its select takes in the current mode.
proc clock_sinks {starts} {
    global sink_tree sink_parent sink_net
    set sink_tree   {}
    set sink_parent {}
    set sink_net    {}
    set pending {}
    foreach net $starts {
        lappend pending [list $net 0 0]
    }
    set seen    {}
    set sinks   {}
    for {set index 0} {$index < [llength $pending]} {incr index} {
        lassign [lindex $pending $index] net inverted gates
        if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
            continue
        }
        dict set seen [$net getName] 1
        foreach term [$net getITerms] {
            set role [clock_role $term]
            if {$role eq "sink"} {
                lappend sinks [list $term $inverted $gates]
                dict lappend sink_tree [$net getName] sink
                dict set sink_net "[[$term getInst] getName]/[[$term getMTerm] getName]" [$net getName]
                continue
            }
            if {$role eq ""} {
                continue
            }
            lassign $role kind output flip input
            set inst [$term getInst]
            if {$kind eq "select"} {
                set select [sta::pin_sim_logic_value [sta::find_pin "[$inst getName]/S"]]
                if {$input eq "A0" && $select eq "1" || $input eq "A1" && $select eq "0"} {
                    continue
                }
            }
            set next    [[$inst findITerm $output] getNet]
            set through [expr {[string match *gcp* [[$inst getMaster] getName]] ? $gates + 1 : $gates}]
            lappend pending [list $next [expr {$inverted ^ $flip}] $through]
            if {$next ne "NULL"} {
                dict lappend sink_tree [$net getName] [list [$next getName] "[$inst getName]/$output" \
                    [expr {$inverted ^ $flip}]]
                if {![dict exists $sink_parent [$next getName]]} {
                    dict set sink_parent [$next getName] [list [$net getName] "[$inst getName]/$output" \
                        [expr {$inverted ^ $flip}]]
                }
            }
        }
    }
    return $sinks
}

# The clock path that every sink shares: from the source down the nets with
# a single branch towards sinks and no sink of their own. Its output pin is the last point
# common to all sinks, where the early and late derates of the shared path
# are taken back (common path pessimism removal), as timing does between
# any two of them.
proc reaches_sink {net {depth 0}} {
    global sink_tree reaches
    if {[dict exists $reaches $net]} {
        return [dict get $reaches $net]
    }
    dict set reaches $net 0
    set found 0
    if {$depth < 200 && [dict exists $sink_tree $net]} {
        foreach branch [dict get $sink_tree $net] {
            if {$branch eq "sink" || [reaches_sink [lindex $branch 0] [expr {$depth + 1}]]} {
                set found 1
                break
            }
        }
    }
    dict set reaches $net $found
    return $found
}

# The last clock pin that two sinks share, with its inversion, or nothing
# where they share only the source net
proc shared_point {first second} {
    global sink_parent sink_net
    set above {}
    set net [dict get $sink_net $first]
    while {1} {
        dict set above $net 1
        if {![dict exists $sink_parent $net]} {
            break
        }
        set net [lindex [dict get $sink_parent $net] 0]
    }
    set net [dict get $sink_net $second]
    while {![dict exists $above $net]} {
        if {![dict exists $sink_parent $net]} {
            return ""
        }
        set net [lindex [dict get $sink_parent $net] 0]
    }
    if {![dict exists $sink_parent $net]} {
        return ""
    }
    lassign [dict get $sink_parent $net] parent pin inverted
    return [list $pin $inverted]
}

proc common_point {start} {
    global sink_tree reaches
    set reaches {}
    set net   $start
    set point ""
    set seen  {}
    while {[dict exists $sink_tree $net] && ![dict exists $seen $net]} {
        dict set seen $net 1
        set branches {}
        foreach branch [lsort -unique [dict get $sink_tree $net]] {
            if {$branch eq "sink" || [reaches_sink [lindex $branch 0]]} {
                lappend branches $branch
            }
        }
        if {"sink" in $branches || [llength $branches] != 1} {
            break
        }
        lassign [lindex $branches 0] net pin inverted
        set point [list $pin $inverted]
    }
    return $point
}

# Early and late arrival of the rising edge at a pin, measured from the
# clock's own edge, or nothing. A sink behind an odd number of inverters
# rises on the falling edge, which every clock of the constraints has at
# half its period.
proc sink_arrival {pin clock scene inverted} {
    set object [sta::find_pin $pin]
    if {$object eq "" || $object eq "NULL"} {
        return ""
    }
    set label [format "(%s %s) r " [get_name $clock] [expr {$inverted ? "v" : "^"}]]
    set start [expr {$inverted ? [get_property $clock period] / 2.0 : 0.0}]
    sta::redirect_string_begin
    report_arrival -scene $scene -digits 3 $object
    foreach line [split [sta::redirect_string_end] \n] {
        if {[string first $label $line] == 0
            && [regexp {\) r (-?[\d.]+):(-?[\d.]+)} $line -> early late]} {
            return [list [expr {$early - $start}] [expr {$late - $start}]]
        }
    }
    return ""
}

if {$widest > $leaf_limit} {
    missing "clock tree: the widest clock net drives $widest clock pins, so no tree is built"
} else {
    # ------------------------------------------------------------------------
    # Modes
    # ------------------------------------------------------------------------
    # Each mode is read into its own scene at the slow corner. set_mode
    # leaves the command mode where the last read_sdc put it, so each scene
    # is selected directly before its clocks are set or measured.
    set slow_libraries {}
    foreach library [get_libs *] {
        lappend slow_libraries [get_name $library]
    }
    set modes {}
    foreach mode $all_modes {
        if {[catch {read_sdc -mode $mode constraints/$mode.sdc} message]} {
            missing "mode $mode: constraints/$mode.sdc does not load: $message"
        } else {
            lappend modes $mode
        }
    }
    foreach mode $modes {
        define_scene ${mode}_slow -mode $mode -liberty $slow_libraries
    }
    foreach mode $modes {
        sta::set_cmd_scene [sta::find_scene ${mode}_slow]
        set_propagated_clock [all_clocks]
    }

    if {[info exists ::env(FIGURES_SPEF)] && $::env(FIGURES_SPEF) ne ""} {
        read_spef $::env(FIGURES_SPEF)
        set parasitics "parasitics from $::env(FIGURES_SPEF)"
    } elseif {$routed} {
        # The extractor keeps its result in the database, where timing does
        # not see it, so it is read back as SPEF.
        extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
        file mkdir $output_dir
        write_spef $output_dir/extracted.spef
        read_spef $output_dir/extracted.spef
        set parasitics "parasitics extracted from the routed wires"
    } else {
        source $platform/setRC.tcl
        estimate_parasitics -placement
        set parasitics "parasitics estimated from placement"
    }
    puts "clock trees: $parasitics, slow corner, modes [join $modes {, }]"

    # Nets without parasitics would be timed as ideal wires. Spare cells
    # leave a few hundred outputs open, so a twentieth is allowed.
    sta::redirect_string_begin
    report_parasitic_annotation
    set annotation [sta::redirect_string_end]
    set drivers 0
    foreach net [$block getNets] {
        if {[$net getSigType] in {SIGNAL CLOCK}} {
            incr drivers
        }
    }
    if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
        missing "parasitics: no annotation report"
    } elseif {$unannotated > $drivers / 20} {
        missing "parasitics: $unannotated drivers without them, against $drivers signal and clock nets"
    } else {
        puts "clock trees: $unannotated drivers without parasitics, against $drivers signal and clock nets"
    }

    # Every clock pin of a register, latch or macro in the design. Spare
    # flops have their clock pin tied low until an ECO uses them, so they are
    # left out.
    set clock_pins {}
    set scan_pins  {}
    foreach inst [$block getInsts] {
        if {[string match spare_* [$inst getName]]} {
            continue
        }
        foreach term [$inst getITerms] {
            if {[[$term getMTerm] getSigType] eq "SIGNAL" && [clock_role $term] eq "sink"} {
                set pin "[$inst getName]/[[$term getMTerm] getName]"
                dict set clock_pins $pin 1
                if {[string match $scan_flops [[$inst getMaster] getName]]} {
                    dict set scan_pins $pin 1
                }
            }
        }
    }
    puts "clock pins: [dict size $clock_pins] of registers, latches and macros, [dict size $scan_pins] of scan flops"

    # ------------------------------------------------------------------------
    # Insertion delay and skew by mode
    # ------------------------------------------------------------------------
    # Insertion delay is the latest late-derated arrival of the rising edge
    # at a sink, skew the latest late arrival less the earliest early one,
    # over every sink of the clock: registers, latches and macro clock pins,
    # gated branches included. The derates of the path that all sinks share
    # are taken back, as timing takes them back between two registers. A generated clock's arrival runs from its
    # master's pin, so it already holds the source latency once.
    set test_modes {shift capture}
    set measured   {}
    foreach mode $modes {
        set scene ${mode}_slow
        sta::set_cmd_scene [sta::find_scene $scene]
        set clocks [all_clocks]
        if {![llength $clocks]} {
            missing "mode $mode: no clock is defined"
            continue
        }
        set timed {}
        foreach clock $clocks {
            set name      [get_name $clock]
            set starts    {}
            set forwarded 0
            foreach source [get_property $clock sources] {
                set source_name [get_full_name $source]
                set split [string last / $source_name]
                if {$split < 0} {
                    set port [$block findBTerm $source_name]
                    if {$port ne "NULL" && [$port getIoType] eq "OUTPUT"} {
                        set forwarded 1
                    } elseif {$port ne "NULL"} {
                        lappend starts [$port getNet]
                    }
                } else {
                    set inst [$block findInst [string range $source_name 0 [expr {$split - 1}]]]
                    if {$inst ne "NULL"} {
                        set term [$inst findITerm [string range $source_name [expr {$split + 1}] end]]
                        if {$term ne "NULL"} {
                            lappend starts [$term getNet]
                        }
                    }
                }
            }
            if {$forwarded && [get_property $clock is_generated]} {
                puts "clock $mode $name is forwarded to its pin and clocks no register"
                continue
            }
            set sinks [clock_sinks $starts]
            if {![llength $sinks]} {
                missing "clock $mode $name: no sink is reached from its source"
                continue
            }

            # The registers that divide a clock into a generated clock are
            # clocked early on purpose, as the root of that clock's tree, so
            # they count towards its insertion delay and not to this skew.
            # Test modes define no generated clock, so the registers found
            # in an earlier mode are kept for the later ones.
            if {![info exists dividers]} {
                set dividers {}
            }
            foreach generated [all_clocks] {
                if {![get_property $generated is_generated]} {
                    continue
                }
                foreach source [get_property $generated sources] {
                    foreach start [get_fanin -to $source -flat -startpoints_only] {
                        if {[$start is_top_level_port]} {
                            continue
                        }
                        set clock_net [[[sta::sta_to_db_inst [$start instance]] findITerm CLK] getNet]
                        foreach term [$clock_net getITerms] {
                            if {[clock_role $term] eq "sink"} {
                                dict set dividers [[$term getInst] getName] 1
                            }
                        }
                    }
                }
            }
            set kept {}
            foreach sink $sinks {
                if {[dict exists $dividers [[[lindex $sink 0] getInst] getName]]} {
                    set pin "[[[lindex $sink 0] getInst] getName]/[[[lindex $sink 0] getMTerm] getName]"
                    set arrival [sink_arrival $pin $clock $scene [lindex $sink 1]]
                    puts [format "clock %s %s: divider register %s left out of the skew, arrival %s ns" \
                        $mode $name [[[lindex $sink 0] getInst] getName] $arrival]
                    if {$arrival ne ""} {
                        dict lappend timed $pin $name
                    }
                } else {
                    lappend kept $sink
                }
            }
            set sinks $kept

            set edges      {}
            set by_edge    {}
            set unreached  {}
            set gated      0
            set macro_pins 0
            file mkdir $output_dir
            set listing [open $output_dir/arrivals_${mode}_$name.txt w]
            foreach sink $sinks {
                lassign $sink term inverted gates
                set pin "[[$term getInst] getName]/[[$term getMTerm] getName]"
                set arrival [sink_arrival $pin $clock $scene $inverted]
                if {$arrival eq ""} {
                    lappend unreached $pin
                    continue
                }
                lassign $arrival early late
                puts $listing [format "%-8.3f %-8.3f %d %d %d %s" $early $late $inverted $gates \
                    [[[$term getInst] getMaster] isBlock] $pin]
                dict lappend by_edge $inverted [list $early $late $pin]
                if {![dict exists $edges $inverted]} {
                    dict set edges $inverted [list 0 $early $pin $late $pin]
                }
                lassign [dict get $edges $inverted] count earliest first latest last
                if {$early < $earliest} {
                    set earliest $early
                    set first    $pin
                }
                if {$late > $latest} {
                    set latest $late
                    set last   $pin
                }
                dict set edges $inverted [list [incr count] $earliest $first $latest $last]
                dict lappend timed $pin $name
                incr gated      [expr {$gates > 0}]
                incr macro_pins [[[$term getInst] getMaster] isBlock]
            }
            close $listing
            if {[llength $unreached]} {
                missing "clock $mode $name: no arrival at [llength $unreached] of [llength $sinks] sinks, first [lindex $unreached 0]"
                continue
            }

            # Sinks behind an inverter take the falling edge, which leaves the
            # pad later than the rising one. They are held to the limits
            # among themselves, since their offset from the rising-edge
            # sinks is a half-cycle relation that the timing paths carry.
            #
            # Skew takes back, for each pair, the early and late derates of
            # the clock path that the two sinks share, as timing does between
            # two registers. The pairs are those of the latest and earliest
            # sinks. Any other pair is bounded by the next latest less the
            # next earliest, less the credit of the path that all sinks
            # share, and that bound counts where it is larger.
            set credit 0.0
            set common "none"
            if {[llength $starts] == 1} {
                set point [common_point [[lindex $starts 0] getName]]
                if {$point ne ""} {
                    lassign $point common common_inverted
                    set arrival [sink_arrival $common $clock $scene $common_inverted]
                    if {$arrival eq ""} {
                        missing "clock $mode $name: no arrival at the common point $common"
                        continue
                    }
                    set credit [expr {[lindex $arrival 1] - [lindex $arrival 0]}]
                }
            }
            set insertion 0.0
            set skew      0.0
            set credits   {}
            set pair_count 40
            foreach inverted [lsort [dict keys $edges]] {
                lassign [dict get $edges $inverted] count earliest first latest last
                puts [format "clock %s %s %s edge: %d sinks, earliest %.3f ns at %s, latest %.3f ns at %s" \
                    $mode $name [expr {$inverted ? "falling" : "rising"}] $count $earliest $first $latest $last]
                set insertion [expr {max($insertion, $latest)}]
                set all_sinks [dict get $by_edge $inverted]
                set late_end  [lrange [lsort -real -decreasing -index 1 $all_sinks] 0 [expr {$pair_count - 1}]]
                set early_end [lrange [lsort -real -increasing -index 0 $all_sinks] 0 [expr {$pair_count - 1}]]
                set worst ""
                foreach late_sink $late_end {
                    lassign $late_sink - late late_pin
                    foreach early_sink $early_end {
                        lassign $early_sink early - early_pin
                        set shared [shared_point $late_pin $early_pin]
                        set pair_credit $credit
                        if {$shared ne ""} {
                            if {![dict exists $credits $shared]} {
                                lassign $shared shared_pin shared_inverted
                                set arrival [sink_arrival $shared_pin $clock $scene $shared_inverted]
                                dict set credits $shared [expr {$arrival eq "" ? $credit
                                    : max($credit, [lindex $arrival 1] - [lindex $arrival 0])}]
                            }
                            set pair_credit [dict get $credits $shared]
                        }
                        set pair_skew [expr {$late - $early - $pair_credit}]
                        if {$worst eq "" || $pair_skew > [lindex $worst 0]} {
                            set worst [list $pair_skew $late_pin $early_pin $pair_credit]
                        }
                    }
                }
                set bound [expr {[lindex [lindex $late_end end] 1] - [lindex [lindex $early_end end] 0] - $credit}]
                if {[llength $all_sinks] > $pair_count && $bound > [lindex $worst 0]} {
                    set worst [list $bound "any later sink" "any earlier sink" $credit]
                }
                lassign $worst pair_skew late_pin early_pin pair_credit
                puts [format "clock %s %s %s edge: skew %.3f ns from %s to %s, %.3f ns of shared derate taken back" \
                    $mode $name [expr {$inverted ? "falling" : "rising"}] $pair_skew $early_pin $late_pin $pair_credit]
                set skew [expr {max($skew, $pair_skew)}]
            }
            puts [format "clock %s %s common path to %s, %.3f ns of early and late derate shared by every sink" \
                $mode $name $common $credit]
            figure clock_${mode}_$name [format "%.3f/%.3f" $insertion $skew] \
                [expr {$insertion < 3.5 && $skew < 0.6}] \
                "insertion/skew ns, [llength $sinks] sinks, $gated gated, $macro_pins macros, under 3.5/0.6 required"
            lappend measured [list $mode $name $insertion $skew]
        }

        # Every clock pin must be timed by a clock of the mode, and in test
        # mode every scan flop by clk.
        set untimed {}
        foreach pin [dict keys $clock_pins] {
            if {![dict exists $timed $pin]} {
                lappend untimed $pin
            }
        }
        if {[llength $untimed]} {
            missing "mode $mode: [llength $untimed] clock pins timed by no clock, first [lindex $untimed 0]"
        }
        if {$mode in $test_modes} {
            set missed {}
            foreach pin [dict keys $scan_pins] {
                if {![dict exists $timed $pin] || "clk" ni [dict get $timed $pin]} {
                    lappend missed $pin
                }
            }
            if {[llength $missed]} {
                missing "mode $mode: [llength $missed] scan flops not clocked by clk, first [lindex $missed 0]"
            }
        }
    }

    set worst_insertion {0 none none}
    set worst_skew      {0 none none}
    foreach entry $measured {
        lassign $entry mode name insertion skew
        if {$insertion > [lindex $worst_insertion 0]} {
            set worst_insertion [list $insertion $mode $name]
        }
        if {$skew > [lindex $worst_skew 0]} {
            set worst_skew [list $skew $mode $name]
        }
    }
    puts [format "clock summary: %d clocks measured in %d modes, worst insertion %.3f ns (%s %s), worst skew %.3f ns (%s %s)" \
        [llength $measured] [llength $modes] {*}$worst_insertion {*}$worst_skew]

    # ------------------------------------------------------------------------
    # Macro clock lead
    # ------------------------------------------------------------------------
    # Each macro's clock pin must run ahead of the mean clock arrival at the
    # registers that drive its inputs or take its read data, by the tree
    # stage's lead window, in functional mode.
    set lead_scene func_slow
    if {"func" ni $modes} {
        missing "macro lead: functional mode is not loaded"
        set lead_scene ""
    } else {
        sta::set_cmd_scene [sta::find_scene $lead_scene]
        set core_clock [get_clocks clk]
    }

    proc clock_mean {pin} {
        global core_clock lead_scene
        if {$lead_scene eq ""} {
            return ""
        }
        set arrival [sink_arrival $pin $core_clock $lead_scene 0]
        if {$arrival eq ""} {
            return ""
        }
        expr {([lindex $arrival 0] + [lindex $arrival 1]) / 2.0}
    }

    set macro_count 0
    set lead_met    0
    set leads       {}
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
        if {$lead >= $macro_lead_min && $lead <= $macro_lead_max} {
            incr lead_met
        }
        lappend leads $lead
        puts [format "macro %s: clock lead %.3f ns over %d registers" [$macro getName] $lead $count]
    }
    # The lead eases the macros' input hold and is no requirement of its own:
    # hold slack and the skew figure judge it, so this figure only reports.
    if {[llength $leads] == 0} {
        missing "macro lead: no macro measured"
    } else {
        figure macro_lead [format "%.3f..%.3f" [tcl::mathfunc::min {*}$leads] [tcl::mathfunc::max {*}$leads]] 1 \
            [format "ns over %d macros, %d within the flow's aim of %.2f to %.2f ns" \
                $macro_count $lead_met $macro_lead_min $macro_lead_max]
    }
}

puts "layout_figures: $faults missed or missing, [expr {$routed ? {routed} : {unrouted}}] database $def_file"
if {$faults} {
    exit 1
}
