# ============================================================================
# func.sdc
# Functional mode
# ============================================================================

set core_period 8.695

# ----------------------------------------------------------------------------
# Clocks and interfaces
# ----------------------------------------------------------------------------
source constraints/core_clock.sdc
source constraints/sample_clock.sdc
source constraints/sample_link.sdc
source constraints/host_clock.sdc
source constraints/host_link.sdc
source constraints/boundary_scan.sdc
source constraints/tap.sdc
source constraints/interrupt.sdc
source constraints/margins.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional clocks through both test multiplexers
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data
set_case_analysis 0 [get_ports scan_en]
# No EXTEST or CLAMP in functional use, so the core drives the output pins
set_case_analysis 0 [get_pins u_core.u_tap.boundary_select*/Q]

# ----------------------------------------------------------------------------
# Board and asynchronous inputs
# ----------------------------------------------------------------------------
source constraints/board.sdc
source constraints/async_inputs.sdc
source constraints/scan_data.sdc
