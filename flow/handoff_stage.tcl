# ============================================================================
# handoff_stage.tcl
# Database that the hand-off views are written from and checked against
# ============================================================================
# HANDOFF_STAGE names the layout stage: final for the release's own layout,
# eco_metal for a metal-only ECO on it. Without it no view is written.

if {![info exists ::env(HANDOFF_STAGE)] || $::env(HANDOFF_STAGE) ni {eco_metal final}} {
    error "HANDOFF_STAGE must be eco_metal or final"
}
set handoff_stage $::env(HANDOFF_STAGE)
set handoff_db    $flow_dir/$handoff_stage/$top
