# ============================================================================
# host_link.sdc
# Divided host clock, its forwarded copy and the host ports
# ============================================================================

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------
# Divided clock on the buffer behind the divider, since the tree builder stops on a register output
create_generated_clock -name hclk \
    -source [get_ports clk] -divide_by 4 \
    [get_pins u_core.u_hclk_buf.u_cell/X]

# Forwarded copy of hclk on its own pad, from whose edge the host budgets count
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
