# ============================================================================
# handoff_corner.tcl
# Final database with one corner's Liberty
# ============================================================================

source flow/settings.tcl
source flow/handoff_stage.tcl

set corner   $::env(CORNER)
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

read_db $handoff_db.odb

# ----------------------------------------------------------------------------
# Liberty of the corner
# ----------------------------------------------------------------------------
# Only this corner's views are read. With several corners in one session, the
# fast corner takes the slow corner's clock latency up to the divider and its
# clock-to-output delays. The SRAMs' fast views are at -55 C.
set corner_views {
    slow_1p08V_125C {sg13g2_stdcell_slow_1p08V_125C sg13g2_io_slow_1p08V_3p0V_125C slow_1p08V_125C}
    typ_1p20V_25C   {sg13g2_stdcell_typ_1p20V_25C   sg13g2_io_typ_1p2V_3p3V_25C    typ_1p20V_25C}
    fast_1p32V_m40C {sg13g2_stdcell_fast_1p32V_m40C sg13g2_io_fast_1p32V_3p6V_m40C fast_1p32V_m55C}
}
lassign [dict get $corner_views $corner] cell_view pad_view macro_corner

set views [list $cell_view $pad_view]
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[$master isBlock]} {
            lappend views [$master getName]_$macro_corner
        }
    }
}

# The flow platform's copy where it has one, as the layout stages read
foreach name $views {
    read_liberty [lindex [glob $platform/lib/$name.lib $kit/*/lib/$name.lib] 0]
}
