// ============================================================================
// dec_record_writer.sv
// Record FIFO writer for decoder and readback records
// ============================================================================

module dec_record_writer
  import demod_pkg::*;
(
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

  localparam logic [6:0] READBACK_LENGTH = 7'd6;
  localparam int         READBACK_DEPTH  = 8;

  // ---------------------------------------------------------------------------
  // Admission
  // ---------------------------------------------------------------------------
  // outstanding counts bytes accepted and not yet written, including the byte
  // on rec_wr_en in this cycle, because rec_free only shows a write in the
  // cycle after it.
  logic        decoder_pending;
  logic [3:0]  readback_count;
  logic        readback_room;
  logic [6:0]  outstanding;
  logic [7:0]  room;
  logic        decoder_fits;
  logic        readback_fits;
  logic        both_fit;
  logic        decoder_accept;
  logic        readback_accept;
  logic [1:0]  drops;
  logic        output_free;
  logic        load_decoder;
  logic        load_readback;

  // Register frames come at least seven core cycles apart on the link, but
  // frames that waited in the 8-entry sample FIFO, as after clk was stopped,
  // leave it on consecutive cycles. The queue holds as many readbacks as the
  // FIFO holds frames, so that a readback is dropped only for lack of record
  // FIFO space.
  assign readback_room   = (readback_count != 4'(READBACK_DEPTH)) || load_readback;

  // The three fits are formed side by side to keep the admission short
  assign room            = {1'b0, rec_free} - {1'b0, outstanding};
  assign decoder_fits    = !room[7] && (room >= {4'd0, record_length});
  assign readback_fits   = !room[7] && (room >= {1'b0, READBACK_LENGTH});
  assign both_fit        = !room[7] && (room >= {4'd0, record_length} + {1'b0, READBACK_LENGTH});
  assign decoder_accept  = record_offer && !decoder_pending && decoder_fits;
  assign readback_accept = rb_valid && readback_room && (decoder_accept ? both_fit : readback_fits);
  assign drops           = {1'b0, record_offer && !decoder_accept} + {1'b0, rb_valid && !readback_accept};
  assign record_idle     = !decoder_pending;

  // ---------------------------------------------------------------------------
  // Held records
  // ---------------------------------------------------------------------------
  logic [87:0] decoder_record;
  logic [3:0]  decoder_length;
  logic [READBACK_DEPTH-1:0][47:0] readback_queue;
  logic [2:0]  readback_slot;

  assign readback_slot = 3'(readback_count - {3'd0, load_readback});

  // A free decoder slot loads every offer, and only an accepted one marks it
  // pending. This keeps the wide load enable off the admission path.
  logic decoder_clk;

  clock_gate u_decoder_gate (
    .clk         (clk),
    .enable      (record_offer && !decoder_pending),
    .test_enable (scan_en),
    .gated_clk   (decoder_clk)
  );

  always_ff @(posedge decoder_clk) begin
    decoder_record <= record_bytes;
    decoder_length <= record_length;
  end

  // Readback queue, one gate an entry
  for (genvar entry = 0; entry < READBACK_DEPTH; entry++) begin : g_readback
    logic        entry_load;
    logic        entry_shift;
    logic [47:0] entry_next;
    logic        entry_clk;

    assign entry_load = readback_accept && (readback_slot == 3'(entry));

    // The last entry keeps its word when the queue moves up.
    if (entry < READBACK_DEPTH - 1) begin : g_shift
      assign entry_shift = load_readback;
      assign entry_next  = readback_queue[entry + 1];
    end else begin : g_last
      assign entry_shift = 1'b0;
      assign entry_next  = readback_queue[entry];
    end

    clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_shift || entry_load),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      readback_queue[entry] <= entry_load ? {RECORD_READBACK, rb_addr, rb_data} : entry_next;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      decoder_pending <= 1'b0;
      readback_count  <= 4'd0;
    end else begin
      if (decoder_accept) begin
        decoder_pending <= 1'b1;
      end else if (load_decoder) begin
        decoder_pending <= 1'b0;
      end

      if (readback_accept && !load_readback) begin
        readback_count <= readback_count + 4'd1;
      end else if (load_readback && !readback_accept) begin
        readback_count <= readback_count - 4'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Byte output, decoder record first
  // ---------------------------------------------------------------------------
  // The next record is loaded while the last byte of the current one leaves,
  // so records follow each other without an idle cycle.
  logic [87:0] output_bytes;
  logic [3:0]  output_left;

  assign output_free   = (output_left == 4'd0) || (output_left == 4'd1);
  assign load_decoder  = output_free && decoder_pending;
  assign load_readback = output_free && !decoder_pending && (readback_count != 4'd0);

  logic output_clk;

  clock_gate u_output_gate (
    .clk         (clk),
    .enable      (load_decoder || load_readback || (output_left != 4'd0)),
    .test_enable (scan_en),
    .gated_clk   (output_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rec_wr_en <= 1'b0;
    end else begin
      rec_wr_en <= (output_left != 4'd0);
    end
  end

  always_ff @(posedge output_clk or negedge rst_n) begin
    if (!rst_n) begin
      output_bytes <= 88'd0;
      output_left  <= 4'd0;
      rec_wr_data  <= 8'd0;
    end else begin
      if (output_left != 4'd0) begin
        rec_wr_data <= output_bytes[87:80];
      end

      if (load_decoder) begin
        output_bytes <= decoder_record;
        output_left  <= decoder_length;
      end else if (load_readback) begin
        output_bytes <= {readback_queue[0], 40'd0};
        output_left  <= 4'(READBACK_LENGTH);
      end else begin
        output_bytes <= {output_bytes[79:0], 8'd0};
        output_left  <= output_left - 4'd1;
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
