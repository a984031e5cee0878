// ============================================================================
// boundary_clock_cell.sv
// BC_1 boundary-scan cell in front of a clock output pad
// ============================================================================

module boundary_clock_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic update,
  input  logic drive,
  input  logic core,
  input  logic scan_in,
  output logic scan_out,
  output logic pin
);

  logic capture_stage;
  logic update_stage;

  // Capture and shift
  always_ff @(posedge tck) begin
    if (capture) begin
      capture_stage <= core;
    end else if (shift) begin
      capture_stage <= scan_in;
    end
  end

  assign scan_out = capture_stage;

  // Update on the falling edge
  always_ff @(negedge tck) begin
    if (update) begin
      update_stage <= capture_stage;
    end
  end

  // The forwarded clock passes a kit multiplexer, as the other clock selects
  // do, so that synthesis cannot fold it into gates of its own choice.
  clock_mux u_clock_mux (
    .func_clk  (core),
    .test_clk  (update_stage),
    .test_mode (drive),
    .clk_out   (pin)
  );

endmodule
