// ============================================================================
// reset_mux.sv
// Test-mode select of an asynchronous reset
// ============================================================================

module reset_mux (
  input  logic func_rst_n,
  input  logic test_rst_n,
  input  logic test_mode,
  output logic rst_n
);

  // One kit multiplexer, so that synthesis adds no term that would let the
  // pad reach the functional reset when test_mode is low.
  sg13g2_mux2_1 u_cell (
    .A0 (func_rst_n),
    .A1 (test_rst_n),
    .S  (test_mode),
    .X  (rst_n)
  );

endmodule
