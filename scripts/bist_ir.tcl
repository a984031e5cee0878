# ============================================================================
# bist_ir.tcl
# BIST power and its static IR drop per rail
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set def_file $::env(BIST_IR_DEF)
set vcd_file $::env(BIST_IR_VCD)
set sources  $::env(BIST_IR_SOURCES)
set out_dir  $::env(BIST_IR_OUT)   ;# folder of the side reports
foreach file [list $def_file $vcd_file $sources] {
    if {![file readable $file]} {
        puts "MISSING $file"
        exit 1
    }
}
read_def $def_file

# ----------------------------------------------------------------------------
# BIST power
# ----------------------------------------------------------------------------
# Without a clock tree one net drives thousands of clock pins, whose slow
# edges raise the flops' internal power many times over, so a database
# without a tree is refused.
set leaf_limit 64
set widest 0
foreach net [[ord::get_db_block] getNets] {
    set sinks 0
    foreach term [$net getITerms] {
        if {[[$term getMTerm] getName] in {CLK A_CLK}} {
            incr sinks
        }
    }
    set widest [expr {max($widest, $sinks)}]
}
if {$widest > $leaf_limit} {
    puts "MISSING clock tree: the widest clock net drives $widest clock pins, so BIST power would be wrong"
    exit 1
}

read_sdc constraints/bist.sdc
set_propagated_clock [all_clocks]

# A routed database is extracted with the platform's rules, a placed one
# estimated.
set signal_nets 0
set wired       0
foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] eq "SIGNAL"} {
        incr signal_nets
        if {[$net getWire] ne "NULL"} {
            incr wired
        }
    }
}
if {[info exists ::env(BIST_IR_SPEF)] && $::env(BIST_IR_SPEF) ne ""} {
    read_spef $::env(BIST_IR_SPEF)
    set parasitics "parasitics from $::env(BIST_IR_SPEF)"
} elseif {$wired > $signal_nets / 2} {
    # The extractor keeps its result in the database, where timing does not
    # see it, so it is read back as SPEF.
    extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
    file mkdir $out_dir
    write_spef $out_dir/extracted.spef
    read_spef $out_dir/extracted.spef
    set parasitics "parasitics extracted from the routed wires"
} else {
    source $platform/setRC.tcl
    estimate_parasitics -placement
    set parasitics "parasitics estimated from placement"
}

# Nets without parasitics would be timed as ideal wires. Spare cells leave a
# few hundred outputs open, so a twentieth is allowed.
sta::redirect_string_begin
report_parasitic_annotation
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
    puts "MISSING no parasitic annotation report"
    exit 1
}
if {$unannotated > $signal_nets / 20} {
    puts "MISSING parasitics: $unannotated drivers without them, against $signal_nets signal nets"
    exit 1
}

read_vcd -scope bist_tb/dut $vcd_file
if {[info exists ::env(BIST_IR_CASE)] && $::env(BIST_IR_CASE) ne ""} {
    source $::env(BIST_IR_CASE)
}

file mkdir $out_dir
set report $out_dir/power.txt
report_power -digits 6 > $report
set total ""
foreach line [split [read [set channel [open $report]]] \n] {
    if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage sum]} {
        set total $sum
    }
}
close $channel
if {$total eq "" || ![string is double -strict $total]} {
    puts "MISSING no total power in $report"
    exit 1
}
puts "bist power: $parasitics, activity from $vcd_file, bist constraints"
puts [format "FIGURE bist_power_mw %.3f" [expr {1000.0 * $total}]]

# ----------------------------------------------------------------------------
# Static IR drop
# ----------------------------------------------------------------------------
# The feed points are those of the sign-off configuration, each taken as a
# source square one ring width wide. A resistive grid drops in proportion to
# its load, so the drop at 1.25 times BIST power is 1.25 times the drop found.
set supply    1.08
set load      1.25
set limit_pct 2.0

set text [read [set channel [open $sources]]]
close $channel

# Feed points written for another outline would miss this grid, so each
# must lie on a wire of its rail on the layer named with it.
proc on_rail {rail layer x y} {
    set block [ord::get_db_block]
    set dbu   [$block getDefUnits]
    set px    [expr {round($x * $dbu)}]
    set py    [expr {round($y * $dbu)}]
    foreach swire [[$block findNet $rail] getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq $layer
                && $px >= [$box xMin] && $px <= [$box xMax] && $py >= [$box yMin] && $py <= [$box yMax]} {
                return 1
            }
        }
    }
    return 0
}

set faults 0
foreach {rail voltage} [list VDD $supply VSS 0.0] {
    if {![regexp "sources\\.$rail\\s*=\\s*(\\\[\[^\n\]*\\\])" $text -> points]} {
        puts "MISSING no sources.$rail in $sources"
        incr faults
        continue
    }
    set vsrc $out_dir/$rail.vsrc
    set channel [open $vsrc w]
    set count 0
    set off_rail 0
    foreach {all layer x y} [regexp -all -inline {\["(\w+)",\s*([\d.]+),\s*([\d.]+)\]} $points] {
        puts $channel "$x,$y,$ring_width,$voltage"
        incr count
        if {![on_rail $rail $layer $x $y]} {
            incr off_rail
        }
    }
    close $channel
    if {$off_rail} {
        puts "MISSING $off_rail feed points of $rail in $sources lie on no $rail wire of $def_file"
        incr faults
        continue
    }
    if {$count == 0} {
        puts "MISSING no feed points parsed for $rail from $sources"
        incr faults
        continue
    }

    set voltages $out_dir/$rail.voltages.csv
    set_pdnsim_net_voltage -net $rail -voltage $voltage
    analyze_power_grid -net $rail -vsrc $vsrc -voltage_file $voltages

    set worst ""
    set where ""
    set channel [open $voltages]
    gets $channel
    while {[gets $channel line] >= 0} {
        set fields [split $line ,]
        set value  [lindex $fields end]
        if {![string is double -strict $value]} {
            continue
        }
        set drop [expr {abs($value - $voltage)}]
        if {$worst eq "" || $drop > $worst} {
            set worst $drop
            set where "[lindex $fields 0]/[lindex $fields 1]"
        }
    }
    close $channel
    if {$worst eq ""} {
        puts "MISSING no node voltages in $voltages"
        incr faults
        continue
    }

    set percent [expr {100.0 * $load * $worst / $supply}]
    puts [format "bist ir: %s worst drop %.2f mV at BIST power, at %s, %d feed points" \
        $rail [expr {1000.0 * $worst}] $where $count]
    puts [format "FIGURE bist_ir_%s_pct %.3f" [string tolower $rail] $percent]
    if {$percent >= $limit_pct} {
        puts [format "MISS   bist_ir_%s_pct: %.3f%% at %.2f times BIST power, under %.1f%% required" \
            [string tolower $rail] $percent $load $limit_pct]
        incr faults
    }
}

if {$faults} {
    exit 1
}
