# ============================================================================
# async_inputs.sdc
# Resets and the PPS input, which no clock times
# ============================================================================

set async_bound  8.695
set async_inputs [get_ports {rst_n trst_n pps}]

# Resets assert at once and release through synchronizers, PPS enters through one
set_max_delay -ignore_clock_latency -from $async_inputs $async_bound
# Asynchronous inputs have no hold relation to any clock
set_false_path -hold -from $async_inputs
