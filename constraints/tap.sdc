# ============================================================================
# tap.sdc
# Test clock and the TAP pins
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name tck -period 50.0 [get_ports tck]

# ----------------------------------------------------------------------------
# Inputs at the pins
# ----------------------------------------------------------------------------
set tap_inputs [get_ports {tdi tms}]
set_input_delay -clock tck -max 20.0 $tap_inputs
set_input_delay -clock tck -min 0.0  $tap_inputs

# ----------------------------------------------------------------------------
# Output at the pin
# ----------------------------------------------------------------------------
# TDO changes on the falling edge of TCK and the tester strobes it on the next
# falling edge, so the output delay is taken against that edge.
set_output_delay -clock tck -clock_fall -max 22.0 [get_ports tdo]
set_output_delay -clock tck -clock_fall -min 0.0  [get_ports tdo]

# ----------------------------------------------------------------------------
# TAP reset
# ----------------------------------------------------------------------------
set reset_bound 8.695

# TAP reset, asynchronous to tck as IEEE 1149.1 has it
set_max_delay -ignore_clock_latency -from [get_ports trst_n] $reset_bound
# An asynchronous reset has no hold relation to tck
set_false_path -hold -from [get_ports trst_n]

# ----------------------------------------------------------------------------
# Crossings with the core clock
# ----------------------------------------------------------------------------
# The data behind each request and acknowledge is held while the request is
# up, so one core period bounds every path between the two clocks.
set crossing_bound 8.695

# TAP request enters the core clock through a synchronizer
set_max_delay -ignore_clock_latency -from [get_clocks tck] -to [get_clocks clk] $crossing_bound
# BIST acknowledge and status enter the test clock through synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks tck] $crossing_bound
# Synchronized crossing into the core clock, no hold relation
set_false_path -hold -from [get_clocks tck] -to [get_clocks clk]
# Synchronized crossing into the test clock, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks tck]
