# ============================================================================
# timing.tcl
# Constraints and wire values for timed stages
# ============================================================================

# Each mode gets its own scene at the slow corner, so that placement and
# repair see every mode at once. The first mode is the one of commands.
set corner_libraries {}
foreach library [get_libs *] {
    if {![info exists fast_corner] || [get_name $library] ni $fast_corner} {
        lappend corner_libraries [get_name $library]
    }
}
foreach mode $timing_modes {
    read_sdc -mode $mode constraints/$mode.sdc
}
foreach mode $timing_modes {
    define_scene ${mode}_slow -mode $mode -liberty $corner_libraries
}
set_mode [lindex $timing_modes 0]

source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

set_dont_use {
    sg13g2_IOPad*
    sg13g2_dfrbp_* sg13g2_dfrbpq_* sg13g2_sdfbbp_1 sg13g2_sdfrbp_*
    sg13g2_dl* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_antennanp
    sg13g2_ebufn_* sg13g2_einvn_*
}

set_routing_layers -signal $signal_layers -clock $clock_layers
