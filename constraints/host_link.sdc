# ============================================================================
# host_link.sdc
# Forwarded host clock and the host ports
# ============================================================================

# ----------------------------------------------------------------------------
# Forwarded clock
# ----------------------------------------------------------------------------
# Copy of hclk on its own pad, from whose edge the host budgets count. It
# passes the clock multiplexer of the boundary cell at host_clk, which the
# mode holds on the core side.
create_generated_clock -name host_clk \
    -source [get_pins u_core.u_hclk_buf.u_cell/X] -master_clock hclk \
    -divide_by 1 [get_ports host_clk]

# ----------------------------------------------------------------------------
# Ports at the pins
# ----------------------------------------------------------------------------
set host_outputs [get_ports {host_valid host_data[*]}]
set_output_delay -clock host_clk -max 15.0 $host_outputs
set_output_delay -clock host_clk -min 0.0  $host_outputs

set_input_delay -clock host_clk -max 16.0 [get_ports host_ready]
set_input_delay -clock host_clk -min 0.0  [get_ports host_ready]
