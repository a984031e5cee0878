// ============================================================================
// decoder.sv
// Deinterleaving, soft decoding, CRC and packet records
// ============================================================================

module decoder
  import demod_pkg::*;
(
  input  logic        clk,
  // Assertions sample rst_n to stay quiet in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        scan_en,

  input  logic [31:0] rb_data,
  input  logic [7:0]  rb_addr,
  input  logic        rb_valid,
  output logic        rec_wr_en,
  output logic [7:0]  rec_wr_data,
  input  logic [6:0]  rec_free,
  output logic        ev_status,
  output logic        ev_crc_error,
  output logic        ev_header_error,
  output logic        ev_dropped,

  input  logic        dec_req,
  input  logic        dec_header,
  input  logic        dec_abort,
  input  logic [4:0]  dec_context,
  input  logic [3:0]  dec_slot,
  input  logic [7:0]  dec_sequence,
  input  logic [31:0] dec_timestamp,
  input  logic        dec_header_good,
  input  logic [2:0]  dec_cr,
  input  logic        dec_crc_on,
  input  logic [7:0]  dec_length,
  input  logic [9:0]  dec_nibble_pos,
  input  logic [15:0] dec_crc,
  input  logic        dec_crc_bad,
  input  logic [3:0]  dec_split_nibble,
  output logic        dec_done,
  output logic        dec_end,
  output logic [7:0]  dec_next_sequence,
  output logic        dec_next_header_good,
  output logic [2:0]  dec_next_cr,
  output logic        dec_next_crc_on,
  output logic [7:0]  dec_next_length,
  output logic [9:0]  dec_next_nibble_pos,
  output logic [15:0] dec_next_crc,
  output logic        dec_next_crc_bad,
  output logic [3:0]  dec_next_split_nibble,

  output logic        soft_rd_en,
  output logic [7:0]  soft_rd_addr,
  input  logic [31:0] soft_rd_data
);

  typedef enum logic [3:0] {
    IDLE,
    GATHER,
    GATHER_WAIT,
    SCORE,
    HEADER_CHECK,
    CRC_WALK,
    BLOCK_OFFER,
    STATUS_OFFER,
    FINISH
  } state_t;

  state_t state;

  // ---------------------------------------------------------------------------
  // Job
  // ---------------------------------------------------------------------------
  logic        job_header;
  logic [4:0]  job_context;
  logic [3:0]  job_slot;
  logic [7:0]  job_sequence;
  logic [31:0] job_timestamp;
  logic        job_header_good;
  logic [2:0]  job_cr;
  logic        job_crc_on;
  logic [7:0]  job_length;
  logic [9:0]  job_nibble_pos;
  logic [15:0] job_crc;
  logic        job_crc_bad;
  logic [3:0]  job_split;

  logic [3:0]  sf;
  logic [3:0]  block_symbols;
  logic [2:0]  code_rate;
  logic [9:0]  stream_nibbles;
  logic [9:0]  remaining;
  logic [3:0]  block_count;
  logic [39:0] nibbles;
  logic        header_ok;

  assign sf             = 4'(job_context[1:0]) + 4'd7;
  assign code_rate      = job_header ? 3'd4 : job_cr;
  assign block_symbols  = 4'd4 + 4'(code_rate);
  assign stream_nibbles = {1'b0, job_length, 1'b0} + (job_crc_on ? 10'd4 : 10'd0);
  assign remaining      = stream_nibbles - job_nibble_pos;

  // The block's nibble count is registered because it sets the record
  // length, which the writer's admission adds to its byte count.
  always_ff @(posedge clk) begin
    block_count <= (remaining < 10'(sf)) ? remaining[3:0] : sf;
  end

  // ---------------------------------------------------------------------------
  // Header check
  // ---------------------------------------------------------------------------
  function automatic logic [7:0] crc8_step(input logic [7:0] crc, input logic [7:0] data);
    logic [7:0] value;
    value = crc;
    for (int i = 7; i >= 0; i--) begin
      if (value[7] ^ data[i]) begin
        value = {value[6:0], 1'b0} ^ 8'h07;
      end else begin
        value = {value[6:0], 1'b0};
      end
    end
    return value;
  endfunction

  logic [7:0] header_length;
  logic [3:0] header_flags;
  logic [7:0] header_check;

  assign header_length = nibbles[7:0];
  assign header_flags  = nibbles[11:8];
  assign header_check  = nibbles[19:12];
  assign header_ok     = (crc8_step(crc8_step(8'd0, header_length), {4'd0, header_flags}) == header_check)
                      && (header_flags[2:0] != 3'd0) && (header_flags[2:0] <= 3'd4);

  // ---------------------------------------------------------------------------
  // Control
  // ---------------------------------------------------------------------------
  logic [3:0] codeword;
  logic [2:0] symbol;
  logic [3:0] bit_index;
  logic [3:0] walk;
  logic       hamming_done;
  logic       last_block;
  logic       status_aborted;
  logic       returns_pending;
  logic       record_idle;

  assign last_block = (remaining <= 10'(sf));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state           <= IDLE;
      codeword        <= 4'd0;
      symbol          <= 3'd0;
      bit_index       <= 4'd0;
      walk            <= 4'd0;
      status_aborted  <= 1'b0;
      dec_done        <= 1'b0;
      dec_end         <= 1'b0;
      ev_status       <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_header_error <= 1'b0;
    end else begin
      dec_done        <= 1'b0;
      ev_status       <= 1'b0;
      ev_crc_error    <= 1'b0;
      ev_header_error <= 1'b0;

      case (state)
        IDLE: begin
          if (dec_req) begin
            dec_end        <= 1'b0;
            status_aborted <= dec_abort;
            codeword       <= 4'd0;
            symbol         <= 3'd0;
            bit_index      <= 4'd0;
            state          <= dec_abort ? STATUS_OFFER : GATHER;
          end
        end

        // Symbol j holds bit j of codeword c at bit (c - j) mod SF
        GATHER: begin
          bit_index <= (bit_index == 4'd0) ? (sf - 4'd1) : (bit_index - 4'd1);
          symbol    <= symbol + 3'd1;
          if ({1'b0, symbol} == block_symbols - 4'd1) begin
            state <= GATHER_WAIT;
          end
        end

        GATHER_WAIT: begin
          if (!returns_pending) begin
            state <= SCORE;
          end
        end

        SCORE: begin
          if (hamming_done) begin
            codeword  <= codeword + 4'd1;
            symbol    <= 3'd0;
            bit_index <= codeword + 4'd1;
            if (codeword == sf - 4'd1) begin
              walk  <= 4'd0;
              state <= job_header ? HEADER_CHECK : CRC_WALK;
            end else begin
              state <= GATHER;
            end
          end
        end

        HEADER_CHECK: begin
          if (!header_ok) begin
            ev_header_error <= 1'b1;
            state           <= STATUS_OFFER;
          end else if ((header_length == 8'd0) && !header_flags[3]) begin
            state <= STATUS_OFFER;
          end else begin
            state <= FINISH;
          end
        end

        CRC_WALK: begin
          walk <= walk + 4'd1;
          if (walk == block_count - 4'd1) begin
            state <= BLOCK_OFFER;
          end
        end

        BLOCK_OFFER: begin
          if (record_idle) begin
            state <= last_block ? STATUS_OFFER : FINISH;
          end
        end

        STATUS_OFFER: begin
          if (record_idle) begin
            ev_status    <= 1'b1;
            ev_crc_error <= !status_aborted && job_header_good && job_crc_on && job_crc_bad;
            dec_end      <= 1'b1;
            state        <= FINISH;
          end
        end

        FINISH: begin
          dec_done <= 1'b1;
          state    <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Soft-value reads
  // ---------------------------------------------------------------------------
  logic       upper_half;
  logic [2:0] field;
  logic [1:0] return_valid;
  logic [2:0] return_symbol [2];
  logic [2:0] return_field [2];

  assign upper_half      = (bit_index >= 4'd5);
  assign field           = upper_half ? 3'(bit_index - 4'd5) : bit_index[2:0];
  assign soft_rd_en      = (state == GATHER);
  assign soft_rd_addr    = {job_slot, symbol, upper_half};
  assign returns_pending = |return_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      return_valid <= 2'b00;
    end else begin
      return_valid <= {return_valid[0], soft_rd_en};
    end
  end

  always_ff @(posedge clk) begin
    return_symbol[0] <= symbol;
    return_field[0]  <= field;
    return_symbol[1] <= return_symbol[0];
    return_field[1]  <= return_field[0];
  end

  // ---------------------------------------------------------------------------
  // Codeword soft values and decoded nibbles
  // ---------------------------------------------------------------------------
  logic [47:0] llr;
  logic [3:0]  decoded;
  logic signed [9:0]  decoded_metric;
  logic signed [15:0] block_metric;
  logic [5:0]  returned_llr;

  always_comb begin
    returned_llr = 6'd0;
    for (int k = 0; k < 5; k++) begin
      if (return_field[1] == 3'(k)) begin
        returned_llr = soft_rd_data[6*k +: 6];
      end
    end
  end

  logic job_start;
  logic score_step;
  logic llr_clk;
  logic score_clk;
  logic metric_clk;

  assign job_start  = (state == IDLE) && dec_req;
  assign score_step = (state == SCORE) && hamming_done;

  clock_gate u_llr_gate (
    .clk         (clk),
    .enable      (return_valid[1]),
    .test_enable (scan_en),
    .gated_clk   (llr_clk)
  );

  always_ff @(posedge llr_clk) begin
    for (int j = 0; j < 8; j++) begin
      if (return_symbol[1] == 3'(j)) begin
        llr[6*j +: 6] <= returned_llr;
      end
    end
  end

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (score_step),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    for (int c = 0; c < 10; c++) begin
      if (codeword == 4'(c)) begin
        nibbles[4*c +: 4] <= decoded;
      end
    end
  end

  clock_gate u_metric_gate (
    .clk         (clk),
    .enable      (job_start || score_step),
    .test_enable (scan_en),
    .gated_clk   (metric_clk)
  );

  always_ff @(posedge metric_clk) begin
    if (job_start) begin
      block_metric <= 16'sd0;
    end else begin
      block_metric <= block_metric + 16'(decoded_metric);
    end
  end

  dec_hamming u_hamming (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .start     ((state == GATHER_WAIT) && !returns_pending),
    .code_rate (code_rate),
    .llr       (llr),
    .done      (hamming_done),
    .nibble    (decoded),
    .metric    (decoded_metric)
  );

  // ---------------------------------------------------------------------------
  // Payload bytes and CRC
  // ---------------------------------------------------------------------------
  logic [3:0]  walk_nibble;
  logic [9:0]  walk_position;
  logic [8:0]  walk_byte_index;
  logic [7:0]  walk_byte;
  logic [15:0] crc_next;

  always_comb begin
    walk_nibble = 4'd0;
    for (int k = 0; k < 10; k++) begin
      if (walk == 4'(k)) begin
        walk_nibble = nibbles[4*k +: 4];
      end
    end
  end

  assign walk_position   = job_nibble_pos + 10'(walk);
  assign walk_byte_index = walk_position[9:1];
  assign walk_byte       = {walk_nibble, job_split};

  dec_crc16 u_crc16 (
    .crc_in  (job_crc),
    .data    (walk_byte),
    .crc_out (crc_next)
  );

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------
  logic        record_offer;
  logic [87:0] record_bytes;
  logic [3:0]  record_length;
  logic [39:0] block_nibbles;
  logic [7:0]  context_byte;
  logic        crc_good;
  logic [7:0]  status_flags;

  assign context_byte = {3'b000, job_context};
  assign crc_good     = !status_aborted && job_crc_on && !job_crc_bad;
  assign status_flags = {1'b0, job_cr, status_aborted, crc_good, job_crc_on, job_header_good};

  always_comb begin
    for (int k = 0; k < 10; k++) begin
      block_nibbles[4*k +: 4] = (k < int'(block_count)) ? nibbles[4*k +: 4] : 4'd0;
    end
  end

  always_comb begin
    record_offer = record_idle && ((state == BLOCK_OFFER) || (state == STATUS_OFFER));
    if (state == STATUS_OFFER) begin
      record_bytes  = {RECORD_STATUS, context_byte, job_sequence, status_flags, job_length, job_timestamp, 16'd0};
      record_length = 4'd9;
    end else begin
      record_bytes  = {RECORD_BLOCK, context_byte, job_sequence, 4'd0, block_count, block_metric,
                       block_nibbles[7:0], block_nibbles[15:8], block_nibbles[23:16],
                       block_nibbles[31:24], block_nibbles[39:32]};
      record_length = 4'd6 + ((block_count + 4'd1) >> 1);
    end
  end

  dec_record_writer u_writer (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .record_offer  (record_offer),
    .record_bytes  (record_bytes),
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

  // ---------------------------------------------------------------------------
  // Job fields, updated in place and returned
  // ---------------------------------------------------------------------------
  logic job_update;
  logic job_clk;

  assign job_update = job_start
                   || ((state == HEADER_CHECK) && header_ok)
                   || (state == CRC_WALK)
                   || (((state == BLOCK_OFFER) || (state == STATUS_OFFER)) && record_idle);

  clock_gate u_job_gate (
    .clk         (clk),
    .enable      (job_update),
    .test_enable (scan_en),
    .gated_clk   (job_clk)
  );

  always_ff @(posedge job_clk) begin
    if (job_start) begin
      job_header      <= dec_header;
      job_context     <= dec_context;
      job_slot        <= dec_slot;
      job_sequence    <= dec_sequence;
      job_timestamp   <= dec_timestamp;
      job_header_good <= dec_header_good;
      job_cr          <= dec_cr;
      job_crc_on      <= dec_crc_on;
      job_length      <= dec_length;
      job_nibble_pos  <= dec_nibble_pos;
      job_crc         <= dec_crc;
      job_crc_bad     <= dec_crc_bad;
      job_split       <= dec_split_nibble;
    end

    if ((state == HEADER_CHECK) && header_ok) begin
      job_header_good <= 1'b1;
      job_cr          <= header_flags[2:0];
      job_crc_on      <= header_flags[3];
      job_length      <= header_length;
      job_nibble_pos  <= 10'd0;
      job_crc         <= 16'd0;
      job_crc_bad     <= 1'b0;
      job_split       <= 4'd0;
    end

    if (state == CRC_WALK) begin
      if (!walk_position[0]) begin
        job_split <= walk_nibble;
      end else if (walk_byte_index < {1'b0, job_length}) begin
        job_crc <= crc_next;
      end else if (walk_byte_index == {1'b0, job_length}) begin
        job_crc_bad <= job_crc_bad || (walk_byte != job_crc[15:8]);
      end else begin
        job_crc_bad <= job_crc_bad || (walk_byte != job_crc[7:0]);
      end
    end

    if ((state == BLOCK_OFFER) && record_idle) begin
      job_sequence   <= job_sequence + 8'd1;
      job_nibble_pos <= job_nibble_pos + 10'(block_count);
    end

    if ((state == STATUS_OFFER) && record_idle) begin
      job_sequence <= job_sequence + 8'd1;
    end
  end

  assign dec_next_sequence     = job_sequence;
  assign dec_next_header_good  = job_header_good;
  assign dec_next_cr           = job_cr;
  assign dec_next_crc_on       = job_crc_on;
  assign dec_next_length       = job_length;
  assign dec_next_nibble_pos   = job_nibble_pos;
  assign dec_next_crc          = job_crc;
  assign dec_next_crc_bad      = job_crc_bad;
  assign dec_next_split_nibble = job_split;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(dec_req && (state != IDLE)))
    else $error("decoder request while a block is in progress");

endmodule
