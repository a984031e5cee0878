// ============================================================================
// boundary_mux.sv
// Output select of a boundary-scan cell
// ============================================================================

module boundary_mux (
  input  logic core,
  input  logic test,
  input  logic select,
  output logic pin
);

  sg13g2_mux2_1 u_cell (
    .A0 (core),
    .A1 (test),
    .S  (select),
    .X  (pin)
  );

endmodule
