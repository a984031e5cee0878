// ============================================================================
// boundary_input_cell.sv
// BC_4 boundary-scan cell that observes an input pin
// ============================================================================

module boundary_input_cell (
  input  logic tck,
  input  logic capture,
  input  logic shift,
  input  logic pin,
  input  logic scan_in,
  output logic scan_out
);

  logic capture_stage;

  always_ff @(posedge tck) begin
    if (capture) begin
      capture_stage <= pin;
    end else if (shift) begin
      capture_stage <= scan_in;
    end
  end

  assign scan_out = capture_stage;

endmodule
