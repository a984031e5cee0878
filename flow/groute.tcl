# ============================================================================
# groute.tcl
# Global route and antenna repair
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/cts_repair/$top.odb
set ::clock_tree_built 1
set timing_modes $all_modes
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------------
foreach {layer share} $layer_adjustments {
    set_global_routing_layer_adjustment $layer $share
}

# A route without markers leaves an earlier report in place
file mkdir $flow_dir/groute
file delete -force $flow_dir/groute/congestion.rpt
global_route -congestion_report_file $flow_dir/groute/congestion.rpt -verbose

# ----------------------------------------------------------------------------
# Repair on global routes
# ----------------------------------------------------------------------------
# Hold at the SRAM inputs reads worse on routed wires than on placement
# estimates, and is mended here, ahead of detailed routing.
estimate_parasitics -global_routing
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin -skip_pin_swap
repair_hold $hold_margin
detailed_placement
global_route -end_incremental

# The incremental update routes the repaired nets over the others' routes and
# left one track of overflow at a channel mouth (R24). A full route of the
# repaired netlist runs the congestion rounds over every net again.
global_route -congestion_report_file $flow_dir/groute/congestion.rpt

# ----------------------------------------------------------------------------
# Antennas
# ----------------------------------------------------------------------------
repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_antennas -report_file $flow_dir/groute/antennas.txt
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
estimate_parasitics -global_routing
source flow/report.tcl
report_stage $flow_dir/groute

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/groute/$top.odb
write_def $flow_dir/groute/$top.def
