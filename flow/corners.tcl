# ============================================================================
# corners.tcl
# Propagated clocks and the fast corner behind the tree
# ============================================================================

# Every mode gets a second scene at the fast corner, for hold. The macros
# have their fast views at -55 C, the cells at -40 C. The fast views are read
# ahead of the constraints, so that the slow scenes leave them out.
set slow_corner {}
foreach library [get_libs *] {
    lappend slow_corner [get_name $library]
}
foreach name $fast_libraries {
    read_liberty [view_of lib $name]
}
foreach macro $macros {
    read_liberty [lindex [glob $platform/lib/${macro}_fast_*.lib $kit/*/lib/${macro}_fast_*.lib] 0]
}
set fast_corner {}
foreach library [get_libs *] {
    if {[get_name $library] ni $slow_corner} {
        lappend fast_corner [get_name $library]
    }
}
source flow/timing.tcl

foreach mode $timing_modes {
    define_scene ${mode}_fast -mode $mode -liberty $fast_corner
}

foreach mode $timing_modes {
    set_mode $mode
    set_propagated_clock [all_clocks]
}
set_mode [lindex $timing_modes 0]

# Hold repair with the delay cells allowed, which setup and design repair
# still leave alone
proc repair_hold {margin} {
    global hold_delay_cells hold_buffer_limit
    unset_dont_use $hold_delay_cells
    repair_timing -hold -hold_margin $margin -max_buffer_percent $hold_buffer_limit
    set_dont_use $hold_delay_cells
}
