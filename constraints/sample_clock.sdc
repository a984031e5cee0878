# ============================================================================
# sample_clock.sdc
# Sample-link clock and its crossings with the core clock
# ============================================================================

create_clock -name smp_clk -period 20.0 [get_ports smp_clk]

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
