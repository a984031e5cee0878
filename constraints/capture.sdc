# ============================================================================
# capture.sdc
# At-speed capture mode
# ============================================================================

set core_period 8.695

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
# Scan flops capture their functional data
set_case_analysis 0 [get_ports scan_en]
# Outputs show the core's values in the capture cycles too
set_case_analysis 0 [get_pins u_core.u_tap.boundary_select*/Q]

# ----------------------------------------------------------------------------
# Board, tester and asynchronous inputs
# ----------------------------------------------------------------------------
source constraints/board.sdc
source constraints/test_ports.sdc
source constraints/async_inputs.sdc
source constraints/scan_data.sdc

# ----------------------------------------------------------------------------
# Outputs in the capture cycles
# ----------------------------------------------------------------------------
# The tester strobes scan-out in shift cycles only and masks every output in
# the at-speed capture cycles, so no output is timed for setup at the capture
# period; hold stays timed. The memory-port scan testbench asserts that rule.
set_false_path -setup -to [get_ports {host_clk host_valid host_data[*] irq}]
