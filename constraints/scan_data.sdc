# ============================================================================
# scan_data.sdc
# Scan data pins outside shift mode
# ============================================================================

# Scan data is taken only while scan_en is 1, which this mode holds at 0
set_disable_timing -from CLK -to SCD [get_lib_cells */sg13g2_sdfrbpq_*]
