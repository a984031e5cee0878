# ============================================================================
# extest.sdc
# Board test through the boundary-scan register
# ============================================================================

set core_period 8.695

# ----------------------------------------------------------------------------
# Clocks and interfaces
# ----------------------------------------------------------------------------
# The core keeps its clocks, because a board test need not stop the
# oscillator or the down-converter, and every register must have a clock.
# Its paths are those of func. host_clk is no clock here: its pin is driven
# from an update stage.
source constraints/core_clock.sdc
source constraints/sample_clock.sdc
source constraints/host_clock.sdc
source constraints/boundary_scan.sdc
source constraints/tap.sdc
source constraints/margins.sdc

# ----------------------------------------------------------------------------
# Mode
# ----------------------------------------------------------------------------
# Functional clocks through both test multiplexers
set_case_analysis 0 [get_ports test_mode]
# Scan flops take their functional data. The cell at scan_en then samples a
# held pin, so its path from the pin is timed in no mode.
set_case_analysis 0 [get_ports scan_en]
# EXTEST loaded, so the update stages drive the output pins
set_case_analysis 1 [get_pins u_core.u_tap.boundary_select*/Q]

# ----------------------------------------------------------------------------
# Pins of the board test
# ----------------------------------------------------------------------------
# The other devices of the board change their outputs on the falling edge of
# tck and capture on the rising edge, as this part does. Inputs thus leave
# 5 ns inside the part and outputs 15 ns. The pins clk and smp_clk stay
# clocks, and their observe cells are bounded in boundary_scan.sdc.
set board_inputs  [get_ports {smp_frame smp_data[*] host_ready pps rst_n}]
set board_outputs [get_ports {host_clk host_valid host_data[*] irq}]

set_input_delay -clock tck -clock_fall -max 20.0 $board_inputs
set_input_delay -clock tck -clock_fall -min 0.0  $board_inputs

set_output_delay -clock tck -max 10.0 $board_outputs
set_output_delay -clock tck -min 0.0  $board_outputs

# ----------------------------------------------------------------------------
# Pins into the core
# ----------------------------------------------------------------------------
# The core goes on taking its inputs, which now carry the board test's values
# and are of no use to it, and it is reset before functional use. The bound
# gives each such crossing the core period after the pin's latest change.
set entry_bound [expr {20.0 + $core_period}]
set core_clocks [get_clocks {clk smp_clk hclk}]

# Board-test values into the core clocks, which take them without use
set_max_delay -ignore_clock_latency -from $board_inputs -to $core_clocks $entry_bound
# Crossing into the core clocks, no hold relation
set_false_path -hold -from $board_inputs -to $core_clocks

# ----------------------------------------------------------------------------
# Board
# ----------------------------------------------------------------------------
source constraints/board.sdc
source constraints/scan_data.sdc
