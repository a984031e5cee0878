# ============================================================================
# handoff_netlist.tcl
# Final netlist with supply connections
# ============================================================================

source flow/settings.tcl

read_db $flow_dir/final/$top.odb

write_verilog -include_pwr_gnd -remove_cells $filler_cells $::env(VIEW)
