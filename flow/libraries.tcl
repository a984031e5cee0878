# ============================================================================
# libraries.tcl
# Kit views read by every layout stage
# ============================================================================

# The views are those that sign-off reads: the flow platform's copies where
# it has them (its technology LEF names the via rules of the grid), else the
# kit's own.
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set macros {
    RM_IHPSG13_1P_512x64_c2_bm_bist
    RM_IHPSG13_1P_64x64_c2_bm_bist
    RM_IHPSG13_1P_256x32_c2_bm_bist
}

proc view_of {folder name} {
    global platform kit
    set file $platform/$folder/$name
    if {![file exists $file]} {
        set file [glob $kit/*/$folder/$name]
    }
    return $file
}

set_thread_count 6

# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------
read_lef [view_of lef sg13g2_tech.lef]
read_lef [view_of lef sg13g2_stdcell.lef]
read_lef [view_of lef sg13g2_io.lef]
foreach macro $macros {
    read_lef [view_of lef $macro.lef]
}

# ----------------------------------------------------------------------------
# Liberty, slow corner
# ----------------------------------------------------------------------------
read_liberty [view_of lib sg13g2_stdcell_slow_1p08V_125C.lib]
read_liberty [view_of lib sg13g2_io_slow_1p08V_3p0V_125C.lib]
foreach macro $macros {
    read_liberty [view_of lib ${macro}_slow_1p08V_125C.lib]
}
