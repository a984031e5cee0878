# ============================================================================
# route.tcl
# Detailed route
# ============================================================================

source flow/settings.tcl
source flow/libraries.tcl

read_db $flow_dir/groute/$top.odb
set ::clock_tree_built 1
set timing_modes $all_modes
source flow/corners.tcl

# ----------------------------------------------------------------------------
# Route
# ----------------------------------------------------------------------------
# A time limit keeps a route that does not close from running on. Whatever
# is left then stands in the violation report.
file mkdir $flow_dir/route
detailed_route \
    -output_drc           $flow_dir/route/violations.rpt \
    -bottom_routing_layer Metal1 \
    -top_routing_layer    Metal5 \
    -or_seed              $route_seed \
    -verbose              1 \
    {*}$route_options

# ----------------------------------------------------------------------------
# Save
# ----------------------------------------------------------------------------
# The database goes out before extraction, which drops the router's patches.
write_db  $flow_dir/route/$top.odb
write_def $flow_dir/route/$top.def
