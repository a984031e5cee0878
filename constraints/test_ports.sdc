# ============================================================================
# test_ports.sdc
# Tester budgets on the link pins in test modes
# ============================================================================

# In test mode every scanned register runs on the core clock, and the tester
# drives and strobes the link pins on that clock. Scan-in shares smp_data and
# scan-out shares host_data. The tester drives inputs between 10% and 30% of
# the period after the edge and strobes outputs at 90% of it.
set tester_early  [expr {0.1 * $core_period}]
set tester_late   [expr {0.3 * $core_period}]
set tester_strobe [expr {0.1 * $core_period}]

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------
set tester_inputs [get_ports {smp_frame smp_data[*] host_ready}]
set_input_delay -clock clk -max $tester_late  $tester_inputs
set_input_delay -clock clk -min $tester_early $tester_inputs

# ----------------------------------------------------------------------------
# Outputs
# ----------------------------------------------------------------------------
set tester_outputs [get_ports {host_clk host_valid host_data[*] irq}]
set_output_delay -clock clk -max $tester_strobe $tester_outputs
set_output_delay -clock clk -min 0.0            $tester_outputs
