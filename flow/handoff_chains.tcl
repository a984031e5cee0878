# ============================================================================
# handoff_chains.tcl
# Scan chain definition traced from the final database
# ============================================================================

set ::env(CORNER) slow_1p08V_125C
source flow/handoff_corner.tcl

read_sdc constraints/shift.sdc
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Shift mode settings
# ----------------------------------------------------------------------------
# The ports that shift mode holds, read back from its constraints
set held {}
foreach port [get_ports -filter "direction == input"] {
    set value [sta::pin_sim_logic_value [sta::find_pin [get_full_name $port]]]
    if {$value in {0 1}} {
        lappend held [get_full_name $port] $value
    }
}
if {![llength $held]} {
    error "shift mode holds no port"
}

# ----------------------------------------------------------------------------
# Links
# ----------------------------------------------------------------------------
# Every scan data pin (SCD of a scan flop, D of a lockup latch) is traced
# back through the arcs that shift mode leaves enabled. It must have exactly
# one start point: an input port or the clock pin of the chain element
# before it. Functional paths into the same net are cut by the case analysis.
set scan_pins {}
foreach cell [get_cells -filter "ref_name =~ $scan_flops"] {
    lappend scan_pins $cell SCD flop
}
foreach cell [get_cells -filter "ref_name =~ $lockup_latch"] {
    lappend scan_pins $cell D lockup
}

proc start_of {pin} {
    set starts [get_fanin -to $pin -flat -startpoints_only -trace_arcs enabled]
    if {[llength $starts] != 1} {
        error "[get_full_name $pin] has [llength $starts] start points in shift mode"
    }
    set start [lindex $starts 0]
    if {[$start is_top_level_port]} {
        return [get_full_name $start]
    }
    return [get_full_name [$start instance]]
}

set data_pins {}
foreach {cell pin kind} $scan_pins {
    set data_pin [sta::find_pin [get_full_name $cell]/$pin]
    set source [start_of $data_pin]
    if {[info exists next($source)]} {
        error "$source feeds two chain elements, $next($source) and [get_full_name [$data_pin instance]]"
    }
    set element [get_full_name [$data_pin instance]]
    set next($source) $element
    set kind_of($element) $kind
    lappend data_pins $data_pin
}

# Capture clock and edge of every element, from its own timing path
foreach path_end [find_timing_paths -to $data_pins -group_path_count 1000000 -endpoint_path_count 1] {
    set element [get_full_name [[get_property $path_end endpoint] instance]]
    set edge    [$path_end target_clk_edge]
    set clock_of($element) [get_name [$edge clock]]
    set edge_of($element)  [dict get {^ rise v fall} [$edge transition]]
}

# ----------------------------------------------------------------------------
# Scan-out ports
# ----------------------------------------------------------------------------
# An output port with one chain element among its start points in shift
# mode. The last element can also drive a functional output (host_valid)
# that shift mode leaves open, so a port that the element drives in
# functional mode as well is taken only where there is no other. The
# boundary-scan update stages also reach the output pins, through
# multiplexers whose select shift mode holds on the core, so start points
# that are not chain elements are not counted.
proc single_starts {} {
    set starts {}
    foreach port [get_ports -filter "direction == output"] {
        set elements {}
        foreach start [get_fanin -to $port -flat -startpoints_only -trace_arcs enabled] {
            if {![$start is_top_level_port] && [info exists ::kind_of([get_full_name [$start instance]])]} {
                lappend elements [get_full_name [$start instance]]
            }
        }
        if {[llength $elements] == 1} {
            dict lappend starts [lindex $elements 0] [get_full_name $port]
        }
    }
    return $starts
}

set shift_outputs [single_starts]
foreach {port value} $held {
    set_case_analysis [expr {1 - $value}] [get_ports $port]
}
set functional_outputs [single_starts]
foreach {port value} $held {
    set_case_analysis $value [get_ports $port]
}

foreach {element ports} $shift_outputs {
    set test_only {}
    foreach port $ports {
        if {![dict exists $functional_outputs $element]
            || $port ni [dict get $functional_outputs $element]} {
            lappend test_only $port
        }
    }
    if {[llength $test_only] == 1} {
        set drives_port($element) [lindex $test_only 0]
    } elseif {[llength $ports] == 1} {
        set drives_port($element) [lindex $ports 0]
    }
}

# ----------------------------------------------------------------------------
# Chains
# ----------------------------------------------------------------------------
# Each chain runs from an input port through the links to an element that
# drives a scan-out port. Chains are numbered in the order of their scan-in
# ports.
set scan_ins [lsort -dictionary [lmap port [get_ports -filter "direction == input"] {
    set name [get_full_name $port]
    if {![info exists next($name)]} {
        continue
    }
    set name
}]]

set listed 0
set chains {}
foreach scan_in $scan_ins {
    set order  {}
    set flops  0
    set clocks {}
    set at $scan_in
    while {[info exists next($at)]} {
        set at $next($at)
        lappend order $at
        if {![info exists clock_of($at)]} {
            error "$at has no timed scan path in shift mode"
        }
        if {$kind_of($at) eq "flop"} {
            incr flops
            lappend clocks "$clock_of($at) $edge_of($at)"
        }
    }
    if {![info exists drives_port($at)]} {
        error "the chain from $scan_in ends on $at, which drives no output port in shift mode"
    }
    set clocks [lsort -unique $clocks]
    if {[llength $clocks] != 1} {
        error "the chain from $scan_in shifts on [join $clocks {, }]"
    }
    lappend chains [list $scan_in $drives_port($at) $flops [lindex $clocks 0] $order]
    incr listed [llength $order]
}
if {$listed != [llength $data_pins]} {
    error "[expr {[llength $data_pins] - $listed}] scan elements lie on no chain from an input port"
}

# ----------------------------------------------------------------------------
# Definition
# ----------------------------------------------------------------------------
set shift_clocks [lsort -unique [lmap chain $chains {lindex $chain 3 0}]]
if {[llength $shift_clocks] != 1} {
    error "the chains shift on [join $shift_clocks {, }]"
}
set shift_clock [get_clocks [lindex $shift_clocks 0]]

set file [open $::env(VIEW) w]
puts $file "# Scan chains of $top, traced from $handoff_db.odb"
puts $file [format "%-12s %s" design $top]
puts $file [format "%-12s %s %s" shift_clock [get_name $shift_clock] [format %g [get_property $shift_clock period]]]
foreach {port value} $held {
    puts $file [format "%-12s %s %s" hold $port $value]
}
puts $file [format "%-12s %d" chains [llength $chains]]
set number 0
foreach chain $chains {
    lassign $chain scan_in scan_out flops clock order
    puts $file "chain $number in $scan_in out $scan_out length $flops clock $clock\
        lockups [expr {[llength $order] - $flops}]"
    foreach element $order {
        puts $file [format "  %-6s %-4s %s" $kind_of($element) $edge_of($element) $element]
    }
    incr number
}
close $file
