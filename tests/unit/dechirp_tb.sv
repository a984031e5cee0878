// ============================================================================
// dechirp_tb.sv
// Unit testbench for the dechirp against its arithmetic
// ============================================================================

`timescale 1ns / 1ps

module dechirp_tb;
  import demod_pkg::*;

  localparam int FIRST_WORD_LIMIT = 32;
  localparam int WATCHDOG_CYCLES  = 200000;

  logic                   clk = 1'b0;
  logic                   rst_n = 1'b0;
  logic                   win_start = 1'b0;
  logic [2:0]             win_channel = '0;
  logic [3:0]             win_sf = 4'd7;
  logic [15:0]            win_first = '0;
  logic [19:0]            win_freq = '0;
  logic [CHANNELS-1:0]    buf_rd_en;
  logic [8:0]             buf_rd_addr;
  logic [CHANNELS*64-1:0] buf_rd_data;
  logic                   load_valid;
  logic [8:0]             load_addr;
  logic [63:0]            load_data;
  logic                   load_last;

  always #4.3475 clk = ~clk;

  dechirp dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (1'b0),
    .win_start   (win_start),
    .win_channel (win_channel),
    .win_sf      (win_sf),
    .win_first   (win_first),
    .win_freq    (win_freq),
    .buf_rd_en   (buf_rd_en),
    .buf_rd_addr (buf_rd_addr),
    .buf_rd_data (buf_rd_data),
    .load_valid  (load_valid),
    .load_addr   (load_addr),
    .load_data   (load_data),
    .load_last   (load_last)
  );

  // ---------------------------------------------------------------------------
  // Sample buffers
  // ---------------------------------------------------------------------------
  // Same timing as the wrapper: the macro latches a word on the read edge,
  // the pin register follows one cycle later and holds until the next read.
  logic [63:0] memory [CHANNELS][512];
  logic [63:0] macro_out [CHANNELS];
  logic [63:0] pin_out [CHANNELS];

  for (genvar c = 0; c < CHANNELS; c++) begin : g_buffer
    always_ff @(posedge clk) begin
      if (buf_rd_en[c]) begin
        macro_out[c] <= memory[c][buf_rd_addr];
      end
      pin_out[c] <= macro_out[c];
    end
    assign buf_rd_data[64 * c +: 64] = pin_out[c];
  end

  // ---------------------------------------------------------------------------
  // Reference arithmetic
  // ---------------------------------------------------------------------------
  int arctangent [12] = '{8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5};

  function automatic int chirp_phase(int n, int sf, int freq);
    longint value;
    value = longint'(n) * longint'(n) * (longint'(1) << (19 - sf))
          - longint'(n) * (longint'(1) << 19)
          + longint'(freq) * longint'(n);
    return int'(value & 64'hFFFFF);
  endfunction

  function automatic void rotate(int theta, output int cosine, output int sine);
    int angle;
    int quadrant;
    int x;
    int y;
    int z;
    int d;
    int x_next;
    angle    = theta >> 6;
    quadrant = (angle >> 12) & 3;
    z        = (angle & 4095) << 2;
    x        = 1244;
    y        = 0;
    for (int i = 0; i < 12; i++) begin
      d      = (z >= 0) ? 1 : -1;
      x_next = x - d * (y >>> i);
      y      = y + d * (x >>> i);
      x      = x_next;
      z      = z - d * arctangent[i];
    end
    case (quadrant)
      0: begin cosine = x;  sine = y;  end
      1: begin cosine = -y; sine = x;  end
      2: begin cosine = -x; sine = -y; end
      default: begin cosine = y; sine = -x; end
    endcase
  endfunction

  function automatic logic [31:0] dechirp_point(int channel, int sf, int freq, int first, int n);
    int          sample_index;
    logic [63:0] word;
    int          i_value;
    int          q_value;
    int          cosine;
    int          sine;
    int          re;
    int          im;
    sample_index = first + n;
    word         = memory[channel][(sample_index >> 2) & 511];
    i_value      = int'($signed(word[16 * (sample_index & 3) +: 8]));
    q_value      = int'($signed(word[16 * (sample_index & 3) + 8 +: 8]));
    rotate(chirp_phase(n, sf, freq), cosine, sine);
    re = (i_value * cosine + q_value * sine + 16) >>> 5;
    im = (q_value * cosine - i_value * sine + 16) >>> 5;
    if (re < -16384 || re > 16384 || im < -16384 || im > 16384) begin
      $error("point %0d out of range: %0d %0d", n, re, im);
    end
    return {im[15:0], re[15:0]};
  endfunction

  // ---------------------------------------------------------------------------
  // Window under test
  // ---------------------------------------------------------------------------
  int cycle = 0;
  int errors = 0;
  int windows_done = 0;

  bit window_open = 1'b0;
  int window_channel;
  int window_sf;
  int window_freq;
  int window_first;
  int window_half;
  int window_start_cycle;
  int words_seen;
  int reads_seen;
  int reads_expected;
  int first_word_worst = 0;
  bit in_load = 1'b0;

  always_ff @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Load port checks
  // ---------------------------------------------------------------------------
  always @(posedge clk) begin
    if (!rst_n) begin
      in_load = 1'b0;
    end else if (load_valid) begin
      logic [63:0] expected;
      if (!window_open) begin
        errors++;
        $display("ERROR cycle %0d: load word with no window open", cycle);
      end else begin
        expected = {dechirp_point(window_channel, window_sf, window_freq, window_first, words_seen + window_half),
                    dechirp_point(window_channel, window_sf, window_freq, window_first, words_seen)};
        if (words_seen == 0) begin
          if (cycle - window_start_cycle > FIRST_WORD_LIMIT) begin
            errors++;
            $display("ERROR cycle %0d: first word %0d cycles after win_start", cycle, cycle - window_start_cycle);
          end
          if (cycle - window_start_cycle > first_word_worst) begin
            first_word_worst = cycle - window_start_cycle;
          end
        end else if (!in_load) begin
          errors++;
          $display("ERROR cycle %0d: gap before word %0d", cycle, words_seen);
        end
        if (load_addr != 9'(words_seen)) begin
          errors++;
          $display("ERROR cycle %0d: load_addr %0d, expected %0d", cycle, load_addr, words_seen);
        end
        if (load_data !== expected) begin
          errors++;
          $display("ERROR cycle %0d: word %0d is %h, expected %h (sf %0d, first %0d, freq %0d)",
                   cycle, words_seen, load_data, expected, window_sf, window_first, window_freq);
        end
        if (load_last != (words_seen == window_half - 1)) begin
          errors++;
          $display("ERROR cycle %0d: load_last %0b at word %0d", cycle, load_last, words_seen);
        end
        words_seen++;
        in_load = 1'b1;
        if (load_last) begin
          in_load = 1'b0;
          window_open = 1'b0;
          windows_done++;
          if (reads_seen != reads_expected) begin
            errors++;
            $display("ERROR cycle %0d: %0d buffer reads, expected %0d", cycle, reads_seen, reads_expected);
          end
        end
      end
    end else if (in_load) begin
      errors++;
      in_load = 1'b0;
      $display("ERROR cycle %0d: gap after word %0d", cycle, words_seen);
    end
    if (rst_n && load_last && !load_valid) begin
      errors++;
      $display("ERROR cycle %0d: load_last without load_valid", cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Buffer read checks
  // ---------------------------------------------------------------------------
  // Every read must fall on a word of the window, at most two reads may
  // reach a buffer in any four cycles, and only one buffer is read at a time.
  logic [3:0] read_history [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      read_history[c] = '0;
    end
  end

  function automatic bit word_in_window(int address);
    int first_word;
    int last_word;
    first_word = window_first >> 2;
    last_word  = (window_first + 2 * window_half - 1) >> 2;
    for (int word = first_word; word <= last_word; word++) begin
      if ((word & 511) == address) begin
        return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  always @(posedge clk) begin
    // The reset has acted from the first edge on
    if (cycle > 0 && $isunknown({buf_rd_en, buf_rd_addr, load_valid, load_addr, load_last})) begin
      errors++;
      $display("ERROR cycle %0d: control output unknown", cycle);
    end
    if (rst_n) begin
      if (!$onehot0(buf_rd_en)) begin
        errors++;
        $display("ERROR cycle %0d: buf_rd_en %b is not one-hot", cycle, buf_rd_en);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        read_history[c] = {read_history[c][2:0], buf_rd_en[c]};
        if ($countones(read_history[c]) > 2) begin
          errors++;
          $display("ERROR cycle %0d: buffer %0d read %0d times in four cycles", cycle, c, $countones(read_history[c]));
        end
      end
      if (buf_rd_en != '0) begin
        reads_seen++;
        if (!window_open || buf_rd_en != CHANNELS'(1 << window_channel)) begin
          errors++;
          $display("ERROR cycle %0d: read of buffers %b outside the window's channel", cycle, buf_rd_en);
        end else if (!word_in_window(int'(buf_rd_addr))) begin
          errors++;
          $display("ERROR cycle %0d: read of word %0d outside the window", cycle, buf_rd_addr);
        end
      end
    end else begin
      for (int c = 0; c < CHANNELS; c++) begin
        read_history[c] = '0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Stimulus
  // ---------------------------------------------------------------------------
  // Called just after a clock edge, it starts the window in that cycle.
  task automatic start_window(int channel, int sf, int first, int freq);
    win_start          = 1'b1;
    win_channel        = 3'(channel);
    win_sf             = 4'(sf);
    win_first          = 16'(first);
    win_freq           = 20'(freq);
    window_open        = 1'b1;
    window_channel     = channel;
    window_sf          = sf;
    window_freq        = freq;
    window_first       = first;
    window_half        = 1 << (sf - 1);
    window_start_cycle = cycle;
    words_seen         = 0;
    reads_seen         = 0;
    reads_expected     = 2 * ((((first & 3) + window_half - 1) >> 2) + 1);
    @(posedge clk);
    #1;
    win_start   = 1'b0;
    win_channel = 3'($urandom);
    win_sf      = 4'($urandom);
    win_first   = 16'($urandom);
    win_freq    = 20'($urandom);
  endtask

  task automatic wait_window_end(int limit);
    int waited = 0;
    while (window_open && waited < limit) begin
      @(posedge clk);
      waited++;
    end
    if (window_open) begin
      errors++;
      window_open = 1'b0;
      $display("ERROR cycle %0d: window did not finish", cycle);
    end
  endtask

  task automatic run_window(int channel, int sf, int first, int freq, int gap);
    @(posedge clk);
    #1;
    start_window(channel, sf, first, freq);
    wait_window_end(2000);
    repeat (gap) @(posedge clk);
  endtask

  // The next window starts in the cycle after load_last, as soon as the
  // transform can take it.
  task automatic chain_window(int channel, int sf, int first, int freq);
    do begin
      @(negedge clk);
    end while (!(load_valid && load_last));
    @(posedge clk);
    #1;
    start_window(channel, sf, first, freq);
  endtask

  function automatic int signed_freq(logic [19:0] value);
    return int'($signed(value));
  endfunction

  initial begin
    int first;
    int freq;

    // Buffer contents, with full-scale samples in channel 5
    for (int c = 0; c < CHANNELS; c++) begin
      for (int w = 0; w < 512; w++) begin
        memory[c][w] = {$urandom, $urandom};
        if (c == 5) begin
          memory[c][w] = (w % 2 == 0) ? {4{8'h80, 8'h80}} : {4{8'h7F, 8'h80}};
        end
      end
    end

    repeat (3) @(posedge clk);
    #1;
    rst_n = 1'b1;
    repeat (2) @(posedge clk);

    // Every SF and every start offset, back to back where gap is 0
    for (int sf = 7; sf <= 10; sf++) begin
      for (int offset = 0; offset < 4; offset++) begin
        first = int'($urandom_range(0, 16383)) * 4 + offset;
        freq  = signed_freq(20'($urandom));
        run_window(int'($urandom_range(0, CHANNELS - 1)), sf, first, freq, offset);
      end
    end

    // Phase step extremes, full-scale samples and address wrap
    run_window(5, 10, 65535, signed_freq(20'h7FFFF), 3);
    run_window(5, 9, 2047 - 3, signed_freq(20'h80000), 0);
    run_window(5, 8, 4 * 511 + 2, 1, 7);
    run_window(0, 7, 65533, -1, 1);
    run_window(CHANNELS - 1, 10, 4 * 300 + 1, signed_freq(20'h12345), 0);

    // Windows that follow load_last at once
    @(posedge clk);
    #1;
    start_window(1, 7, 4097, 90001);
    chain_window(CHANNELS - 2, 10, 30001, -90001);
    chain_window(4, 8, 511, signed_freq(20'hFFFFF));
    chain_window(1, 7, 2, 524287);
    wait_window_end(2000);

    // Reset in the middle of a window, then a window in the first cycle after
    @(posedge clk);
    #1;
    start_window(3, 9, 1001, 777);
    repeat (150) @(posedge clk);
    #1;
    rst_n = 1'b0;
    window_open = 1'b0;
    repeat (4) begin
      @(posedge clk);
      #1;
      if (load_valid || load_last || buf_rd_en != '0) begin
        errors++;
        $display("ERROR cycle %0d: outputs active during reset", cycle);
      end
    end
    @(posedge clk);
    #1;
    rst_n = 1'b1;
    start_window(2, 8, 3070, -4242);
    wait_window_end(2000);
    repeat (40) @(posedge clk);

    // Idle after the last window
    if (load_valid || buf_rd_en != '0) begin
      errors++;
      $display("ERROR cycle %0d: activity with no window", cycle);
    end

    $display("windows %0d, worst first word %0d cycles", windows_done, first_word_worst);
    if (errors == 0 && windows_done == 26) begin
      $display("UNIT PASS");
    end else begin
      $display("UNIT FAIL: %0d errors, %0d windows", errors, windows_done);
      $fatal(1);
    end
    $finish;
  end

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------
  initial begin
    repeat (WATCHDOG_CYCLES) @(posedge clk);
    $display("UNIT FAIL: watchdog");
    $fatal(1);
  end

endmodule
