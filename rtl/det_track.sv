// ============================================================================
// det_track.sv
// Context tracking, preamble and sync search, slot allocation
// ============================================================================

module det_track
  import demod_pkg::*;
(
  input  logic                     clk,
  // Assertions sample rst_n to stay quiet in reset.
  /* verilator lint_off SYNCASYNCNET */
  input  logic                     rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                     test_mode,
  input  logic                     scan_en,

  input  logic                     cfg_run,
  input  logic [7:0]               cfg_channel_enable,
  input  logic [3:0]               cfg_sf_enable,
  input  logic [7:0]               cfg_threshold,
  input  logic [3:0]               cfg_preamble_min,
  input  logic [7:0]               cfg_sync_word,
  input  logic [CHANNELS*20-1:0]   cfg_freq_corr,
  input  logic [31:0]              timestamp,
  input  logic [CHANNELS*16-1:0]   wr_count,

  output logic [31:0]              ctx_ready,
  input  logic                     grant_valid,
  input  logic [4:0]               grant_context,

  output logic                     win_start,
  output logic [4:0]               win_context,
  output logic [2:0]               win_channel,
  output logic [3:0]               win_sf,
  output logic [15:0]              win_first,
  output logic [19:0]              win_freq,

  input  logic                     res_valid,
  input  logic [4:0]               res_context,
  input  logic [3:0]               res_sf,
  input  logic [9:0]               res_peak_bin,
  input  logic [16:0]              res_peak_mag,
  input  logic [26:0]              res_mag_sum,
  // The demapper reads the bit maxima, and these two ports only keep the
  // unit contract.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [169:0]             res_max0,
  input  logic [169:0]             res_max1,
  /* verilator lint_on UNUSEDSIGNAL */

  output logic                     ev_lost,
  output logic [16:0]              ev_lost_count,
  output logic                     ev_refused,
  output logic [31:0]              active,
  output logic [15:0]              slots_busy,

  output logic                     soft_wr_req,
  output logic [7:0]               soft_wr_addr,
  input  logic                     soft_wr_done,

  output logic                     dec_req,
  output logic                     dec_header,
  output logic                     dec_abort,
  output logic [4:0]               dec_context,
  output logic [3:0]               dec_slot,
  output logic [7:0]               dec_sequence,
  output logic [31:0]              dec_timestamp,
  output logic                     dec_header_good,
  output logic [2:0]               dec_cr,
  output logic                     dec_crc_on,
  output logic [7:0]               dec_length,
  output logic [9:0]               dec_nibble_pos,
  output logic [15:0]              dec_crc,
  output logic                     dec_crc_bad,
  output logic [3:0]               dec_split_nibble,
  input  logic                     dec_done,
  input  logic                     dec_end,
  input  logic [7:0]               dec_next_sequence,
  input  logic                     dec_next_header_good,
  input  logic [2:0]               dec_next_cr,
  input  logic                     dec_next_crc_on,
  input  logic [7:0]               dec_next_length,
  input  logic [9:0]               dec_next_nibble_pos,
  input  logic [15:0]              dec_next_crc,
  input  logic                     dec_next_crc_bad,
  input  logic [3:0]               dec_next_split_nibble,

  input  mbist_bus_t               bist_bus,
  output logic                     bist_fail
);

  localparam logic [15:0] STALE_LIMIT = 16'd1984;
  localparam logic [15:0] AHEAD_LIMIT = 16'hFC00;

  localparam logic [1:0] MODE_SEARCH = 2'd0;
  localparam logic [1:0] MODE_SYNC1  = 2'd1;
  localparam logic [1:0] MODE_SYNC2  = 2'd2;
  localparam logic [1:0] MODE_PACKET = 2'd3;

  // ---------------------------------------------------------------------------
  // Context memory words
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [7:0] record_number;
    logic [7:0] length;
    logic       crc_on;
    logic [2:0] cr;
    logic [9:0] nibble_pos;
    logic [2:0] symbol;
    logic       header_good;
    logic [3:0] slot;
    logic [3:0] sync_count;
    logic [9:0] last_bin;
    logic [3:0] preamble_count;
    logic [1:0] mode;
  } track_word_t;

  typedef struct packed {
    logic        crc_bad;
    logic [3:0]  split_nibble;
    logic [15:0] crc;
    logic [31:0] timestamp;
  } packet_word_t;

  localparam int TRACK_PAD  = 64 - $bits(track_word_t);
  localparam int PACKET_PAD = 64 - $bits(packet_word_t);

  typedef enum logic [3:0] {
    INIT,
    IDLE,
    START_READ,
    FETCH0,
    FETCH1,
    CAPTURE0,
    CAPTURE1,
    EVALUATE,
    DECIDE,
    DEMAP,
    DECODE,
    STORE0,
    STORE1,
    RELEASE
  } state_t;

  state_t state;

  function automatic logic [15:0] window_size(input logic [1:0] sf_index);
    return 16'd128 << sf_index;
  endfunction

  // ---------------------------------------------------------------------------
  // Per-channel views
  // ---------------------------------------------------------------------------
  logic [15:0] channel_count [8];
  logic [19:0] channel_freq [8];
  logic [7:0]  channel_built;

  always_comb begin
    for (int ch = 0; ch < 8; ch++) begin
      if (ch < CHANNELS) begin
        channel_count[ch] = wr_count[16*ch +: 16];
        channel_freq[ch]  = cfg_freq_corr[20*ch +: 20];
        channel_built[ch] = 1'b1;
      end else begin
        channel_count[ch] = 16'd0;
        channel_freq[ch]  = 20'd0;
        channel_built[ch] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Window start port
  // ---------------------------------------------------------------------------
  // One read port into the start flops serves the grant, the result job and
  // the ready scan, in that order. A grant comes at most every other cycle,
  // so the job waits at most one cycle for it.
  logic [15:0] window_start [32];
  logic [31:0] busy;
  logic [31:0] stale_pending;
  logic [4:0]  scan_index;
  logic [4:0]  job_context;
  logic        port_for_job;
  logic [4:0]  port_context;
  logic [15:0] port_start;
  logic [15:0] port_count;
  logic [15:0] port_distance;
  logic [31:0] behind_half;
  logic [31:0] behind_full;
  logic        stale;

  assign port_for_job  = !grant_valid && (state == START_READ);
  assign port_context  = grant_valid ? grant_context : (port_for_job ? job_context : scan_index);
  assign port_start    = window_start[port_context];
  assign port_count    = channel_count[port_context[4:2]];
  assign port_distance = port_count - port_start;

  // The preamble correction can move a start up to N - 1 samples past the
  // newest sample. Such a distance reads as nearly 2^16 and must count as
  // not yet arrived rather than as stale. A start 2^15 or more behind can
  // wrap too, and is taken from the ready scan's flag. stale is read only
  // with a grant, so the flag is selected by grant_context, off the port
  // select.
  assign stale         = behind_half[grant_context]
                      || ((port_distance > STALE_LIMIT) && (port_distance < AHEAD_LIMIT));

  // ---------------------------------------------------------------------------
  // Grant
  // ---------------------------------------------------------------------------
  logic stale_grant;
  logic grant_half;
  logic grant_full;

  logic grant_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      win_start   <= 1'b0;
      stale_grant <= 1'b0;
    end else begin
      win_start   <= grant_valid && !stale;
      stale_grant <= grant_valid && stale;
    end
  end

  clock_gate u_grant_gate (
    .clk         (clk),
    .enable      (grant_valid),
    .test_enable (scan_en),
    .gated_clk   (grant_clk)
  );

  always_ff @(posedge grant_clk or negedge rst_n) begin
    if (!rst_n) begin
      win_context <= 5'd0;
      win_first   <= 16'd0;
      win_freq    <= 20'd0;
      grant_half  <= 1'b0;
      grant_full  <= 1'b0;
    end else begin
      win_context <= grant_context;
      win_first   <= port_start;
      win_freq    <= channel_freq[grant_context[4:2]];
      grant_half  <= behind_half[grant_context];
      grant_full  <= behind_full[grant_context];
    end
  end

  assign win_channel = win_context[4:2];
  assign win_sf      = 4'(win_context[1:0]) + 4'd7;

  // ---------------------------------------------------------------------------
  // Window starts
  // ---------------------------------------------------------------------------
  // A grant writes its context's next start in the following cycle, from the
  // registered window outputs. A stale grant moves the start to the newest
  // sample count of that cycle, and the lost count is taken from the same
  // count. The job holds its preamble correction back in that cycle.
  logic        grant_write;
  logic        start_write;
  logic [15:0] start_write_value;
  logic        start_enable;
  logic [4:0]  start_index;
  logic [15:0] start_value;
  logic [15:0] newest;
  logic [15:0] skipped;
  logic        skipped_wrapped;

  assign newest       = channel_count[win_context[4:2]];
  assign skipped      = newest - win_first;
  assign grant_write  = win_start || stale_grant;
  assign start_enable = grant_write || start_write;
  assign start_index  = grant_write ? win_context : job_context;
  assign start_value  = !grant_write ? start_write_value :
                        stale_grant  ? newest : (win_first + window_size(win_context[1:0]));

  // A skip of 2^16 or more is sent as 2^16, which saturates LOST_SAMPLES.
  assign skipped_wrapped = grant_full || (grant_half && !skipped[15]);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ev_lost       <= 1'b0;
      ev_lost_count <= 17'd0;
    end else begin
      ev_lost <= stale_grant;
      if (stale_grant) begin
        ev_lost_count <= skipped_wrapped ? 17'h10000 : {1'b0, skipped};
      end
    end
  end

  // One gate for each context's start
  for (genvar c = 0; c < 32; c++) begin : g_start
    logic start_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (start_enable && (start_index == 5'(c))),
      .test_enable (scan_en),
      .gated_clk   (start_clk)
    );

    always_ff @(posedge start_clk or negedge rst_n) begin
      if (!rst_n) begin
        window_start[c] <= 16'd0;
      end else begin
        window_start[c] <= start_value;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Ready scan
  // ---------------------------------------------------------------------------
  logic        init_done;
  logic        scan_valid;
  logic [4:0]  scan_context;
  logic [15:0] scan_distance;
  logic [31:0] schedulable;

  always_comb begin
    for (int c = 0; c < 32; c++) begin
      schedulable[c] = cfg_run && init_done && channel_built[c / 4]
                    && cfg_channel_enable[c / 4] && cfg_sf_enable[c % 4]
                    && !busy[c] && !(grant_valid && (grant_context == 5'(c)));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      scan_index    <= 5'd0;
      scan_valid    <= 1'b0;
      scan_context  <= 5'd0;
      scan_distance <= 16'd0;
    end else begin
      scan_valid <= !grant_valid && !port_for_job;
      if (!grant_valid && !port_for_job) begin
        scan_index    <= scan_index + 5'd1;
        scan_context  <= scan_index;
        scan_distance <= port_distance;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ctx_ready <= 32'd0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (scan_valid && (scan_context == 5'(c))) begin
          ctx_ready[c] <= schedulable[c]
                       && (behind_half[c] || ((scan_distance >= window_size(2'(c)))
                                              && (scan_distance < AHEAD_LIMIT)));
        end else begin
          ctx_ready[c] <= ctx_ready[c] && schedulable[c];
        end
      end
    end
  end

  // Distance past 16 bits
  // An unscheduled context can fall any number of samples behind, and its
  // 16-bit distance then wraps. behind_half is set once the scan sees an idle
  // context 2^15 or more behind, and behind_full once that distance has
  // wrapped past 2^16. A grant clears both, and a busy context is skipped
  // because its start is still being written.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      behind_half <= 32'd0;
      behind_full <= 32'd0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (grant_valid && (grant_context == 5'(c))) begin
          behind_half[c] <= 1'b0;
          behind_full[c] <= 1'b0;
        end else if (scan_valid && (scan_context == 5'(c)) && !busy[c]) begin
          if (scan_distance[15] && (scan_distance < AHEAD_LIMIT)) begin
            behind_half[c] <= 1'b1;
          end
          if (behind_half[c] && !scan_distance[15]) begin
            behind_full[c] <= 1'b1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy and stale windows
  // ---------------------------------------------------------------------------
  logic        result_pending;
  logic        take_result;
  logic        take_stale;
  logic [4:0]  stale_context;

  always_comb begin
    stale_context = 5'd0;
    for (int c = 31; c >= 0; c--) begin
      if (stale_pending[c]) begin
        stale_context = 5'(c);
      end
    end
  end

  assign take_result = (state == IDLE) && result_pending;
  assign take_stale  = (state == IDLE) && !result_pending && (stale_pending != 32'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      busy           <= 32'd0;
      stale_pending  <= 32'd0;
      result_pending <= 1'b0;
    end else begin
      for (int c = 0; c < 32; c++) begin
        if (grant_valid && (grant_context == 5'(c))) begin
          busy[c]          <= 1'b1;
          stale_pending[c] <= stale;
        end else begin
          if ((state == RELEASE) && (job_context == 5'(c))) begin
            busy[c] <= 1'b0;
          end
          if (take_stale && (stale_context == 5'(c))) begin
            stale_pending[c] <= 1'b0;
          end
        end
      end

      if (res_valid) begin
        result_pending <= 1'b1;
      end else if (take_result) begin
        result_pending <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Detection threshold product
  // ---------------------------------------------------------------------------
  // threshold x mag_sum by shift and add, one bit of the sum a cycle, so the
  // adder is only nine bits wide. The job waits for the 27 steps before the
  // rules apply.
  logic [34:0] product;
  logic [7:0]  multiplicand;
  logic [4:0]  product_steps;
  logic [8:0]  partial;

  assign partial = {1'b0, product[34:27]} + (product[0] ? {1'b0, multiplicand} : 9'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      product_steps <= 5'd0;
    end else if (take_result) begin
      product_steps <= 5'd27;
    end else if (product_steps != 5'd0) begin
      product_steps <= product_steps - 5'd1;
    end
  end

  logic product_clk;

  clock_gate u_product_gate (
    .clk         (clk),
    .enable      (take_result || (product_steps != 5'd0)),
    .test_enable (scan_en),
    .gated_clk   (product_clk)
  );

  always_ff @(posedge product_clk) begin
    if (take_result) begin
      product      <= {8'd0, res_mag_sum};
      multiplicand <= cfg_threshold;
    end else begin
      product <= {partial, product[26:1]};
    end
  end

  // ---------------------------------------------------------------------------
  // Job capture
  // ---------------------------------------------------------------------------
  logic        job_stale;
  logic [9:0]  job_peak_bin;
  logic [16:0] job_peak_mag;
  logic [15:0] job_start;
  logic [9:0]  job_mask;
  logic [3:0]  job_sf;

  assign job_sf   = 4'(job_context[1:0]) + 4'd7;
  assign job_mask = 10'(window_size(job_context[1:0]) - 16'd1);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      job_context <= 5'd0;
      job_stale   <= 1'b0;
    end else if (take_result) begin
      job_context <= res_context;
      job_stale   <= 1'b0;
    end else if (take_stale) begin
      job_context <= stale_context;
      job_stale   <= 1'b1;
    end
  end

  logic peak_clk;
  logic job_start_clk;

  clock_gate u_peak_gate (
    .clk         (clk),
    .enable      (take_result),
    .test_enable (scan_en),
    .gated_clk   (peak_clk)
  );

  always_ff @(posedge peak_clk) begin
    job_peak_bin <= res_peak_bin;
    job_peak_mag <= res_peak_mag;
  end

  clock_gate u_job_start_gate (
    .clk         (clk),
    .enable      (port_for_job),
    .test_enable (scan_en),
    .gated_clk   (job_start_clk)
  );

  always_ff @(posedge job_start_clk) begin
    job_start <= port_start;
  end

  // ---------------------------------------------------------------------------
  // Context memory
  // ---------------------------------------------------------------------------
  track_word_t  track;
  packet_word_t packet;
  logic [5:0]   init_addr;
  logic         ram_men;
  logic         ram_wen;
  logic [5:0]   ram_addr;
  logic [63:0]  ram_din;
  logic [63:0]  ram_dout;

  assign ram_men  = (state == INIT) || (state == FETCH0) || (state == FETCH1)
                 || (state == STORE0) || (state == STORE1);
  assign ram_wen  = (state == INIT) || (state == STORE0) || (state == STORE1);
  assign ram_addr = (state == INIT) ? init_addr : {job_context, (state == FETCH1) || (state == STORE1)};
  assign ram_din  = (state == STORE0) ? {{TRACK_PAD{1'b0}}, track} :
                    (state == STORE1) ? {{PACKET_PAD{1'b0}}, packet} : 64'd0;

  logic        bist_en;
  logic        bist_men;
  logic        bist_wen;
  logic [5:0]  bist_addr;
  logic [63:0] bist_din;

  sram_64x64 u_ram (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (ram_men),
    .wen       (ram_wen),
    .addr      (ram_addr),
    .din       (ram_din),
    .dout      (ram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din)
  );

  mbist_collar #(
    .DATA_BITS (64),
    .ADDR_BITS (6),
    .DEPTH     (64)
  ) u_collar (
    .clk       (clk),
    .bus       (bist_bus),
    .dout      (ram_dout),
    .bist_en   (bist_en),
    .bist_men  (bist_men),
    .bist_wen  (bist_wen),
    .bist_addr (bist_addr),
    .bist_din  (bist_din),
    .fail      (bist_fail)
  );

  // ---------------------------------------------------------------------------
  // Result evaluation
  // ---------------------------------------------------------------------------
  function automatic logic near_bin(input logic [9:0] bin, input logic [9:0] target, input logic [9:0] mask);
    logic [9:0] offset;
    offset = (bin - target) & mask;
    return (offset == 10'd0) || (offset == 10'd1) || (offset == mask);
  endfunction

  logic [34:0] peak_scaled;
  logic [9:0]  sync_first;
  logic [9:0]  sync_second;
  logic        free_found;
  logic [3:0]  free_slot;

  assign peak_scaled = {18'd0, job_peak_mag} << (job_sf + 4'd4);
  assign sync_first  = 10'(cfg_sync_word[7:4]) << (job_sf - 4'd4);
  assign sync_second = 10'(cfg_sync_word[3:0]) << (job_sf - 4'd4);

  always_comb begin
    free_found = 1'b0;
    free_slot  = 4'd0;
    for (int s = 15; s >= 0; s--) begin
      if (!slots_busy[s]) begin
        free_found = 1'b1;
        free_slot  = 4'(s);
      end
    end
  end

  logic       detected;
  logic       near_last;
  logic       near_zero;
  logic       near_sync1;
  logic       near_sync2;
  logic       slot_found;
  logic [3:0] slot_choice;
  logic [9:0] correction;

  logic evaluate_clk;

  clock_gate u_evaluate_gate (
    .clk         (clk),
    .enable      (state == EVALUATE),
    .test_enable (scan_en),
    .gated_clk   (evaluate_clk)
  );

  always_ff @(posedge evaluate_clk) begin
    detected    <= (job_peak_mag >= 17'd16) && (peak_scaled >= product);
    near_last   <= near_bin(job_peak_bin, track.last_bin, job_mask);
    near_zero   <= near_bin(job_peak_bin, 10'd0, job_mask);
    near_sync1  <= near_bin(job_peak_bin, sync_first, job_mask);
    near_sync2  <= near_bin(job_peak_bin, sync_second, job_mask);
    slot_found  <= free_found;
    slot_choice <= free_slot;
    correction  <= (10'd0 - job_peak_bin) & job_mask;
  end

  // ---------------------------------------------------------------------------
  // Search, sync and packet rules
  // ---------------------------------------------------------------------------
  track_word_t  track_rule;
  packet_word_t packet_rule;
  logic         rule_demap;
  logic         rule_decode;
  logic         rule_header;
  logic         rule_correct;
  logic         rule_allocate;
  logic         rule_refuse;
  logic [3:0]   preamble_next;
  logic [3:0]   block_symbols;
  logic         decide_step;

  assign preamble_next = ((track.preamble_count != 4'd0) && near_last)
                       ? ((track.preamble_count == 4'd15) ? 4'd15 : (track.preamble_count + 4'd1))
                       : 4'd1;
  assign block_symbols = track.header_good ? (4'd4 + 4'(track.cr)) : 4'd8;

  always_comb begin
    track_rule    = track;
    packet_rule   = packet;
    rule_demap    = 1'b0;
    rule_decode   = 1'b0;
    rule_header   = 1'b0;
    rule_correct  = 1'b0;
    rule_allocate = 1'b0;
    rule_refuse   = 1'b0;

    if (job_stale) begin
      track_rule.mode           = MODE_SEARCH;
      track_rule.preamble_count = 4'd0;
      track_rule.sync_count     = 4'd0;
      rule_decode               = (track.mode == MODE_PACKET);
    end else begin
      case (track.mode)
        MODE_SEARCH: begin
          if (detected) begin
            track_rule.last_bin = job_peak_bin;
            if (preamble_next >= cfg_preamble_min) begin
              track_rule.mode           = MODE_SYNC1;
              track_rule.preamble_count = 4'd0;
              track_rule.sync_count     = 4'd0;
              rule_correct              = 1'b1;
            end else begin
              track_rule.preamble_count = preamble_next;
            end
          end else begin
            track_rule.preamble_count = 4'd0;
          end
        end

        MODE_SYNC1: begin
          if (near_zero && (track.sync_count != 4'd9)) begin
            track_rule.sync_count = track.sync_count + 4'd1;
          end else if (!near_zero && near_sync1) begin
            track_rule.mode = MODE_SYNC2;
          end else begin
            track_rule.mode       = MODE_SEARCH;
            track_rule.sync_count = 4'd0;
          end
        end

        MODE_SYNC2: begin
          track_rule.mode       = MODE_SEARCH;
          track_rule.sync_count = 4'd0;
          if (near_sync2 && slot_found) begin
            track_rule.mode        = MODE_PACKET;
            track_rule.slot        = slot_choice;
            track_rule.header_good = 1'b0;
            track_rule.symbol      = 3'd0;
            track_rule.nibble_pos  = 10'd0;
            track_rule.cr          = 3'd0;
            track_rule.crc_on      = 1'b0;
            track_rule.length      = 8'd0;
            packet_rule.timestamp    = timestamp;
            packet_rule.crc          = 16'd0;
            packet_rule.split_nibble = 4'd0;
            packet_rule.crc_bad      = 1'b0;
            rule_allocate            = 1'b1;
          end else if (near_sync2) begin
            rule_refuse = 1'b1;
          end
        end

        default: begin
          rule_demap = 1'b1;
          if ({1'b0, track.symbol} == block_symbols - 4'd1) begin
            track_rule.symbol = 3'd0;
            rule_decode       = 1'b1;
            rule_header       = !track.header_good;
          end else begin
            track_rule.symbol = track.symbol + 3'd1;
          end
        end
      endcase
    end
  end

  assign decide_step       = (state == DECIDE) && !(rule_correct && grant_write);
  assign start_write       = decide_step && rule_correct;
  assign start_write_value = job_start + 16'(correction);

  // ---------------------------------------------------------------------------
  // Job sequence
  // ---------------------------------------------------------------------------
  logic need_decode;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state        <= INIT;
      init_addr    <= 6'd0;
      init_done    <= 1'b0;
      need_decode  <= 1'b0;
      soft_wr_req  <= 1'b0;
      soft_wr_addr <= 8'd0;
      dec_req      <= 1'b0;
      dec_header   <= 1'b0;
      dec_abort    <= 1'b0;
      ev_refused   <= 1'b0;
      active       <= 32'd0;
      slots_busy   <= 16'd0;
    end else begin
      soft_wr_req <= 1'b0;
      dec_req     <= 1'b0;
      ev_refused  <= 1'b0;

      case (state)
        INIT: begin
          init_addr <= init_addr + 6'd1;
          if (init_addr == 6'd63) begin
            init_done <= 1'b1;
            state     <= IDLE;
          end
        end

        IDLE: begin
          if (take_result || take_stale) begin
            state <= START_READ;
          end
        end

        START_READ: begin
          if (port_for_job) begin
            state <= FETCH0;
          end
        end

        FETCH0: begin
          state <= FETCH1;
        end

        FETCH1: begin
          state <= CAPTURE0;
        end

        CAPTURE0: begin
          state <= CAPTURE1;
        end

        CAPTURE1: begin
          state <= EVALUATE;
        end

        EVALUATE: begin
          if (product_steps == 5'd0) begin
            state <= DECIDE;
          end
        end

        DECIDE: begin
          if (decide_step) begin
            need_decode <= rule_decode;
            dec_header  <= rule_header;
            dec_abort   <= job_stale;
            ev_refused  <= rule_refuse;
            if (rule_allocate) begin
              slots_busy[slot_choice] <= 1'b1;
              active[job_context]     <= 1'b1;
            end
            if (rule_demap) begin
              soft_wr_req  <= 1'b1;
              soft_wr_addr <= {track.slot, track.symbol, 1'b0};
              state        <= DEMAP;
            end else if (rule_decode) begin
              dec_req <= 1'b1;
              state   <= DECODE;
            end else begin
              state <= STORE0;
            end
          end
        end

        DEMAP: begin
          if (soft_wr_done) begin
            if (need_decode) begin
              dec_req <= 1'b1;
              state   <= DECODE;
            end else begin
              state <= STORE0;
            end
          end
        end

        DECODE: begin
          if (dec_done) begin
            if (dec_end) begin
              slots_busy[track.slot] <= 1'b0;
              active[job_context]    <= 1'b0;
            end
            state <= STORE0;
          end
        end

        STORE0: begin
          state <= STORE1;
        end

        STORE1: begin
          state <= RELEASE;
        end

        RELEASE: begin
          state <= IDLE;
        end

        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // ---------------------------------------------------------------------------
  // Context word registers
  // ---------------------------------------------------------------------------
  logic context_load;
  logic context_clk;

  assign context_load = (state == CAPTURE0)
                     || (state == CAPTURE1)
                     || ((state == DECIDE) && decide_step)
                     || ((state == DECODE) && dec_done);

  clock_gate u_context_gate (
    .clk         (clk),
    .enable      (context_load),
    .test_enable (scan_en),
    .gated_clk   (context_clk)
  );

  always_ff @(posedge context_clk) begin
    if (state == CAPTURE0) begin
      track <= track_word_t'(ram_dout[$bits(track_word_t)-1:0]);
    end else if (state == CAPTURE1) begin
      packet <= packet_word_t'(ram_dout[$bits(packet_word_t)-1:0]);
    end else if (state == DECIDE) begin
      track  <= track_rule;
      packet <= packet_rule;
    end else begin
      // Decoder return
      track.record_number <= dec_next_sequence;
      track.header_good   <= dec_next_header_good;
      track.cr            <= dec_next_cr;
      track.crc_on        <= dec_next_crc_on;
      track.length        <= dec_next_length;
      track.nibble_pos    <= dec_next_nibble_pos;
      packet.crc          <= dec_next_crc;
      packet.crc_bad      <= dec_next_crc_bad;
      packet.split_nibble <= dec_next_split_nibble;
      if (dec_end) begin
        track.mode           <= MODE_SEARCH;
        track.preamble_count <= 4'd0;
        track.sync_count     <= 4'd0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Decoder request fields
  // ---------------------------------------------------------------------------
  assign dec_context      = job_context;
  assign dec_slot         = track.slot;
  assign dec_sequence     = track.record_number;
  assign dec_timestamp    = packet.timestamp;
  assign dec_header_good  = track.header_good;
  assign dec_cr           = track.cr;
  assign dec_crc_on       = track.crc_on;
  assign dec_length       = track.length;
  assign dec_nibble_pos   = track.nibble_pos;
  assign dec_crc          = packet.crc;
  assign dec_crc_bad      = packet.crc_bad;
  assign dec_split_nibble = packet.split_nibble;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  assert property (@(posedge clk) disable iff (!rst_n) !(grant_valid && busy[grant_context]))
    else $error("grant for a busy context");

  assert property (@(posedge clk) disable iff (!rst_n) !(res_valid && result_pending))
    else $error("window result before the previous one was taken");

  // The held results are read from the take until the demapper is done.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(res_valid && !job_stale && (state inside {START_READ, FETCH0, FETCH1, CAPTURE0,
                                                               CAPTURE1, EVALUATE, DECIDE, DEMAP})))
    else $error("window result while the previous one is still read");

  assert property (@(posedge clk) disable iff (!rst_n) !(res_valid && (res_sf != 4'(res_context[1:0]) + 4'd7)))
    else $error("result spreading factor does not match its context");

endmodule
