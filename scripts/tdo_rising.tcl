# ============================================================================
# tdo_rising.tcl
# TDO timing against the rising edge of TCK
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl
set_thread_count 4

set def_file $::env(TDO_DEF)
set out_dir  $::env(TDO_OUT)   ;# folder of the side reports
if {![file readable $def_file]} {
    puts "MISSING database $def_file"
    exit 1
}
read_def $def_file
if {[info exists ::env(TDO_CASE)] && $::env(TDO_CASE) ne ""} {
    source $::env(TDO_CASE)
}

# ----------------------------------------------------------------------------
# Timing session
# ----------------------------------------------------------------------------
# Clocks are propagated even before the tree, because the tck pad and its
# net are a large part of this path.
read_sdc constraints/func.sdc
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
if {[info exists ::env(TDO_SPEF)] && $::env(TDO_SPEF) ne ""} {
    read_spef $::env(TDO_SPEF)
    set parasitics "parasitics from $::env(TDO_SPEF)"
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

file mkdir $out_dir
set falling_path [lindex [find_timing_paths -to [get_ports tdo] -path_delay max -group_path_count 1] 0]
if {$falling_path eq ""} {
    puts "MISSING no timed path to tdo under the func constraints"
    exit 1
}
set falling_slack [get_property $falling_path slack]
report_checks -to [get_ports tdo] -path_delay max -digits 3 > $out_dir/falling.txt

# ----------------------------------------------------------------------------
# Output delay against the rising edge
# ----------------------------------------------------------------------------
# The same 22 ns are taken against the rising edge of tck that follows the
# launching falling edge, half a period before the tester strobe.
unset_output_delay -clock tck -clock_fall [get_ports tdo]
set_output_delay -clock tck -max 22.0 [get_ports tdo]
set_output_delay -clock tck -min 0.0  [get_ports tdo]

set rising_path [lindex [find_timing_paths -to [get_ports tdo] -path_delay max -group_path_count 1] 0]
if {$rising_path eq ""} {
    puts "MISSING no timed path to tdo against the rising edge"
    exit 1
}
set rising_slack [get_property $rising_path slack]
set report $out_dir/rising.txt
report_checks -to [get_ports tdo] -path_delay max -digits 3 > $report

# The report must show a launch on the falling edge at half the period, which
# is written as the rising edge of the inverted clock, and a capture on the
# rising edge at the full period.
set text [read [set channel [open $report]]]
close $channel
if {![regexp {25\.000\s+25\.000\s+clock tck('\s+\(rise| \(fall) edge\)} $text]
    || ![regexp {50\.000\s+50\.000\s+clock tck \(rise edge\)} $text]} {
    puts "MISSING the tdo path in $report is not launched on the falling edge and captured on the rising edge"
    exit 1
}

puts "tdo: $parasitics, slow corner, func constraints, $def_file"
puts [format "tdo slack against the falling edge (the tester strobe) %.3f ns" $falling_slack]
puts [format "FIGURE tdo_rising_slack_ns %.3f" $rising_slack]
