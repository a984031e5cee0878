# ============================================================================
# interrupt.sdc
# Interrupt output to the host
# ============================================================================

set interrupt_bound 8.695

# The host samples irq without a clock of this chip
set_max_delay -ignore_clock_latency -to [get_ports irq] $interrupt_bound
# An output sampled asynchronously has no hold relation
set_false_path -hold -to [get_ports irq]
