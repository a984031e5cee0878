# ============================================================================
# bist_ir_hot_macros.tcl
# Half a watt in every SRAM macro
# ============================================================================

foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set_pdnsim_inst_power -inst [$inst getName] -power 0.5
    }
}
