# ============================================================================
# handoff_check_sdc.tcl
# Hand-off SDC read back on the final database
# ============================================================================

source flow/handoff_corner.tcl

set mode    $::env(MODE)
set checked $::env(CHECKED)
set faults  0

proc verdict {ok text} {
    global faults
    if {$ok} {
        puts "PASS $text"
    } else {
        puts "FAIL $text"
        incr faults
    }
}

# Clocks as "name period source..." and the endpoints left unconstrained
proc timing_summary {} {
    set clocks {}
    foreach clock [all_clocks] {
        set sources [lsort [lmap source [get_property $clock sources] {get_full_name $source}]]
        lappend clocks [list [get_name $clock] [format %.4f [get_property $clock period]] {*}$sources]
    }
    set_propagated_clock [all_clocks]
    with_output_to_variable report { check_setup -verbose -unconstrained_endpoints }
    set unconstrained [lsort [lmap name [regexp -all -inline -line {^\s+\S+} $report] {string trim $name}]]
    list [lsort $clocks] $unconstrained
}

# ----------------------------------------------------------------------------
# Project constraints and hand-off view
# ----------------------------------------------------------------------------
# Both are read as modes of one session. A read that stops on an error is a
# fault of the view.
set libraries [lmap library [get_libs *] {get_name $library}]
read_sdc -mode project constraints/$mode.sdc
define_scene project -mode project -liberty $libraries
if {[catch {read_sdc -mode handoff $checked} error]} {
    verdict 0 "unmatched or unreadable: $checked stops at: $error"
    error "$checked does not read"
}
define_scene handoff -mode handoff -liberty $libraries

set_mode project
lassign [timing_summary] project_clocks project_unconstrained
set_mode handoff
lassign [timing_summary] handoff_clocks handoff_unconstrained

# ----------------------------------------------------------------------------
# Objects named
# ----------------------------------------------------------------------------
# Every object that the view names must match at least one of the design's
set file [open $checked]
set text [read $file]
close $file

set named     0
set unmatched 0
foreach {-> kind names} [regexp -all -inline {\[get_(ports|pins|cells|nets|clocks|lib_cells)\s+((?:-\w+\s+)*(?:\{[^\}]*\}|[^\]\s]+))} $text] {
    regsub -all {^-\S+\s+} $names "" names
    foreach name [string trim $names "{} "] {
        incr named
        if {![llength [get_$kind -quiet $name]]} {
            verdict 0 "unmatched $kind $name"
            incr unmatched
        }
    }
}
verdict [expr {!$unmatched}] "$named objects named in [file tail $checked], $unmatched unmatched"

# ----------------------------------------------------------------------------
# Against the project's constraints
# ----------------------------------------------------------------------------
verdict [expr {$handoff_clocks eq $project_clocks}] \
    "[llength $handoff_clocks] clocks with the periods and sources of constraints/$mode.sdc"
verdict [expr {$handoff_unconstrained eq $project_unconstrained}] \
    "[llength $handoff_unconstrained] unconstrained endpoints ([join $handoff_unconstrained {, }]),\
    the same as with constraints/$mode.sdc"

if {$faults} {
    error "$faults faults of $checked"
}
