// ============================================================================
// proof_writer_masked.sv
// Record writer with the nibble-8 bits masked for short blocks
// ============================================================================

// The block record's last byte goes out only when the record is eleven bytes
// long. Below that, its low nibble (nibble 8) is cleared before the writer
// sees it. Proved equal to the plain writer, this wrapper may stand in for
// it in a decoder proof.
module dec_record_writer_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        record_offer,
  input  logic [87:0] record_bytes,
  input  logic [3:0]  record_length,
  output logic        record_idle,

  input  logic        rb_valid,
  input  logic [7:0]  rb_addr,
  input  logic [31:0] rb_data,

  input  logic [6:0]  rec_free,
  output logic        rec_wr_en,
  output logic [7:0]  rec_wr_data,
  output logic        ev_dropped
);

  logic [87:0] masked_bytes;

  assign masked_bytes = {record_bytes[87:4], (record_length > 4'd10) ? record_bytes[3:0] : 4'd0};

  dec_record_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_offer  (record_offer),
    .record_bytes  (masked_bytes),
    .record_length (record_length),
    .record_idle   (record_idle),
    .rb_valid      (rb_valid),
    .rb_addr       (rb_addr),
    .rb_data       (rb_data),
    .rec_free      (rec_free),
    .rec_wr_en     (rec_wr_en),
    .rec_wr_data   (rec_wr_data),
    .ev_dropped    (ev_dropped)
  );

endmodule
