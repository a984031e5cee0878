// ============================================================================
// scan_out_mux.sv
// Test-mode select of a scan-out pin
// ============================================================================

module scan_out_mux (
  input  logic func_data,
  input  logic scan_data,
  input  logic test_mode,
  output logic pin
);

  // One kit multiplexer, so that synthesis adds no term through which the
  // functional data still reaches the pin while test_mode holds the select.
  sg13g2_mux2_1 u_cell (
    .A0 (func_data),
    .A1 (scan_data),
    .S  (test_mode),
    .X  (pin)
  );

endmodule
