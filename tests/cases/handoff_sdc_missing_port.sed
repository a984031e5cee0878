# ============================================================================
# handoff_sdc_missing_port.sed
# Constraints naming tdi_n, a port that the chip does not have
# ============================================================================

s/get_ports {tdi}/get_ports {tdi_n}/g
