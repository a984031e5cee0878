// ============================================================================
// boundary_output_cell.sv
// BC_1 boundary-scan cell in front of an output pad
// ============================================================================

module boundary_output_cell (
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

  // A kit multiplexer, so that synthesis cannot merge the select into the
  // core's logic and the timer can hold it by case analysis.
  boundary_mux u_mux (
    .core   (core),
    .test   (update_stage),
    .select (drive),
    .pin    (pin)
  );

endmodule
