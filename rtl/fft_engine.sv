// ============================================================================
// fft_engine.sv
// Radix-2 transform engine on a ping-pong buffer pair
// ============================================================================

module fft_engine
  import demod_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         test_mode,
  input  logic         scan_en,

  input  logic         win_start,
  input  logic [4:0]   win_context,
  input  logic [3:0]   win_sf,
  output logic         load_ready,
  input  logic         load_valid,
  input  logic [8:0]   load_addr,
  input  logic [63:0]  load_data,
  input  logic         load_last,

  output logic         res_valid,
  output logic [4:0]   res_context,
  output logic [3:0]   res_sf,
  output logic [9:0]   res_peak_bin,
  output logic [16:0]  res_peak_mag,
  output logic [26:0]  res_mag_sum,
  output logic [169:0] res_max0,
  output logic [169:0] res_max1,
  output logic [15:0]  res_cycles,
  output logic         busy,

  input  mbist_bus_t   bist_bus,
  output logic [1:0]   bist_fail
);

  // The last write of a pass reaches the pins six cycles after its read, so
  // the next pass starts reading seven cycles after the last read.
  localparam logic [2:0] TURNAROUND = 3'd6;

  localparam int TAG_STAGES = 6;

  // ---------------------------------------------------------------------------
  // Declarations
  // ---------------------------------------------------------------------------
  logic         next_loading;
  logic         next_ready;
  logic [4:0]   next_context;
  logic [3:0]   next_sf;
  logic         next_base;
  logic [15:0]  next_cycles;

  logic         run_valid;
  logic [4:0]   run_context;
  logic [3:0]   run_sf;
  logic         run_base;
  logic [3:0]   run_pass;
  logic [8:0]   run_count;
  logic [2:0]   run_wait;
  logic [15:0]  run_cycles;

  logic         drain_valid;
  logic [4:0]   drain_context;
  logic [3:0]   drain_sf;
  logic [15:0]  drain_cycles;

  logic         win_accept;
  logic         load_accept;
  logic         run_start;
  logic         run_last_pass;
  logic         free_buffer;

  logic         read_request;
  logic         pass_end;
  logic         drain_start;
  logic [8:0]   half_last;
  logic [8:0]   read_addr;
  logic         read_buffer;
  logic [3:0]   scale_shift;
  logic [4:0]   mask_shift;
  logic [8:0]   twiddle_index;

  logic [TAG_STAGES-1:0] tag_valid;
  logic [TAG_STAGES-1:0] tag_last;
  logic [TAG_STAGES-1:0] tag_first;
  logic [TAG_STAGES-1:0] tag_final;
  logic [TAG_STAGES-1:0] tag_source;
  logic [8:0]   tag_count [TAG_STAGES];
  logic [3:0]   tag_sf    [TAG_STAGES];
  logic [8:0]   tag_twiddle [2];
  logic         pipe_active;
  logic         pipe_clk;

  logic         write_request;
  logic         write_buffer;
  logic [8:0]   write_addr;
  logic [63:0]  write_data;

  logic [1:0]   ram_men;
  logic [1:0]   ram_wen;
  logic [1:0][8:0]  ram_addr;
  logic [1:0][63:0] ram_din;
  logic [63:0]  ram_dout [2];

  logic [1:0]   collar_en;
  logic [1:0]   collar_men;
  logic [1:0]   collar_wen;
  logic [8:0]   collar_addr [2];
  logic [63:0]  collar_din  [2];

  logic [63:0]        butterfly_word;
  logic signed [15:0] twiddle_re;
  logic signed [15:0] twiddle_im;
  logic [31:0]        even_now;
  logic [31:0]        even_held;
  logic [31:0]        odd_now;
  logic [31:0]        odd_held;

  logic [8:0]   mag_addr;
  logic [9:0]   mag_position;
  logic         mag_valid;
  logic         mag_first;
  logic         mag_final;
  logic [8:0]   mag_bin_even;
  logic [9:0]   mag_bin_odd;
  logic [8:0]   mag_gray;
  logic [31:0]  mag_even;

  logic         maxima_done;
  logic [16:0]  peak_mag;
  logic [9:0]   peak_bin;
  logic [26:0]  mag_sum;
  logic [169:0] max0;
  logic [169:0] max1;
  logic [169:0] field_mask;

  function automatic logic [15:0] count_up(input logic [15:0] value);
    return (value == 16'hFFFF) ? value : value + 16'd1;
  endfunction

  function automatic logic [9:0] reverse_bins(input logic [9:0] value, input logic [3:0] sf);
    logic [9:0] mirrored;
    for (int i = 0; i < 10; i++) begin
      mirrored[i] = value[9-i];
    end
    return mirrored >> (4'd10 - sf);
  endfunction

  function automatic logic [9:0] prefix_xor(input logic [9:0] value);
    logic [9:0] result;
    result[0] = value[0];
    for (int i = 1; i < 10; i++) begin
      result[i] = result[i-1] ^ value[i];
    end
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Window slots
  // ---------------------------------------------------------------------------
  // A window is loaded into the next slot, runs its passes in the run slot and
  // waits for its results in the drain slot. The next window may load while
  // the run slot is in its last pass, or in the turnaround before it, because
  // the last pass reads only one buffer.
  assign run_last_pass = (run_pass == (run_sf - 4'd1));
  assign load_ready    = !next_loading && !next_ready && (!run_valid || run_last_pass);
  assign free_buffer   = run_valid && (run_base ^ run_sf[0]);
  assign win_accept    = win_start && load_ready;
  assign load_accept   = load_valid && next_loading;
  assign run_start     = next_ready && !run_valid;
  assign busy          = next_loading || next_ready || run_valid || drain_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_loading <= 1'b0;
      next_ready   <= 1'b0;
      next_context <= '0;
      next_sf      <= '0;
      next_base    <= 1'b0;
      next_cycles  <= '0;
    end else begin
      if (win_accept) begin
        next_loading <= 1'b1;
        next_context <= win_context;
        next_sf      <= win_sf;
        next_base    <= free_buffer;
        next_cycles  <= 16'd1;
      end else begin
        if (next_loading || next_ready) begin
          next_cycles <= count_up(next_cycles);
        end
        if (load_accept && load_last) begin
          next_loading <= 1'b0;
          next_ready   <= 1'b1;
        end
        if (run_start) begin
          next_ready <= 1'b0;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Pass sequencer
  // ---------------------------------------------------------------------------
  // Read j of a pass fetches word j/2, or word j/2 + N/4 for odd j, and its
  // results go to word j of the other buffer.
  assign read_request  = run_valid && (run_wait == 3'd0);
  assign half_last     = 9'((10'd1 << (run_sf - 4'd1)) - 10'd1);
  assign pass_end      = (run_count == half_last);
  assign drain_start   = read_request && pass_end && run_last_pass;
  assign read_addr     = {1'b0, run_count[8:1]} | (9'(run_count[0]) << (run_sf - 4'd2));
  assign read_buffer   = run_base ^ run_pass[0];
  assign scale_shift   = 4'd10 - run_sf;
  assign mask_shift    = {1'b0, run_pass} + {1'b0, scale_shift};
  assign twiddle_index = 9'(read_addr << scale_shift) & (9'h1FF << mask_shift);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_valid   <= 1'b0;
      run_context <= '0;
      run_sf      <= '0;
      run_base    <= 1'b0;
      run_pass    <= '0;
      run_count   <= '0;
      run_wait    <= '0;
      run_cycles  <= '0;
    end else if (run_start) begin
      run_valid   <= 1'b1;
      run_context <= next_context;
      run_sf      <= next_sf;
      run_base    <= next_base;
      run_pass    <= '0;
      run_count   <= '0;
      run_wait    <= '0;
      run_cycles  <= count_up(next_cycles);
    end else if (run_valid) begin
      run_cycles <= count_up(run_cycles);
      if (!read_request) begin
        run_wait <= run_wait - 3'd1;
      end else if (!pass_end) begin
        run_count <= run_count + 9'd1;
      end else if (run_last_pass) begin
        run_count <= '0;
        run_valid <= 1'b0;
      end else begin
        run_count <= '0;
        run_pass  <= run_pass + 4'd1;
        run_wait  <= TURNAROUND;
      end
    end
  end

  // Drain slot
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      drain_valid   <= 1'b0;
      drain_context <= '0;
      drain_sf      <= '0;
      drain_cycles  <= '0;
    end else if (drain_start) begin
      drain_valid   <= 1'b1;
      drain_context <= run_context;
      drain_sf      <= run_sf;
      drain_cycles  <= count_up(run_cycles);
    end else if (drain_valid) begin
      drain_cycles <= count_up(drain_cycles);
      if (res_valid) begin
        drain_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read tags
  // ---------------------------------------------------------------------------
  // Stage 0 of the tags is loaded with the read address, so stage s belongs to
  // the read that was at the macro pins s cycles ago.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid <= '0;
    end else begin
      tag_valid <= {tag_valid[TAG_STAGES-2:0], read_request};
    end
  end

  // The tags, the twiddles, the butterfly and the magnitude inputs are
  // clocked only while a read is on its way through them.
  assign pipe_active = read_request || (tag_valid != '0);

  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (pipe_active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    tag_last       <= {tag_last[TAG_STAGES-2:0], run_last_pass};
    tag_first      <= {tag_first[TAG_STAGES-2:0], (run_count == 9'd0)};
    tag_final      <= {tag_final[TAG_STAGES-2:0], pass_end};
    tag_source     <= {tag_source[TAG_STAGES-2:0], read_buffer};
    tag_count[0]   <= run_count;
    tag_sf[0]      <= run_sf;
    tag_twiddle[0] <= twiddle_index;
    tag_twiddle[1] <= tag_twiddle[0];
    for (int s = 1; s < TAG_STAGES; s++) begin
      tag_count[s] <= tag_count[s-1];
      tag_sf[s]    <= tag_sf[s-1];
    end
  end

  // ---------------------------------------------------------------------------
  // Butterfly datapath
  // ---------------------------------------------------------------------------
  // Read data select
  always_ff @(posedge pipe_clk) begin
    butterfly_word <= tag_source[2] ? ram_dout[1] : ram_dout[0];
  end

  fft_twiddle u_twiddle (
    .clk        (pipe_clk),
    .index      (tag_twiddle[1]),
    .odd        (tag_count[1][0]),
    .last_pass  (tag_last[1]),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im)
  );

  fft_butterfly u_butterfly (
    .clk        (pipe_clk),
    .word       (butterfly_word),
    .twiddle_re (twiddle_re),
    .twiddle_im (twiddle_im),
    .even_now   (even_now),
    .even_held  (even_held),
    .odd_now    (odd_now),
    .odd_held   (odd_held)
  );

  // Write-back
  // An even read completes the word of both even outputs one cycle after it,
  // when the odd partner's sum arrives. An odd read completes the word of both
  // odd outputs as its own product leaves the multiplier.
  assign write_request = tag_valid[5] && !tag_last[5];
  assign write_buffer  = !tag_source[5];
  assign write_addr    = tag_count[5];
  assign write_data    = tag_count[5][0] ? {odd_now, odd_held} : {even_now, even_held};

  // ---------------------------------------------------------------------------
  // Memory ports
  // ---------------------------------------------------------------------------
  // A pass reads one buffer and writes the other, and a load only writes the
  // buffer that no pass is using, so a macro never sees two requests at once.
  for (genvar b = 0; b < 2; b++) begin : g_port
    logic read_hit;
    logic write_hit;
    logic load_hit;
    logic port_clk;

    assign read_hit  = read_request && (read_buffer == 1'(b));
    assign write_hit = write_request && (write_buffer == 1'(b));
    assign load_hit  = load_accept && (next_base == 1'(b));

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        ram_men[b] <= 1'b0;
        ram_wen[b] <= 1'b0;
      end else begin
        ram_men[b] <= read_hit || write_hit || load_hit;
        ram_wen[b] <= write_hit || load_hit;
      end
    end

    clock_gate u_port_gate (
      .clk         (clk),
      .enable      (read_hit || write_hit || load_hit),
      .test_enable (scan_en),
      .gated_clk   (port_clk)
    );

    always_ff @(posedge port_clk) begin
      if (write_hit) begin
        ram_addr[b] <= write_addr;
        ram_din[b]  <= write_data;
      end else if (load_hit) begin
        ram_addr[b] <= load_addr;
        ram_din[b]  <= load_data;
      end else begin
        ram_addr[b] <= read_addr;
      end
    end
  end

  // Ping buffer
  sram_512x64 u_ram_ping (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (ram_men[0]),
    .wen       (ram_wen[0]),
    .addr      (ram_addr[0]),
    .din       (ram_din[0]),
    .dout      (ram_dout[0]),
    .bist_en   (collar_en[0]),
    .bist_men  (collar_men[0]),
    .bist_wen  (collar_wen[0]),
    .bist_addr (collar_addr[0]),
    .bist_din  (collar_din[0])
  );

  mbist_collar #(
    .DATA_BITS (64),
    .ADDR_BITS (9),
    .DEPTH     (512)
  ) u_collar_ping (
    .clk       (clk),
    .bus       (bist_bus),
    .dout      (ram_dout[0]),
    .bist_en   (collar_en[0]),
    .bist_men  (collar_men[0]),
    .bist_wen  (collar_wen[0]),
    .bist_addr (collar_addr[0]),
    .bist_din  (collar_din[0]),
    .fail      (bist_fail[0])
  );

  // Pong buffer
  sram_512x64 u_ram_pong (
    .clk       (clk),
    .test_mode (test_mode),
    .scan_en   (scan_en),
    .men       (ram_men[1]),
    .wen       (ram_wen[1]),
    .addr      (ram_addr[1]),
    .din       (ram_din[1]),
    .dout      (ram_dout[1]),
    .bist_en   (collar_en[1]),
    .bist_men  (collar_men[1]),
    .bist_wen  (collar_wen[1]),
    .bist_addr (collar_addr[1]),
    .bist_din  (collar_din[1])
  );

  mbist_collar #(
    .DATA_BITS (64),
    .ADDR_BITS (9),
    .DEPTH     (512)
  ) u_collar_pong (
    .clk       (clk),
    .bus       (bist_bus),
    .dout      (ram_dout[1]),
    .bist_en   (collar_en[1]),
    .bist_men  (collar_men[1]),
    .bist_wen  (collar_wen[1]),
    .bist_addr (collar_addr[1]),
    .bist_din  (collar_din[1]),
    .fail      (bist_fail[1])
  );

  // ---------------------------------------------------------------------------
  // Last pass
  // ---------------------------------------------------------------------------
  // Butterfly a yields positions 2a and 2a + 1, whose bins differ only in the
  // top bit. The Gray-inverse bits of the even bin are the prefix XOR of its
  // position, reversed like the bin itself.
  assign mag_addr     = {1'b0, tag_count[5][8:1]} | (9'(tag_count[5][0]) << (tag_sf[5] - 4'd2));
  assign mag_position = {mag_addr, 1'b0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mag_valid <= 1'b0;
      mag_first <= 1'b0;
      mag_final <= 1'b0;
    end else begin
      mag_valid <= tag_valid[5] && tag_last[5];
      mag_first <= tag_first[5];
      mag_final <= tag_final[5];
    end
  end

  always_ff @(posedge pipe_clk) begin
    mag_bin_even <= 9'(reverse_bins(mag_position, tag_sf[5]));
    mag_bin_odd  <= reverse_bins(mag_position, tag_sf[5]) | (10'd1 << (tag_sf[5] - 4'd1));
    mag_gray     <= 9'(reverse_bins(prefix_xor(mag_position), tag_sf[5]));
    mag_even     <= even_held;
  end

  fft_maxima u_maxima (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (mag_valid),
    .in_first    (mag_first),
    .in_final    (mag_final),
    .in_bin_even (mag_bin_even),
    .in_bin_odd  (mag_bin_odd),
    .in_gray     (mag_gray),
    .in_even     (mag_even),
    .in_odd      (odd_held),
    .done        (maxima_done),
    .peak_mag    (peak_mag),
    .peak_bin    (peak_bin),
    .mag_sum     (mag_sum),
    .max0        (max0),
    .max1        (max1)
  );

  // ---------------------------------------------------------------------------
  // Results
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < 10; b++) begin : g_mask
    assign field_mask[17*b +: 17] = {17{(4'(b) < drain_sf)}};
  end

  logic result_clk;

  clock_gate u_result_gate (
    .clk         (clk),
    .enable      (maxima_done),
    .test_enable (scan_en),
    .gated_clk   (result_clk)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      res_valid <= 1'b0;
    end else begin
      res_valid <= maxima_done;
    end
  end

  always_ff @(posedge result_clk or negedge rst_n) begin
    if (!rst_n) begin
      res_context  <= '0;
      res_sf       <= '0;
      res_peak_bin <= '0;
      res_peak_mag <= '0;
      res_mag_sum  <= '0;
      res_max0     <= '0;
      res_max1     <= '0;
      res_cycles   <= '0;
    end else begin
      res_context  <= drain_context;
      res_sf       <= drain_sf;
      res_peak_bin <= peak_bin;
      res_peak_mag <= peak_mag;
      res_mag_sum  <= mag_sum;
      res_max0     <= max0 & field_mask;
      res_max1     <= max1 & field_mask;
      res_cycles   <= count_up(drain_cycles);
    end
  end

endmodule
