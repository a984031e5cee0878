// ============================================================================
// dec_record_writer.sv
// Record FIFO writer for decoder and readback records
// ============================================================================

module dec_record_writer
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,

  input  logic        record_offer,
  input  logic [71:0] record_bytes,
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

  localparam logic [6:0] READBACK_LENGTH = 7'd6;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // outstanding counts bytes accepted and not yet written, including the byte
  // on rec_wr_en in this cycle, because rec_free only shows a write in the
  // cycle after it.
  logic        decoder_pending;
  logic        readback_pending;
  logic [6:0]  outstanding;
  logic [7:0]  room;
  logic        decoder_fits;
  logic        readback_fits;
  logic        both_fit;
  logic        decoder_accept;
  logic        readback_accept;
  logic [1:0]  drops;

  // The three fits are formed side by side to keep the admission short
  assign room            = {1'b0, rec_free} - {1'b0, outstanding};
  assign decoder_fits    = !room[7] && (room >= {4'd0, record_length});
  assign readback_fits   = !room[7] && (room >= {1'b0, READBACK_LENGTH});
  assign both_fit        = !room[7] && (room >= {4'd0, record_length} + {1'b0, READBACK_LENGTH});
  assign decoder_accept  = record_offer && !decoder_pending && decoder_fits;
  assign readback_accept = rb_valid && !readback_pending && (decoder_accept ? both_fit : readback_fits);
  assign drops           = {1'b0, record_offer && !decoder_accept} + {1'b0, rb_valid && !readback_accept};
  assign record_idle     = !decoder_pending;

  // ---------------------------------------------------------------------------
  // Held records
  // ---------------------------------------------------------------------------
  logic [71:0] decoder_record;
  logic [3:0]  decoder_length;
  logic [47:0] readback_record;

  // A free slot loads every offer, and only an accepted one marks it
  // pending. This keeps the wide load enable off the admission path.
  always_ff @(posedge clk) begin
    if (record_offer && !decoder_pending) begin
      decoder_record <= record_bytes;
      decoder_length <= record_length;
    end
    if (rb_valid && !readback_pending) begin
      readback_record <= {RECORD_READBACK, rb_addr, rb_data};
    end
  end

  // ---------------------------------------------------------------------------
  // Byte output, decoder record first
  // ---------------------------------------------------------------------------
  logic       writing;
  logic       writing_decoder;
  logic [3:0] byte_index;
  logic [3:0] last_index;
  logic [7:0] next_byte;
  logic       finish;

  assign last_index = writing_decoder ? (decoder_length - 4'd1) : 4'd5;
  assign finish     = writing && (byte_index == last_index);

  always_comb begin
    next_byte = 8'd0;
    for (int k = 0; k < 9; k++) begin
      if (byte_index == 4'(k)) begin
        if (writing_decoder) begin
          next_byte = decoder_record[71 - 8*k -: 8];
        end else if (k < 6) begin
          next_byte = readback_record[47 - 8*k -: 8];
        end
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_pending  <= 1'b0;
      readback_pending <= 1'b0;
      writing          <= 1'b0;
      writing_decoder  <= 1'b0;
      byte_index       <= 4'd0;
      rec_wr_en        <= 1'b0;
      rec_wr_data      <= 8'd0;
    end else begin
      rec_wr_en <= writing;
      if (writing) begin
        rec_wr_data <= next_byte;
        byte_index  <= byte_index + 4'd1;
      end

      if (finish) begin
        writing <= 1'b0;
      end else if (!writing && (decoder_pending || readback_pending)) begin
        writing         <= 1'b1;
        writing_decoder <= decoder_pending;
        byte_index      <= 4'd0;
      end

      if (decoder_accept) begin
        decoder_pending <= 1'b1;
      end else if (finish && writing_decoder) begin
        decoder_pending <= 1'b0;
      end

      if (readback_accept) begin
        readback_pending <= 1'b1;
      end else if (finish && !writing_decoder) begin
        readback_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      outstanding <= 7'd0;
    end else begin
      outstanding <= outstanding
                   + (decoder_accept  ? {3'd0, record_length} : 7'd0)
                   + (readback_accept ? READBACK_LENGTH : 7'd0)
                   - {6'd0, rec_wr_en};
    end
  end

  // ---------------------------------------------------------------------------
  // Drop events
  // ---------------------------------------------------------------------------
  // Two records can be dropped in one cycle, so the second pulse is owed and
  // sent in a later cycle to keep the count exact.
  logic [2:0] drops_owed;
  logic [2:0] drops_total;

  assign drops_total = drops_owed + {1'b0, drops};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drops_owed <= 3'd0;
      ev_dropped <= 1'b0;
    end else begin
      ev_dropped <= (drops_total != 3'd0);
      drops_owed <= (drops_total != 3'd0) ? (drops_total - 3'd1) : 3'd0;
    end
  end

endmodule
