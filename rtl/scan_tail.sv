// ============================================================================
// scan_tail.sv
// Kept buffer at the end of one scan chain
// ============================================================================

module scan_tail (
  output logic scan_out
);

  // The input is tied low here and moved to the chain's last flop when the
  // chains are stitched after placement. Keep the cell through synthesis.
  (* keep, dont_touch = "true" *)
  sg13g2_buf_1 u_cell (
    .A (1'b0),
    .X (scan_out)
  );

endmodule
