# ============================================================================
# handoff_spef.tcl
# Parasitics of the final layout
# ============================================================================

source flow/settings.tcl

read_db $flow_dir/final/$top.odb

# ----------------------------------------------------------------------------
# Extraction
# ----------------------------------------------------------------------------
# The kit's rule file holds one model, the nominal one, which serves every
# corner.
set rules     $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set rc_models {nominal 0}
define_process_corner -ext_model_index [dict get $rc_models $::env(RC_CORNER)] $rules

extract_parasitics -ext_model_file $rules {*}$extract_options
write_spef $::env(VIEW)
