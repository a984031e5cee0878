# ============================================================================
# handoff_check_liberty.tcl
# Hand-off Liberty against timing of the final database
# ============================================================================

set corner    $::env(CORNER)
set tolerance $::env(TOLERANCE)
source flow/handoff_corner.tcl

# ----------------------------------------------------------------------------
# Liberty tables
# ----------------------------------------------------------------------------
# A small reader for the groups that the model writer uses: templates with
# one or two indexes, and each pin's timing groups with their tables.
set file [open $::env(CHECKED)]
set text [read $file]
close $file

proc numbers {quoted} {
    regsub -all {[",\\\s]+} $quoted " " quoted
    string trim $quoted
}

set templates {}
foreach {-> name body} [regexp -all -inline {lu_table_template\s*\(\s*(\w+)\s*\)\s*\{([^\}]*)\}} $text] {
    set indexes {}
    foreach {-> values} [regexp -all -inline {index_\d\s*\(([^\)]*)\)} $body] {
        lappend indexes [numbers $values]
    }
    dict set templates $name $indexes
}

# Each arc as: pin related type early table template values capacitance
set arcs {}
set starts {}
foreach place [regexp -all -inline -indices {pin\s*\(\s*"?[^"\)]+"?\s*\)\s*\{} $text] {
    lappend starts [lindex $place 0]
}
lappend starts [string length $text]
for {set i 0} {$i < [llength $starts] - 1} {incr i} {
    set body [string range $text [lindex $starts $i] [expr {[lindex $starts [expr {$i + 1}]] - 1}]]
    regexp {pin\s*\(\s*"?([^"\)]+)"?\s*\)} $body -> pin
    set capacitance 0.0
    regexp {\n\s*capacitance\s*:\s*([0-9.eE+-]+)\s*;} $body -> capacitance
    set pieces [regexp -all -inline -indices {timing\s*\(\s*\)\s*\{} $body]
    lappend pieces [list [string length $body] 0]
    for {set j 0} {$j < [llength $pieces] - 1} {incr j} {
        set timing [string range $body [lindex $pieces $j 0] [expr {[lindex $pieces [expr {$j + 1}] 0] - 1}]]
        if {![regexp {related_pin\s*:\s*"?([^";]+)"?\s*;} $timing -> related]
            || ![regexp {timing_type\s*:\s*(\w+)\s*;} $timing -> type]} {
            continue
        }
        # The model holds its early times in the groups with an sdf_cond
        set early [regexp {sdf_cond\s*:} $timing]
        foreach {-> table template values} [regexp -all -inline \
                {(rise_constraint|fall_constraint|cell_rise|cell_fall)\s*\(\s*(\w+)\s*\)\s*\{\s*values\s*\(([^\)]*)\)} $timing] {
            lappend arcs [list $pin $related $type $early $table $template [numbers $values] $capacitance]
        }
    }
}
if {![llength $arcs]} {
    puts "FAIL liberty: no timing arcs read from $::env(CHECKED)"
    error "no arcs"
}

# Linear interpolation on a table of one or two indexes, and linear
# extrapolation past its ends
proc bracket {index value} {
    set last [expr {[llength $index] - 2}]
    set at 0
    while {$at < $last && $value > [lindex $index [expr {$at + 1}]]} {
        incr at
    }
    set low  [lindex $index $at]
    set high [lindex $index [expr {$at + 1}]]
    list $at [expr {($value - $low) / double($high - $low)}]
}

proc table_value {template values first second} {
    global templates
    set indexes [dict get $templates $template]
    lassign [bracket [lindex $indexes 0] $first] row row_part
    if {[llength $indexes] == 1} {
        set low  [lindex $values $row]
        set high [lindex $values [expr {$row + 1}]]
        return [expr {$low + $row_part * ($high - $low)}]
    }
    set columns [llength [lindex $indexes 1]]
    lassign [bracket [lindex $indexes 1] $second] column column_part
    set corners {}
    foreach r [list $row [expr {$row + 1}]] {
        foreach c [list $column [expr {$column + 1}]] {
            lappend corners [lindex $values [expr {$r * $columns + $c}]]
        }
    }
    lassign $corners v00 v01 v10 v11
    set low  [expr {$v00 + $column_part * ($v01 - $v00)}]
    set high [expr {$v10 + $column_part * ($v11 - $v10)}]
    expr {$low + $row_part * ($high - $low)}
}

