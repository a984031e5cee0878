// ============================================================================
// back_end_tb.sv
// Unit testbench for det_track, demapper and decoder
// ============================================================================

`timescale 1ns/1ps

module back_end_tb;
  import demod_pkg::*;

  localparam int ENGINE_LATENCY = 420;
  localparam int MAX_PACKETS    = 48;
  localparam int MAX_SYMBOLS    = 160;
  localparam int AMPLITUDE      = 2000;
  localparam int RECORD_BYTES   = 11;

  typedef logic [8*RECORD_BYTES-1:0] record_t;

  // ---------------------------------------------------------------------------
  // Clock and reset
  // ---------------------------------------------------------------------------
  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  int   cycle = 0;

  always #4.3475 clk = ~clk;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Configuration and link-side stimulus
  // ---------------------------------------------------------------------------
  logic                   cfg_run = 1'b0;
  logic [7:0]             cfg_channel_enable = 8'h00;
  logic [3:0]             cfg_sf_enable = 4'h0;
  logic [7:0]             cfg_threshold = 8'h40;
  logic [3:0]             cfg_preamble_min = 4'd4;
  logic [7:0]             cfg_sync_word = 8'h34;
  logic [CHANNELS*20-1:0] cfg_freq_corr;
  logic [31:0]            timestamp;
  logic [CHANNELS*16-1:0] wr_count;

  logic [31:0]  rb_data;
  logic [7:0]   rb_addr;
  logic         rb_valid;
  logic [6:0]   rec_free;

  // ---------------------------------------------------------------------------
  // Units
  // ---------------------------------------------------------------------------
  logic [31:0]  ctx_ready;
  logic         grant_valid = 1'b0;
  logic [4:0]   grant_context = 5'd0;
  logic         win_start;
  logic [4:0]   win_context;
  logic [2:0]   win_channel;
  logic [3:0]   win_sf;
  logic [15:0]  win_first;
  logic [19:0]  win_freq;
  logic         res_valid = 1'b0;
  logic [4:0]   res_context = 5'd0;
  logic [3:0]   res_sf = 4'd7;
  logic [9:0]   res_peak_bin = 10'd0;
  logic [16:0]  res_peak_mag = 17'd0;
  logic [26:0]  res_mag_sum = 27'd0;
  logic [169:0] res_max0 = '0;
  logic [169:0] res_max1 = '0;
  logic         ev_lost;
  logic [16:0]  ev_lost_count;
  logic         ev_refused;
  logic [31:0]  active;
  logic [15:0]  slots_busy;
  logic         soft_wr_req;
  logic [7:0]   soft_wr_addr;
  logic         soft_wr_done;
  logic         soft_rd_en;
  logic [7:0]   soft_rd_addr;
  logic [31:0]  soft_rd_data;
  logic         dec_req;
  logic         dec_header;
  logic         dec_abort;
  logic [4:0]   dec_context;
  logic [3:0]   dec_slot;
  logic [7:0]   dec_sequence;
  logic [31:0]  dec_timestamp;
  logic         dec_header_good;
  logic [2:0]   dec_cr;
  logic         dec_crc_on;
  logic [7:0]   dec_length;
  logic [9:0]   dec_nibble_pos;
  logic [15:0]  dec_crc;
  logic         dec_crc_bad;
  logic [3:0]   dec_split_nibble;
  logic         dec_done;
  logic         dec_end;
  logic [7:0]   dec_next_sequence;
  logic         dec_next_header_good;
  logic [2:0]   dec_next_cr;
  logic         dec_next_crc_on;
  logic [7:0]   dec_next_length;
  logic [9:0]   dec_next_nibble_pos;
  logic [15:0]  dec_next_crc;
  logic         dec_next_crc_bad;
  logic [3:0]   dec_next_split_nibble;
  logic         rec_wr_en;
  logic [7:0]   rec_wr_data;
  logic         ev_status;
  logic         ev_crc_error;
  logic         ev_header_error;
  logic         ev_dropped;
  logic         context_bist_fail;
  logic         soft_bist_fail;
  mbist_bus_t   bist_bus;

  assign bist_bus = '0;

  det_track u_det_track (.*, .bist_fail(context_bist_fail));
  demapper  u_demapper  (.*, .bist_fail(soft_bist_fail));
  decoder   u_decoder   (.*);

  // ---------------------------------------------------------------------------
  // Bookkeeping
  // ---------------------------------------------------------------------------
  int errors = 0;

  task automatic fail(input string message);
    errors++;
    $display("UNIT FAIL at cycle %0d: %s", cycle, message);
  endtask

  int count_status = 0;
  int count_crc_error = 0;
  int count_header_error = 0;
  int count_dropped = 0;
  int count_refused = 0;
  int count_lost = 0;

  always @(posedge clk) begin
    if (rst_n) begin
      count_status       <= count_status + int'(ev_status);
      count_crc_error    <= count_crc_error + int'(ev_crc_error);
      count_header_error <= count_header_error + int'(ev_header_error);
      count_dropped      <= count_dropped + int'(ev_dropped);
      count_refused      <= count_refused + int'(ev_refused);
      count_lost         <= count_lost + int'(ev_lost);
    end
  end

  // ---------------------------------------------------------------------------
  // Sample counters
  // ---------------------------------------------------------------------------
  int  sample_period = 16;
  bit  samples_run = 1'b0;
  int  sample_total [8];
  int  sample_timer = 0;

  always @(posedge clk) begin
    timestamp <= 32'(cycle) ^ 32'h5A00_0000;
    if (samples_run) begin
      if (sample_timer >= sample_period - 1) begin
        sample_timer <= 0;
        for (int ch = 0; ch < 8; ch++) begin
          sample_total[ch] <= sample_total[ch] + 4;
        end
      end else begin
        sample_timer <= sample_timer + 1;
      end
    end
  end

  always_comb begin
    for (int ch = 0; ch < CHANNELS; ch++) begin
      wr_count[16*ch +: 16] = 16'(sample_total[ch]);
      cfg_freq_corr[20*ch +: 20] = 20'(ch * 4099 + 17);
    end
  end

  // ---------------------------------------------------------------------------
  // Packets on air
  // ---------------------------------------------------------------------------
  int   packet_count = 0;
  int   packet_context [MAX_PACKETS];
  int   packet_start [MAX_PACKETS];
  int   packet_sf [MAX_PACKETS];
  int   packet_cr [MAX_PACKETS];
  bit   packet_crc_on [MAX_PACKETS];
  int   packet_length [MAX_PACKETS];
  bit   packet_bad_header [MAX_PACKETS];
  bit   packet_bad_crc [MAX_PACKETS];
  int   packet_symbols [MAX_PACKETS];
  int   packet_preamble [MAX_PACKETS];
  bit   packet_erased [MAX_PACKETS];
  int   packet_bin [MAX_PACKETS][MAX_SYMBOLS];
  int   packet_nibbles [MAX_PACKETS];
  logic [3:0] packet_stream [MAX_PACKETS][200];

  function automatic logic [7:0] codeword(input logic [3:0] nibble, input int cr);
    logic [7:0] word;
    word[3:0] = nibble;
    word[4]   = (cr == 1) ? ^nibble : (nibble[0] ^ nibble[1] ^ nibble[2]);
    word[5]   = nibble[1] ^ nibble[2] ^ nibble[3];
    word[6]   = nibble[0] ^ nibble[1] ^ nibble[3];
    word[7]   = nibble[0] ^ nibble[2] ^ nibble[3];
    return word;
  endfunction

  function automatic logic [7:0] crc8(input logic [15:0] data);
    logic [7:0] crc = 8'd0;
    for (int i = 15; i >= 0; i--) begin
      crc = (crc[7] ^ data[i]) ? ({crc[6:0], 1'b0} ^ 8'h07) : {crc[6:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic logic [15:0] crc16_byte(input logic [15:0] crc, input logic [7:0] data);
    for (int i = 7; i >= 0; i--) begin
      crc = (crc[15] ^ data[i]) ? ({crc[14:0], 1'b0} ^ 16'h1021) : {crc[14:0], 1'b0};
    end
    return crc;
  endfunction

  function automatic int gray(input int value);
    return value ^ (value >> 1);
  endfunction

  function automatic int gray_inverse(input int bin);
    int value = 0;
    for (int b = 9; b >= 0; b--) begin
      value |= (((value >> (b + 1)) ^ (bin >> b)) & 1) << b;
    end
    return value;
  endfunction

  // Interleave one block of nibbles into symbol values
  task automatic put_block(input int p, input int first_symbol, input logic [3:0] nibbles [10], input int cr);
    int sf = packet_sf[p];
    int n  = 4 + cr;
    for (int j = 0; j < n; j++) begin
      int value = 0;
      for (int b = 0; b < sf; b++) begin
        logic [7:0] word = codeword(nibbles[(b + j) % sf], cr);
        value |= int'(word[j]) << b;
      end
      packet_bin[p][first_symbol + j]   = gray(value);
    end
  endtask

  task automatic add_packet(input int context_id, input int start, input int cr, input bit crc_on,
                            input int length, input int seed, input bit bad_header, input bit bad_crc,
                            input int preamble = 8, input bit erased = 1'b0);
    int p = packet_count;
    int sf = 7 + (context_id % 4);
    int n;
    int symbol;
    logic [15:0] crc;
    logic [7:0]  check;
    logic [3:0]  nibbles [10];
    logic [7:0]  stream_byte;

    packet_count++;
    packet_context[p]    = context_id;
    packet_start[p]      = start;
    packet_sf[p]         = sf;
    packet_cr[p]         = cr;
    packet_crc_on[p]     = crc_on;
    packet_length[p]     = length;
    packet_bad_header[p] = bad_header || cr < 1 || cr > 4;
    packet_bad_crc[p]    = bad_crc;
    packet_preamble[p]   = preamble;
    packet_erased[p]     = erased;

    for (int i = 0; i < preamble; i++) begin
      packet_bin[p][i] = 0;
    end
    packet_bin[p][preamble]     = int'(cfg_sync_word[7:4]) << (sf - 4);
    packet_bin[p][preamble + 1] = int'(cfg_sync_word[3:0]) << (sf - 4);

    // Header block
    check = crc8({8'(length), 4'd0, crc_on, 3'(cr)});
    if (bad_header) begin
      check = check ^ 8'h21;
    end
    for (int c = 0; c < 10; c++) begin
      nibbles[c] = 4'd0;
    end
    nibbles[0] = 4'(length);
    nibbles[1] = 4'(length >> 4);
    nibbles[2] = {crc_on, 3'(cr)};
    nibbles[3] = check[3:0];
    nibbles[4] = check[7:4];
    put_block(p, preamble + 2, nibbles, 4);

    // Payload stream
    crc = 16'd0;
    packet_nibbles[p] = 0;
    for (int k = 0; k < length + (crc_on ? 2 : 0); k++) begin
      if (k < length) begin
        stream_byte = 8'((seed * 37 + k * 101 + (k * k) * 7) & 255);
        crc = crc16_byte(crc, stream_byte);
      end else if (k == length) begin
        stream_byte = crc[15:8] ^ ((bad_crc && seed % 2 == 0) ? 8'h10 : 8'h00);
      end else begin
        stream_byte = crc[7:0] ^ ((bad_crc && seed % 2 == 1) ? 8'h02 : 8'h00);
      end
      packet_stream[p][2*k]     = stream_byte[3:0];
      packet_stream[p][2*k + 1] = stream_byte[7:4];
      packet_nibbles[p] += 2;
    end

    symbol = preamble + 10;
    n = 4 + cr;
    if (!packet_bad_header[p]) begin
      for (int first = 0; first < packet_nibbles[p]; first += sf) begin
        for (int c = 0; c < 10; c++) begin
          nibbles[c] = (c < sf && first + c < packet_nibbles[p]) ? packet_stream[p][first + c] : 4'd0;
        end
        put_block(p, symbol, nibbles, cr);
        symbol += n;
      end
    end
    packet_symbols[p] = symbol;

    // An erased codeword decodes to the lowest nibble
    if (erased) begin
      packet_stream[p][0] = 4'd0;
    end
  endtask

  // ---------------------------------------------------------------------------
  // Scheduler and engine model
  // ---------------------------------------------------------------------------
  bit   schedule_run = 1'b0;
  bit   engine_busy = 1'b0;
  int   engine_timer = 0;
  int   last_grant = 31;
  int   windows [32];
  int   window_packet;
  logic [15:0] next_start [32];

  // Absolute sample index of a window from its 16-bit start
  function automatic int absolute_start(input int channel, input logic [15:0] first);
    int newest = sample_total[channel];
    return newest - int'(16'(16'(newest) - first));
  endfunction

  logic [9:0]   next_peak_bin;
  logic [16:0]  next_peak_mag;
  logic [26:0]  next_mag_sum;
  logic [169:0] next_max0;
  logic [169:0] next_max1;

  task automatic make_result(input int context_id, input logic [15:0] first);
    int sf = 7 + (context_id % 4);
    int size = 1 << sf;
    int start = absolute_start(context_id / 4, first);
    int found = -1;
    int symbol = 0;
    int offset = 0;

    next_max0 = '0;
    next_max1 = '0;

    for (int p = 0; p < packet_count; p++) begin
      if (packet_context[p] == context_id) begin
        int position = start - packet_start[p] + size / 2;
        if (position >= 0 && position < packet_symbols[p] * size) begin
          found  = p;
          symbol = position / size;
          offset = packet_start[p] + symbol * size - start;
        end
      end
    end

    window_packet = found;
    if (found < 0) begin
      next_peak_bin = 10'((context_id * 7 + windows[context_id] * 13) % size);
      next_peak_mag = 17'd20;
      next_mag_sum  = 27'(20 * size);
      for (int b = 0; b < sf; b++) begin
        next_max0[17*b +: 17] = 17'd20;
        next_max1[17*b +: 17] = 17'd19;
      end
    end else begin
      int amplitude;
      int floor_level;
      int value;
      case (symbol % 4)
        0: begin amplitude = AMPLITUDE; floor_level = 60;   end
        1: begin amplitude = 131071;    floor_level = 8191; end
        2: begin amplitude = 40;        floor_level = 2;    end
        default: begin amplitude = 2047; floor_level = 0;   end
      endcase
      if (symbol < packet_preamble[found] + 10) begin
        amplitude   = AMPLITUDE;
        floor_level = 60;
      end
      next_peak_bin = 10'((packet_bin[found][symbol] - offset + 4 * size) % size);
      value = gray_inverse(int'(next_peak_bin));
      next_peak_mag = 17'(amplitude);
      next_mag_sum  = 27'(amplitude + 4 * size);
      for (int b = 0; b < sf; b++) begin
        int high = amplitude;
        int low  = floor_level;
        // A weak wrong-sign value on bit 0 of every fourth symbol
        if (b == 0 && (symbol % 4) == 0 && symbol >= packet_preamble[found] + 10) begin
          high = AMPLITUDE / 2;
          low  = AMPLITUDE / 2 + 100;
        end
        // Erasure: every bit of codeword 0 of the first payload block
        if (packet_erased[found] && symbol >= packet_preamble[found] + 10
            && symbol < packet_preamble[found] + 14 + packet_cr[found]
            && b == (sf - (symbol - packet_preamble[found] - 10)) % sf) begin
          low = high;
        end
        if (value[b]) begin
          next_max0[17*b +: 17] = 17'(low);
          next_max1[17*b +: 17] = 17'(high);
        end else begin
          next_max0[17*b +: 17] = 17'(high);
          next_max1[17*b +: 17] = 17'(low);
        end
      end
    end
  endtask

  int          pending_context;
  logic [15:0] pending_first;
  int          result_packet [32];
  bit          check_lost = 1'b0;
  logic [CHANNELS*16-1:0] wr_count_before;

  always @(posedge clk) begin
    grant_valid     <= 1'b0;
    res_valid       <= 1'b0;
    wr_count_before <= wr_count;

    if (rst_n && win_start) begin
      pending_context = int'(win_context);
      pending_first   = win_first;
      engine_timer <= ENGINE_LATENCY;
      // Only the preamble correction may move a window off its expected start
      if (win_first != next_start[win_context]) begin
        if (active[win_context] || (win_first - next_start[win_context]) >= 16'(1 << win_sf)) begin
          fail($sformatf("context %0d window at %0d, expected %0d", win_context, win_first, next_start[win_context]));
        end
      end
      if (win_freq != cfg_freq_corr[20*win_channel +: 20]) begin
        fail("window frequency correction");
      end
      next_start[win_context] <= win_first + 16'(1 << win_sf);
      windows[win_context] <= windows[win_context] + 1;
    end else if (engine_busy && engine_timer > 0) begin
      engine_timer <= engine_timer - 1;
      if (engine_timer == 1) begin
        make_result(pending_context, pending_first);
        result_packet[pending_context] = window_packet;
        res_valid    <= 1'b1;
        res_context  <= 5'(pending_context);
        res_sf       <= 4'(7 + pending_context % 4);
        res_peak_bin <= next_peak_bin;
        res_peak_mag <= next_peak_mag;
        res_mag_sum  <= next_mag_sum;
        res_max0     <= next_max0;
        res_max1     <= next_max1;
        engine_busy  <= 1'b0;
      end
    end

    if (rst_n && ev_lost) begin
      logic [15:0] newest;
      logic [15:0] behind;
      newest = wr_count_before[16*(win_context/4) +: 16];
      behind = newest - next_start[win_context];
      engine_busy <= 1'b0;
      if (check_lost && ev_lost_count != 17'(behind)) begin
        fail($sformatf("lost count %0d, expected %0d", ev_lost_count, behind));
      end
      next_start[win_context] <= newest;
    end

    if (schedule_run && !engine_busy && !grant_valid && ctx_ready != 32'd0) begin
      for (int k = 1; k <= 32; k++) begin
        int c;
        c = (last_grant + k) % 32;
        if (ctx_ready[c] && !grant_valid) begin
          grant_valid   <= 1'b1;
          grant_context <= 5'(c);
          last_grant    <= c;
          engine_busy   <= 1'b1;
          engine_timer  <= 0;
          break;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Busy rule
  // ---------------------------------------------------------------------------
  logic [31:0] window_open;
  logic [31:0] decode_open;

  always @(posedge clk) begin
    if (rst_n) begin
      if ($countones(slots_busy) != $countones(active)) begin
        fail("busy slots and active contexts differ in number");
      end
      for (int c = 0; c < 32; c++) begin
        if ((window_open[c] || decode_open[c]) && ctx_ready[c]) begin
          fail($sformatf("context %0d ready while its window is open", c));
        end
      end
      if (grant_valid && (window_open[grant_context] || decode_open[grant_context])) begin
        fail($sformatf("grant for context %0d while busy", grant_context));
      end
      if ((ctx_ready >> (4 * CHANNELS)) != 32'd0) begin
        fail($sformatf("context ready on a channel not built: %h", ctx_ready));
      end
      if (win_start) begin
        window_open[win_context] = 1'b1;
      end
      if (res_valid) begin
        window_open[res_context] = 1'b0;
      end
      if (dec_req) begin
        decode_open[dec_context] = 1'b1;
      end
      if (dec_done) begin
        decode_open[dec_context] = 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Soft values written by the demapper
  // ---------------------------------------------------------------------------
  function automatic logic [5:0] expected_llr(input int max0, input int max1, input int peak);
    int msb = 0;
    int shift;
    int value;
    for (int i = 0; i < 17; i++) begin
      if (peak & (1 << i)) msb = i;
    end
    shift = (msb > 4) ? msb - 4 : 0;
    value = (max0 - max1) >>> shift;
    if (value > 31) value = 31;
    if (value < -31) value = -31;
    return 6'(value);
  endfunction

  logic [59:0] soft_expected;
  int          soft_writes = 0;
  int          soft_checked = 0;

  always @(posedge clk) begin
    if (rst_n && soft_wr_req) begin
      soft_expected = '0;
      for (int b = 0; b < 10; b++) begin
        if (b < int'(res_sf)) begin
          soft_expected[6*b +: 6] = expected_llr(int'(res_max0[17*b +: 17]), int'(res_max1[17*b +: 17]), int'(res_peak_mag));
        end
      end
      soft_writes = 0;
    end
    if (rst_n && u_demapper.ram_men && u_demapper.ram_wen) begin
      logic [31:0] expected_word;
      expected_word = {2'b00, soft_writes == 0 ? soft_expected[29:0] : soft_expected[59:30]};
      if (u_demapper.ram_din != expected_word || u_demapper.ram_addr != (soft_wr_addr | 8'(soft_writes))) begin
        fail($sformatf("soft word %h at %h, expected %h", u_demapper.ram_din, u_demapper.ram_addr, expected_word));
      end
      soft_writes = soft_writes + 1;
      soft_checked = soft_checked + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Readback requests
  // ---------------------------------------------------------------------------
  // A readback can also be lined up with an aborted packet's status record,
  // which the decoder offers in the cycle after its request.
  logic        manual_valid = 1'b0;
  logic [7:0]  manual_addr = 8'd0;
  logic [31:0] manual_data = 32'd0;
  bit          align_readback = 1'b0;
  logic        aligned_valid = 1'b0;

  always @(posedge clk) begin
    aligned_valid <= align_readback && dec_req && dec_abort;
  end

  assign rb_valid = manual_valid || aligned_valid;
  assign rb_addr  = aligned_valid ? 8'h14 : manual_addr;
  assign rb_data  = aligned_valid ? 32'h0000_0021 : manual_data;

  // ---------------------------------------------------------------------------
  // Record FIFO and record parser
  // ---------------------------------------------------------------------------
  int   fifo_level = 0;
  int   forced_free = -1;
  bit   host_reads = 1'b1;
  logic [7:0] record_buffer [RECORD_BYTES];
  int   record_fill = 0;
  int   record_need = 1;

  record_t     received [32][$];
  logic [47:0] readbacks [$];

  assign rec_free = (forced_free >= 0) ? 7'(forced_free) : 7'(64 - fifo_level);

  always @(posedge clk) begin
    int level;
    level = fifo_level;
    if (rst_n && rec_wr_en) begin
      if (forced_free < 0 && level >= 64) begin
        fail("record FIFO overflow");
      end
      level++;
      record_buffer[record_fill] = rec_wr_data;
      record_fill++;
      if (record_fill == 1) begin
        case (rec_wr_data)
          RECORD_STATUS:   record_need = 9;
          RECORD_READBACK: record_need = 6;
          RECORD_BLOCK:    record_need = 6;
          default: begin
            fail($sformatf("record type %h", rec_wr_data));
            record_fill = 0;
          end
        endcase
      end else if (record_fill == 4 && record_buffer[0] == RECORD_BLOCK) begin
        record_need = 6 + (int'(rec_wr_data) + 1) / 2;
      end
      if (record_fill > 0 && record_fill == record_need) begin
        record_t packed_record;
        packed_record = '0;
        for (int k = 0; k < record_fill; k++) begin
          packed_record[8*RECORD_BYTES - 1 - 8*k -: 8] = record_buffer[k];
        end
        if (record_buffer[0] == RECORD_READBACK) begin
          readbacks.push_back(packed_record[8*RECORD_BYTES - 1 -: 48]);
        end else begin
          received[record_buffer[1][4:0]].push_back(packed_record);
        end
        record_fill = 0;
        record_need = 1;
      end
    end
    if (host_reads && level > 0) begin
      level--;
    end
    fifo_level <= level;
  end

  // ---------------------------------------------------------------------------
  // Expected records
  // ---------------------------------------------------------------------------
  record_t     expected [32][$];
  int          expected_length [32][$];
  int          record_number [32];
  logic [31:0] packet_stamp [32];
  int          packet_windows [32];
  int          active_packet [32];
  bit          packet_aborted [32];

  // Soft values of each window of the current packet, header first
  logic signed [5:0] window_llr [32][MAX_SYMBOLS][10];

  // Sum of the winning metric over all SF codewords, padding included
  function automatic logic [15:0] block_quality(input int context_id, input int block, input int sf, input int cr);
    int n = 4 + cr;
    int total = 0;
    for (int c = 0; c < sf; c++) begin
      int best = 0;
      for (int nibble = 0; nibble < 16; nibble++) begin
        logic [7:0] word = codeword(4'(nibble), cr);
        int score = 0;
        for (int j = 0; j < n; j++) begin
          int llr = int'(window_llr[context_id][8 + block * n + j][(c - j + sf) % sf]);
          score += word[j] ? -llr : llr;
        end
        if (nibble == 0 || score > best) begin
          best = score;
        end
      end
      total += best;
    end
    return 16'(total);
  endfunction

  task automatic expect_record(input int context_id, input record_t bytes, input int length);
    bytes[71:64] = 8'(record_number[context_id]);
    record_number[context_id] = (record_number[context_id] + 1) % 256;
    expected[context_id].push_back(bytes);
    expected_length[context_id].push_back(length);
  endtask

  task automatic expect_packet(input int context_id);
    int p = active_packet[context_id];
    int sf = packet_sf[p];
    int n = 4 + packet_cr[p];
    int blocks = (packet_nibbles[p] + sf - 1) / sf;
    int done_blocks = blocks;
    logic [7:0] flags;
    logic [7:0] context_byte = 8'(context_id);
    logic [7:0] length = 8'(packet_length[p]);

    if (packet_bad_header[p]) begin
      flags  = 8'h00;
      length = 8'd0;
    end else if (packet_aborted[context_id]) begin
      if (packet_windows[context_id] < 8) begin
        flags  = 8'h08;
        length = 8'd0;
      end else begin
        flags = {1'b0, 3'(packet_cr[p]), 1'b1, 1'b0, packet_crc_on[p], 1'b1};
      end
      done_blocks = (packet_windows[context_id] < 8) ? 0 : (packet_windows[context_id] - 8) / n;
    end else begin
      flags = {1'b0, 3'(packet_cr[p]), 1'b0, packet_crc_on[p] && !packet_bad_crc[p], packet_crc_on[p], 1'b1};
    end

    if (!packet_bad_header[p]) begin
      for (int b = 0; b < done_blocks; b++) begin
        record_t bytes = '0;
        int count = (packet_nibbles[p] - b * sf < sf) ? packet_nibbles[p] - b * sf : sf;
        bytes[87:64] = {RECORD_BLOCK, context_byte, 8'd0};
        bytes[63:56] = 8'(count);
        bytes[55:40] = block_quality(context_id, b, sf, packet_cr[p]);
        for (int k = 0; k < count; k++) begin
          bytes[39 - 8*(k/2) - 4*(1 - k%2) -: 4] = packet_stream[p][b * sf + k];
        end
        expect_record(context_id, bytes, 6 + (count + 1) / 2);
      end
    end
    expect_record(context_id, {RECORD_STATUS, context_byte, 8'd0, flags, length, packet_stamp[context_id], 16'd0}, 9);
  endtask

  logic [31:0] active_before;
  logic [31:0] stamp_before;

  always @(posedge clk) begin
    if (rst_n) begin
      for (int c = 0; c < 32; c++) begin
        if (active[c] && !active_before[c]) begin
          packet_stamp[c]   <= stamp_before;
          packet_windows[c] <= 0;
          packet_aborted[c] <= 1'b0;
          active_packet[c]  <= result_packet[c];
        end
        if (!active[c] && active_before[c]) begin
          expect_packet(c);
        end
      end
      if (res_valid && active[res_context]) begin
        packet_windows[res_context] <= packet_windows[res_context] + 1;
        if (packet_windows[res_context] < MAX_SYMBOLS) begin
          for (int b = 0; b < 10; b++) begin
            window_llr[res_context][packet_windows[res_context]][b] =
              expected_llr(int'(res_max0[17*b +: 17]), int'(res_max1[17*b +: 17]), int'(res_peak_mag));
          end
        end
      end
      if (ev_lost && active[win_context]) begin
        packet_aborted[win_context] <= 1'b1;
      end
    end
    active_before <= active;
    stamp_before  <= timestamp;
  end

  int records_compared = 0;

  // Compare what arrived with what was expected, matching by sequence number
  task automatic check_records(input string phase, input int free_limit, output int decoder_drops);
    decoder_drops = 0;
    for (int c = 0; c < 32; c++) begin
      while (expected[c].size() > 0) begin
        record_t want = expected[c].pop_front();
        int length = expected_length[c].pop_front();
        bit must_drop = (free_limit >= 0) && (length > free_limit);
        if (received[c].size() > 0 && received[c][0][71:64] == want[71:64]) begin
          record_t got = received[c].pop_front();
          record_t mask = ~record_t'(0) << (8 * (RECORD_BYTES - length));
          records_compared++;
          if ((got & mask) != (want & mask)) begin
            fail($sformatf("%s: context %0d record %h, expected %h", phase, c, got, want));
          end
          if (must_drop) begin
            fail($sformatf("%s: context %0d record of %0d bytes accepted", phase, c, length));
          end
        end else begin
          decoder_drops++;
          if (!must_drop) begin
            fail($sformatf("%s: context %0d record %h missing", phase, c, want));
          end
        end
      end
      if (received[c].size() != 0) begin
        fail($sformatf("%s: context %0d has %0d unexpected records, first %h", phase, c, received[c].size(), received[c][0]));
        received[c].delete();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Phase helpers
  // ---------------------------------------------------------------------------
  // Stimulus changes land 1 ns after the edge to stay clear of it
  task automatic wait_cycles(input int count);
    repeat (count) @(posedge clk);
    #1;
  endtask

  task automatic wait_quiet(input int limit);
    int idle = 0;
    int waited = 0;
    while (idle < 600 && waited < limit) begin
      @(posedge clk);
      waited++;
      idle = (active == 32'd0 && decode_open == 32'd0) ? idle + 1 : 0;
    end
    if (waited >= limit) begin
      fail("time-out waiting for packets to end");
    end
  endtask

  task automatic enable_contexts(input logic [7:0] channels, input logic [3:0] sfs, input int period);
    cfg_channel_enable = channels;
    cfg_sf_enable      = sfs;
    sample_period      = period;
  endtask

  int events_before [6];

  task automatic mark_events();
    events_before[0] = count_status;
    events_before[1] = count_crc_error;
    events_before[2] = count_header_error;
    events_before[3] = count_dropped;
    events_before[4] = count_refused;
    events_before[5] = count_lost;
  endtask

  task automatic check_events(input string phase, input int status, input int crc_error, input int header_error,
                              input int dropped, input int refused, input int lost);
    int got [6];
    int want [6];
    got[0] = count_status - events_before[0];
    got[1] = count_crc_error - events_before[1];
    got[2] = count_header_error - events_before[2];
    got[3] = count_dropped - events_before[3];
    got[4] = count_refused - events_before[4];
    got[5] = count_lost - events_before[5];
    want = '{status, crc_error, header_error, dropped, refused, lost};
    for (int k = 0; k < 6; k++) begin
      if (want[k] >= 0 && got[k] != want[k]) begin
        fail($sformatf("%s: event %0d counted %0d, expected %0d", phase, k, got[k], want[k]));
      end
    end
  endtask

  task automatic readback(input logic [7:0] address, input logic [31:0] value);
    @(posedge clk);
    manual_valid <= 1'b1;
    manual_addr  <= address;
    manual_data  <= value;
    @(posedge clk);
    manual_valid <= 1'b0;
  endtask

  // ---------------------------------------------------------------------------
  // Test sequence
  // ---------------------------------------------------------------------------
  int drops;
  int now;
  logic [31:0] in_flight;

  initial begin
    for (int c = 0; c < 32; c++) begin
      next_start[c]     = 16'd0;
      windows[c]        = 0;
      record_number[c]       = 0;
      window_open[c]    = 1'b0;
      decode_open[c]    = 1'b0;
      result_packet[c]  = -1;
    end
    // Enough samples at reset for a first window at once
    for (int ch = 0; ch < 8; ch++) begin
      sample_total[ch] = 200;
    end
    cfg_run = 1'b1;
    enable_contexts(8'h01, 4'b0001, 20);

    // Context memory clear holds every context off for 64 cycles
    wait_cycles(5);
    rst_n = 1'b1;
    wait_cycles(62);
    if (ctx_ready != 32'd0) fail("context ready during the memory clear");
    wait_cycles(40);
    if (ctx_ready != 32'd1) fail("context not ready after the memory clear");
    samples_run = 1'b1;

    // Readback records
    readback(8'h12, 32'hCAFE_0012);
    wait_cycles(20);
    // Eight readbacks in consecutive cycles, as register frames leave a full
    // sample FIFO after clk was stopped. The record FIFO has room for all of
    // them, so every one is queued and none is dropped.
    for (int k = 0; k < 8; k++) begin
      @(posedge clk);
      manual_valid <= 1'b1;
      manual_addr  <= 8'(k + 1);
      manual_data  <= {16'(k + 1) * 16'h1111, 16'(k + 1) * 16'h2222};
    end
    @(posedge clk);
    manual_valid <= 1'b0;
    wait_cycles(80);
    if (readbacks.size() != 9 || readbacks[0] != {RECORD_READBACK, 8'h12, 32'hCAFE_0012}) begin
      fail($sformatf("readback records: %0d received, expected 9", readbacks.size()));
    end
    for (int k = 1; k < readbacks.size() && k < 9; k++) begin
      if (readbacks[k] != {RECORD_READBACK, 8'(k), 16'(k) * 16'h1111, 16'(k) * 16'h2222}) begin
        fail($sformatf("readback record %0d is %h", k, readbacks[k]));
      end
    end
    if (count_dropped != 0) fail("readback dropped with room in the record FIFO");
    readbacks.delete();

    // SF7, every coding rate, one context
    mark_events();
    schedule_run = 1'b1;
    now = sample_total[0];
    add_packet(0, now + 1000 + 37, 1, 1'b1, 5, 1, 1'b0, 1'b0);
    add_packet(0, now + 1000 + 37 + 128 * 40, 2, 1'b0, 3, 2, 1'b0, 1'b0);
    add_packet(0, now + 1000 + 37 + 128 * 70, 3, 1'b1, 9, 3, 1'b0, 1'b0);
    add_packet(0, now + 1000 + 37 + 128 * 130, 4, 1'b1, 2, 4, 1'b0, 1'b0);
    add_packet(0, now + 1000 + 37 + 128 * 170, 2, 1'b0, 0, 5, 1'b0, 1'b0);
    add_packet(0, now + 1000 + 100 + 128 * 190, 4, 1'b1, 4, 6, 1'b0, 1'b1);
    add_packet(0, now + 1000 + 37 + 128 * 230, 3, 1'b1, 4, 7, 1'b1, 1'b0);
    wait_cycles(20 * (1000 + 128 * 260) / 4);
    wait_quiet(200000);
    check_records("sf7", -1, drops);
    check_events("sf7", 7, 1, 1, 0, 0, 0);

    // SF10, every coding rate
    mark_events();
    enable_contexts(8'h02, 4'b1000, 4);
    now = sample_total[1];
    add_packet(7, now + 3000 + 311, 1, 1'b1, 6, 11, 1'b0, 1'b0);
    add_packet(7, now + 3000 + 311 + 1024 * 36, 2, 1'b1, 1, 12, 1'b0, 1'b0);
    add_packet(7, now + 3000 + 900 + 1024 * 64, 3, 1'b0, 7, 13, 1'b0, 1'b0);
    add_packet(7, now + 3000 + 311 + 1024 * 100, 4, 1'b1, 3, 14, 1'b0, 1'b0);
    wait_cycles(4 * (3000 + 1024 * 130) / 4);
    wait_quiet(200000);
    check_records("sf10", -1, drops);
    check_events("sf10", 4, 0, 0, 0, 0, -1);

    // Drop rule with little free space. Of the 10-byte and 8-byte block
    // records only the second fits, and the 9-byte status record is dropped.
    // The status record is never given exactly enough room here, because the
    // bytes of the block record before it may still be on their way in.
    mark_events();
    enable_contexts(8'h01, 4'b0001, 20);
    forced_free = 8;
    now = sample_total[0];
    add_packet(0, now + 1000 + 5, 4, 1'b1, 3, 21, 1'b0, 1'b0);
    wait_cycles(20 * (1000 + 128 * 40) / 4);
    wait_quiet(200000);
    readback(8'h05, 32'h0000_0034);
    wait_cycles(20);
    forced_free = 5;
    readback(8'h06, 32'h0000_0006);
    wait_cycles(20);
    forced_free = 6;
    readback(8'h07, 32'h0000_0007);
    wait_cycles(20);
    check_records("drop", 8, drops);
    if (drops != 2) fail($sformatf("drop: %0d decoder records dropped, expected 2", drops));
    if (readbacks.size() != 2) fail("drop: readback acceptance");
    readbacks.delete();
    check_events("drop", 1, 0, 0, 3, 0, -1);

    // A 7-byte block record fits exactly, and the status record is dropped
    forced_free = 7;
    mark_events();
    now = sample_total[0];
    add_packet(0, now + 1000 + 5, 1, 1'b0, 1, 22, 1'b0, 1'b0);
    wait_cycles(20 * (1000 + 128 * 30) / 4);
    wait_quiet(200000);
    check_records("drop small", 7, drops);
    check_events("drop small", 1, 0, 0, 1, 0, -1);
    forced_free = -1;

    // Stale window aborts a packet. A readback offered in the same cycle as
    // the status record finds room for the status record alone.
    mark_events();
    now = sample_total[0];
    add_packet(0, now + 1000 + 64, 1, 1'b1, 20, 31, 1'b0, 1'b0);
    wait(active[0]);
    wait(packet_windows[0] == 8 + 5 + 2);
    #1;
    schedule_run = 1'b0;
    check_lost   = 1'b1;
    wait_cycles(ENGINE_LATENCY + 100);
    forced_free = 12;
    now = sample_total[0];
    wait(sample_total[0] >= now + 2100);
    #1;
    schedule_run = 1'b1;
    align_readback = 1'b1;
    wait_quiet(100000);
    align_readback = 1'b0;
    forced_free = -1;
    check_lost = 1'b0;
    check_records("stale", 12, drops);
    check_events("stale", 1, 0, 0, 1, 0, 1);
    if (readbacks.size() != 0) fail("stale: readback accepted beside the status record");

    // A window 1,984 samples behind still runs, one at 1,985 is stale
    mark_events();
    schedule_run = 1'b0;
    samples_run  = 1'b0;
    wait_cycles(2 * ENGINE_LATENCY);
    sample_total[0] = absolute_start(0, next_start[0]) + 1984;
    schedule_run = 1'b1;
    wait(win_start || ev_lost);
    #1;
    schedule_run = 1'b0;
    check_events("stale limit", 0, 0, 0, 0, 0, 0);
    wait_cycles(2 * ENGINE_LATENCY);
    sample_total[0] = absolute_start(0, next_start[0]) + 1985;
    check_lost   = 1'b1;
    schedule_run = 1'b1;
    wait(win_start || ev_lost);
    wait_cycles(2);
    check_lost  = 1'b0;
    samples_run = 1'b1;
    check_events("stale limit", 0, 0, 0, 0, 0, 1);

    // Ten preamble windows while waiting for sync return the context to
    // search. The packets start 40 samples after a window start, so the
    // correction skips no symbol and 13 preamble symbols leave nine windows.
    mark_events();
    now = absolute_start(0, next_start[0]);
    add_packet(0, now + 128 * 12 + 40, 2, 1'b1, 3, 35, 1'b0, 1'b0, 13);
    add_packet(0, now + 128 * 60 + 40, 2, 1'b1, 3, 36, 1'b0, 1'b0, 14);
    wait_cycles(20 * 128 * 90 / 4);
    wait_quiet(100000);
    check_records("sync limit", -1, drops);
    check_events("sync limit", 1, 0, 0, 0, 0, 0);

    // Equal scores decode to the lowest nibble, and a wrong CRC low byte
    // is flagged
    mark_events();
    now = absolute_start(0, next_start[0]);
    add_packet(0, now + 128 * 10 + 50, 2, 1'b0, 3, 37, 1'b0, 1'b0, 8, 1'b1);
    add_packet(0, now + 128 * 40 + 50, 3, 1'b1, 6, 41, 1'b0, 1'b1);
    wait_cycles(20 * 128 * 80 / 4);
    wait_quiet(100000);
    check_records("equal scores", -1, drops);
    check_events("equal scores", 2, 1, 0, 0, 0, 0);

    // A header with a good check but coding rate 0 or 5 is a header error
    mark_events();
    now = absolute_start(0, next_start[0]);
    add_packet(0, now + 128 * 10 + 70, 0, 1'b1, 3, 38, 1'b0, 1'b0);
    add_packet(0, now + 128 * 40 + 70, 5, 1'b0, 9, 39, 1'b0, 1'b0);
    wait_cycles(20 * 128 * 70 / 4);
    wait_quiet(100000);
    check_records("coding rate", -1, drops);
    check_events("coding rate", 2, 0, 2, 0, 0, 0);

    // Seventeen packets for sixteen slots
    // Starts count in each channel's own samples, because the stale-window
    // steps above moved channel 0 about 2,000 samples ahead of the others.
    // Below eight channels some packets fall on SF9 contexts, and these start
    // 1,500 samples early so that their second sync symbol still comes before
    // the seventeenth packet's.
    mark_events();
    enable_contexts(8'hFF, 4'b0111, 240);
    in_flight = 32'd0;
    for (int k = 0; k < 16; k++) begin
      int channel;
      int sf_index;
      int lead;
      channel  = k % CHANNELS;
      sf_index = k / CHANNELS;
      lead     = (sf_index == 2) ? 1500 : 0;
      in_flight[channel * 4 + sf_index] = 1'b1;
      add_packet(channel * 4 + sf_index, sample_total[channel] + 3000 + 97 * k - lead, 1 + k % 4, k % 2 == 0,
                 20 + k % 5, 40 + k, 1'b0, 1'b0);
    end
    add_packet((16 % CHANNELS) * 4 + 16 / CHANNELS, sample_total[16 % CHANNELS] + 3000 + 700, 2, 1'b1, 4, 60,
               1'b0, 1'b0);
    wait(ev_refused);
    #1;
    if (slots_busy != 16'hFFFF) fail("refusal while a slot is free");
    if (active != in_flight) fail($sformatf("contexts %h active at the refusal, expected %h", active, in_flight));
    if (active[dec_context]) fail("refused context holds a packet");
    $display("context %0d refused at cycle %0d", dec_context, cycle);
    wait_quiet(3000000);
    check_records("slots", -1, drops);
    check_events("slots", 16, -1, 0, 0, 1, -1);

    // A slot is allocated again after the packets end
    mark_events();
    enable_contexts(8'h01, 4'b0100, 12);
    now = sample_total[0];
    add_packet(2, now + 1000 + 200, 3, 1'b1, 5, 70, 1'b0, 1'b0);
    wait_cycles(12 * (1000 + 512 * 40) / 4);
    wait_quiet(400000);
    check_records("reuse", -1, drops);
    check_events("reuse", 1, 0, 0, 0, 0, -1);

    if (soft_checked == 0) fail("no soft values were checked");
    $display("records %0d, soft words %0d, status %0d, header errors %0d, CRC errors %0d, drops %0d, refused %0d, lost %0d",
             records_compared, soft_checked, count_status, count_header_error, count_crc_error, count_dropped,
             count_refused, count_lost);
    if (errors == 0) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors", errors);
      $fatal(1);
    end
    $finish;
  end

  // Watchdog
  initial begin
    #(8.695 * 12000000);
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
