// ============================================================================
// clock_gate.sv
// Latch-based clock gate with test enable
// ============================================================================

module clock_gate (
  input  logic clk,
  input  logic enable,
  input  logic test_enable,
  output logic gated_clk
);

  // The kit cell latches enable while clk is low and ANDs it with clk, so a
  // gated edge comes in the same time step as the clk edge in zero-delay
  // simulation, ahead of every register update of that edge.
  sg13g2_slgcp_1 u_cell (
    .CLK  (clk),
    .GATE (enable),
    .SCE  (test_enable),
    .GCLK (gated_clk)
  );

endmodule
