# ============================================================================
# handoff_netlist.tcl
# Final netlist with supply connections
# ============================================================================

source flow/settings.tcl
source flow/handoff_stage.tcl

read_db $handoff_db.odb

write_verilog -include_pwr_gnd -remove_cells $filler_cells $::env(VIEW)
