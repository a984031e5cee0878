# ============================================================================
# async_inputs.sdc
# Chip reset and the PPS input, which no clock times
# ============================================================================

set async_bound  8.695
set async_inputs [get_ports {rst_n pps}]

# The reset asserts at once and releases through synchronizers, PPS enters through one
set_max_delay -ignore_clock_latency -from $async_inputs $async_bound
# Asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $async_inputs

# Both pins are also sampled by their boundary cells, a crossing into tck
# that takes the capture stages' own bound
set_max_delay -ignore_clock_latency -from $async_inputs -to $capture_pins $capture_bound
