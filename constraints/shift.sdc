# ============================================================================
# shift.sdc
# Scan shift mode
# ============================================================================

set core_period 40.0

# ----------------------------------------------------------------------------
# Clocks and interfaces
# ----------------------------------------------------------------------------
source constraints/core_clock.sdc
source constraints/boundary_scan.sdc
source constraints/tap.sdc
source constraints/margins.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Core clock through both test multiplexers
set_case_analysis 1 [get_ports test_mode]
# Scan flops shift their chains
set_case_analysis 1 [get_ports scan_en]
# Scan-out leaves through the core side of the output cells
set_case_analysis 0 [get_pins u_core.u_tap.boundary_select*/Q]

# ----------------------------------------------------------------------------
# Board, tester and asynchronous inputs
# ----------------------------------------------------------------------------
source constraints/board.sdc
source constraints/test_ports.sdc
source constraints/async_inputs.sdc
