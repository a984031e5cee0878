# ============================================================================
# handoff_stage.tcl
# Database that the hand-off views are written from and checked against
# ============================================================================
# HANDOFF_STAGE names the layout stage: eco_metal for release 1.2 (the
# metal-only ECO on release 1.1's layout), final for release 1.1. Without it
# no view is written.

if {![info exists ::env(HANDOFF_STAGE)] || $::env(HANDOFF_STAGE) ni {eco_metal final}} {
    error "HANDOFF_STAGE must be eco_metal or final"
}
set handoff_stage $::env(HANDOFF_STAGE)
set handoff_db    $flow_dir/$handoff_stage/$top
