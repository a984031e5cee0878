# ============================================================================
# cts_repair.tcl
# Setup and hold repair behind the clock tree
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/rescan/$top.odb

# Port budgets follow the tree once it is built, so the constraints are read
# with the flag set.
set ::clock_tree_built 1
set timing_modes $all_modes
source flow/corners.tcl

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Design rules and setup
# ----------------------------------------------------------------------------
repair_design
repair_timing -setup -setup_margin $setup_margin

# ----------------------------------------------------------------------------
# Hold
# ----------------------------------------------------------------------------
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffer_limit

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------
file mkdir $flow_dir/cts_repair
source flow/report.tcl
report_stage $flow_dir/cts_repair
report_clock_tree $flow_dir/cts_repair func_slow

report_clock_latency -digits 3 > $flow_dir/cts_repair/latency.txt
report_clock_skew -digits 3 > $flow_dir/cts_repair/skew.txt

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
write_db  $flow_dir/cts_repair/$top.odb
write_def $flow_dir/cts_repair/$top.def
