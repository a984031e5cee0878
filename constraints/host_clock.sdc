# ============================================================================
# host_clock.sdc
# Host clock divided from the core clock
# ============================================================================

# Divided clock on the buffer behind the divider, since the tree builder stops on a register output
create_generated_clock -name hclk \
    -source [get_ports clk] -divide_by 4 \
    [get_pins u_core.u_hclk_buf.u_cell/X]
