# ============================================================================
# sample_link.sdc
# Sample-link inputs against their forwarded clock
# ============================================================================

# The budgets are held at the pins, so they count from the clock's edge at
# its pad and not from the registers' mean arrival.
set sample_inputs [get_ports {smp_frame smp_data[*]}]
set_input_delay -clock smp_clk -max 9.0 $sample_inputs
set_input_delay -clock smp_clk -min 0.0 $sample_inputs
