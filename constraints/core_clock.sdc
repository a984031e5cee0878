# ============================================================================
# core_clock.sdc
# Core clock from the north-east pad
# ============================================================================

create_clock -name clk -period $core_period [get_ports clk]
