# ============================================================================
# boundary_scan.sdc
# Capture stages of the boundary-scan register
# ============================================================================

# A capture stage samples its pin, or the core's value at an output pin, on a
# tck edge that bears no relation to the clock of that value. SAMPLE of a
# value that moves near that edge has no defined result, so each such path is
# a crossing into tck, bounded by half a tck period and not timed for hold.
# These bounds name the capture stages, so they take precedence over the
# clock-level bounds of tap.sdc.
set capture_bound 25.0
set capture_pins  [get_pins u_bsc_*.capture_stage*/D]

# ----------------------------------------------------------------------------
# Observe cells
# ----------------------------------------------------------------------------
set observed_clocks [get_ports {clk smp_clk}]

# The cells at clk and smp_clk take the clock pin itself as data
set_max_delay -ignore_clock_latency -from $observed_clocks -to $capture_pins $capture_bound
# A clock sampled as data has no hold relation to tck
set_false_path -hold -from $observed_clocks -to $capture_pins

# ----------------------------------------------------------------------------
# Values of other clocks
# ----------------------------------------------------------------------------
# Every clock of the mode but tck: pins timed against a link or tester clock,
# the core's outputs, and hclk itself at the host_clk cell.
set sampled_clocks {}
foreach clock [all_clocks] {
    if {[get_property $clock name] ne "tck"} {
        lappend sampled_clocks $clock
    }
}

# Pins and core outputs of other clocks into the capture stages
set_max_delay -ignore_clock_latency -from $sampled_clocks -to $capture_pins $capture_bound
# Unrelated clocks, no hold relation at the capture stages
set_false_path -hold -from $sampled_clocks -to $capture_pins