# ----------------------------------------------------------------------------
# Timing of the final database
# ----------------------------------------------------------------------------
# As the model was written: functional mode on the corner's own SPEF
read_spef $::env(SPEF)
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]
# Sign-off's derates stay on. The model's constraint arcs hold them, and its
# delay arcs do not, since the chip's timing derates those as any cell's.
set file [open constraints/margins.sdc]
set margins [read $file]
close $file
regexp {set_timing_derate -early\s+([0-9.]+) -cell_delay} $margins -> early_derate
regexp {set_timing_derate -late\s+([0-9.]+) -cell_delay} $margins -> late_derate

# The model is read at the board's slew, and at the board's load with the
# port's own capacitance
set file [open constraints/board.sdc]
set board [read $file]
close $file
regexp {set board_slew\s+([0-9.]+)} $board -> board_slew
regexp {set board_load\s+([0-9.]+)} $board -> board_load

# ----------------------------------------------------------------------------
# Arcs
# ----------------------------------------------------------------------------
# Constraint arcs are set against the data path, the check's margin and the
# capture clock's latency, without clock uncertainty. Output arcs, derated,
# are set against the arrival at the port from the launching edge of the
# related clock port. An input can have arcs against two clocks (a pin
# with a boundary-scan cell has one against tck), so each arc is set
# against paths to its own clock. Ports that only a set_max_delay bounds
# against a clock have no such path and are left out.
set faults  0
set checked 0
foreach arc $arcs {
    lassign $arc pin related type early table template values capacitance
    set port [get_ports $pin]
    set edge [expr {[string match *rise* $table] ? "rise" : "fall"}]

    if {[regexp {^(setup|hold)_(rising|falling)$} $type -> check]} {
        set delay [expr {$check eq "setup" ? "max" : "min"}]
        set path_end [lindex [find_timing_paths -${edge}_from $port -to [get_clocks $related] -path_delay $delay] 0]
        set model [table_value $template $values $board_slew $board_slew]
    } elseif {[regexp {^(rising|falling)_edge$} $type]} {
        set delay [expr {$early ? "min" : "max"}]
        set path_end [lindex [find_timing_paths -${edge}_to $port -path_delay $delay] 0]
        set derate [expr {$early ? $early_derate : $late_derate}]
        set model  [expr {$derate * [table_value $template $values $board_slew [expr {$board_load + $capacitance}]]}]
    } else {
        continue
    }
    if {$path_end eq "" || [$path_end is_path_delay] || [$path_end is_unconstrained]} {
        puts "SKIP $type $pin $edge $delay: no path against $related"
        continue
    }

    set points   [get_property $path_end points]
    set at_start [get_property [lindex $points 0] arrival]
    set at_end   [get_property [lindex $points end] arrival]
    set latency  [expr {([$path_end target_clk_arrival] - [$path_end target_clk_time]) * 1e9}]
    set margin   [expr {[$path_end margin] * 1e9}]
    switch -glob $type {
        setup_* {
            set reference [expr {$at_end - $at_start + $margin - $latency}]
        }
        hold_* {
            set reference [expr {$margin + $latency - ($at_end - $at_start)}]
        }
        rising_edge {
            set reference $at_end
        }
        falling_edge {
            set reference [expr {$at_end - [get_property [get_clocks $related] period] / 2.0}]
        }
    }

    incr checked
    set difference [expr {$model - $reference}]
    set line [format "%s %s %s %s: model %.3f ns, timing %.3f ns, difference %+.3f ns" \
        $type $pin $edge $delay $model $reference $difference]
    if {abs($difference) <= $tolerance} {
        puts "PASS $line"
    } else {
        puts "FAIL $line"
        incr faults
    }
}

puts [format "%s %d arcs of %s at %s within %.3f ns" [expr {$faults ? "FAIL" : "PASS"}] \
    [expr {$checked - $faults}] [file tail $::env(CHECKED)] $corner $tolerance]
if {!$checked || $faults} {
    error "$faults of $checked arcs differ"
}
