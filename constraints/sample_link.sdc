# ============================================================================
# sample_link.sdc
# Forwarded sample-link clock and its inputs
# ============================================================================

# ----------------------------------------------------------------------------
# Clock
# ----------------------------------------------------------------------------
create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

# ----------------------------------------------------------------------------
# Inputs at the pins
# ----------------------------------------------------------------------------
# The budgets are held at the pins, so they count from the clock's edge at
# its pad and not from the registers' mean arrival.
set sample_inputs [get_ports {smp_frame smp_data[*]}]
set_input_delay -clock smp_clk -max 9.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs

# ----------------------------------------------------------------------------
# Crossings with the core clock
# ----------------------------------------------------------------------------
set crossing_bound 8.695

# Write pointer, events and configuration enter the core clock through synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks smp_clk] -to [get_clocks clk] $crossing_bound
# Read pointer and core reset enter the sample clock through synchronizers
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks smp_clk] $crossing_bound
# Synchronized crossing into the core clock, no hold relation
set_false_path -hold -from [get_clocks smp_clk] -to [get_clocks clk]
# Synchronized crossing into the sample clock, no hold relation
set_false_path -hold -from [get_clocks clk] -to [get_clocks smp_clk]
