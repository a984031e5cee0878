// ============================================================================
// dechirp.sv
// Window reads and two dechirp lanes into the transform
// ============================================================================

module dechirp
  import demod_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       scan_en,

  input  logic                       win_start,
  input  logic [2:0]                 win_channel,
  // The buffer address wraps at 2,048 samples and SF is taken modulo 4, so
  // the upper bits of these two are not read.
  // verilator lint_off UNUSEDSIGNAL
  input  logic [3:0]                 win_sf,
  input  logic [15:0]                win_first,
  // verilator lint_on UNUSEDSIGNAL
  input  logic [19:0]                win_freq,

  output logic [CHANNELS-1:0]        buf_rd_en,
  output logic [8:0]                 buf_rd_addr,
  input  logic [CHANNELS*64-1:0]     buf_rd_data,

  output logic                       load_valid,
  output logic [8:0]                 load_addr,
  output logic [63:0]                load_data,
  output logic                       load_last
);

  // Delays from the cycle in which the phase of point i enters the lanes.
  // The CORDIC takes seven cycles, and lane B picks its sample one cycle
  // before the mixer, lane A two.
  localparam int PICK_DELAY = 5;
  localparam int LOAD_DELAY = 9;

  // ---------------------------------------------------------------------------
  // Window parameters
  // ---------------------------------------------------------------------------
  logic [2:0]  channel;
  logic [1:0]  sf_index;
  logic [10:0] first;
  logic [19:0] freq;
  logic        start;
  logic [2:0]  start_delay;
  logic [3:0]  start_taps;

  logic        window_clk;

  clock_gate u_window_gate (
    .clk         (clk),
    .enable      (win_start),
    .test_enable (scan_en),
    .gated_clk   (window_clk)
  );

  // win_sf 7 to 10 maps to 0 to 3 as its low bits plus one.
  always_ff @(posedge window_clk) begin
    channel  <= win_channel;
    sf_index <= win_sf[1:0] + 2'd1;
    first    <= win_first[10:0];
    freq     <= win_freq;
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start       <= 1'b0;
      start_delay <= '0;
    end else begin
      start       <= win_start;
      start_delay <= {start_delay[1:0], start};
    end
  end

  assign start_taps = {start_delay, start};

  // ---------------------------------------------------------------------------
  // Window sizes
  // ---------------------------------------------------------------------------
  logic [8:0]  half_last;
  logic [8:0]  quarter_words;
  logic [7:0]  words_last;
  logic [19:0] delta_increment;
  logic [19:0] delta_b;
  logic [19:0] theta_b;

  assign half_last       = 9'((10'd64 << sf_index) - 10'd1);
  assign quarter_words   = 9'd16 << sf_index;
  assign words_last      = 8'((9'd16 << sf_index) - {8'd0, first[1:0] == 2'd0});

  // ---------------------------------------------------------------------------
  // Phase start values
  // ---------------------------------------------------------------------------
  // Lane A starts at n = 0 and lane B at n = N/2, where the square term and
  // the n * 2^19 term vanish modulo 2^20. The two phase steps differ by 2^19.
  assign delta_increment = 20'd1 << (5'd13 - {3'd0, sf_index});
  assign delta_b         = freq + (20'd1 << (5'd12 - {3'd0, sf_index}));
  assign theta_b         = freq << (5'd6 + {3'd0, sf_index});

  // ---------------------------------------------------------------------------
  // Buffer reads
  // ---------------------------------------------------------------------------
  // Stream A reads in phase 0 and stream B in phase 1 of every four cycles,
  // so each buffer sees two reads in four cycles and one pending link write
  // waits two cycles at most. The first read is put off by three cycles less
  // the start offset, so that every word lands just before its first pick.
  logic        read_start;
  logic        read_busy;
  logic [1:0]  read_phase;
  logic [8:0]  read_word;
  logic [7:0]  read_left;
  logic        read_issue;

  assign read_start = start_taps[~first[1:0]];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_busy  <= 1'b0;
      read_phase <= '0;
      read_word  <= '0;
      read_left  <= '0;
    end else if (read_start) begin
      read_busy  <= 1'b1;
      read_phase <= '0;
      read_word  <= first[10:2];
      read_left  <= words_last;
    end else if (read_busy) begin
      read_phase <= read_phase + 2'd1;
      if (read_phase == 2'd3) begin
        read_word <= read_word + 9'd1;
        read_left <= read_left - 8'd1;
        if (read_left == '0) begin
          read_busy <= 1'b0;
        end
      end
    end
  end

  assign read_issue = read_busy & ~read_phase[1];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      buf_rd_en   <= '0;
      buf_rd_addr <= '0;
    end else begin
      buf_rd_en <= '0;
      if (read_issue) begin
        buf_rd_en[channel] <= 1'b1;
        buf_rd_addr        <= read_phase[0] ? read_word + quarter_words : read_word;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read data capture
  // ---------------------------------------------------------------------------
  // Read data is at the wrapper's dout two cycles after buf_rd_en, and the
  // stream B read replaces it in the next cycle, so each word is taken in
  // exactly that cycle.
  logic [2:0]  fetch_valid;
  logic [2:0]  fetch_stream;
  logic [63:0] fetched_word;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_valid  <= '0;
      fetch_stream <= '0;
    end else begin
      fetch_valid  <= {fetch_valid[1:0], read_issue};
      fetch_stream <= {fetch_stream[1:0], read_phase[0]};
    end
  end

  // Channel select with constant slices only, so that every tool reads the
  // same multiplexer (a computed slice base is a signed shift to some).
  always_comb begin
    fetched_word = 64'd0;
    for (int c = 0; c < CHANNELS; c++) begin
      if (channel == 3'(c)) begin
        fetched_word = buf_rd_data[64*c +: 64];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Point sequence
  // ---------------------------------------------------------------------------
  logic                  phase_run;
  logic [8:0]            phase_left;
  logic [LOAD_DELAY-2:0] run_delay;
  logic [LOAD_DELAY-2:0] last_delay;
  logic                  pick_run;
  logic                  lanes_active;
  logic [1:0]            pick_position_a;
  logic [1:0]            pick_position_b;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_run  <= 1'b0;
      phase_left <= '0;
    end else if (start_delay[1]) begin
      phase_run  <= 1'b1;
      phase_left <= half_last;
    end else if (phase_run) begin
      phase_left <= phase_left - 9'd1;
      if (phase_left == '0) begin
        phase_run <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      run_delay  <= '0;
      last_delay <= '0;
    end else begin
      run_delay  <= {run_delay[LOAD_DELAY-3:0], phase_run};
      last_delay <= {last_delay[LOAD_DELAY-3:0], phase_run && phase_left == '0};
    end
  end

  assign pick_run = run_delay[PICK_DELAY-1];

  // The lanes' pipelines run from the first phase to the last load word.
  assign lanes_active = phase_run | (|run_delay);

  // The pick position starts at the first sample's place in its word.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pick_position_a <= '0;
      pick_position_b <= '0;
    end else begin
      pick_position_b <= pick_position_a;
      if (start) begin
        pick_position_a <= first[1:0];
      end else if (pick_run) begin
        pick_position_a <= pick_position_a + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Lanes
  // ---------------------------------------------------------------------------
  logic [15:0] re_a;
  logic [15:0] im_a;
  logic [15:0] re_b;
  logic [15:0] im_b;

  dechirp_lane #(
    .EARLY_PICK (1'b1)
  ) u_lane_a (
    .clk             (clk),
    .scan_en         (scan_en),
    .active          (lanes_active),
    .capture         (fetch_valid[2] & ~fetch_stream[2]),
    .word            (fetched_word),
    .pick_position   (pick_position_a),
    .phase_load      (start_delay[1]),
    .phase_step      (phase_run),
    .theta_init      (20'd0),
    .delta_init      (delta_b ^ 20'h80000),
    .delta_increment (delta_increment),
    .re              (re_a),
    .im              (im_a)
  );

  dechirp_lane #(
    .EARLY_PICK (1'b0)
  ) u_lane_b (
    .clk             (clk),
    .scan_en         (scan_en),
    .active          (lanes_active),
    .capture         (fetch_valid[2] & fetch_stream[2]),
    .word            (fetched_word),
    .pick_position   (pick_position_b),
    .phase_load      (start_delay[1]),
    .phase_step      (phase_run),
    .theta_init      (theta_b),
    .delta_init      (delta_b),
    .delta_increment (delta_increment),
    .re              (re_b),
    .im              (im_b)
  );

  assign load_data = {im_b, re_b, im_a, re_a};

  // ---------------------------------------------------------------------------
  // Load port
  // ---------------------------------------------------------------------------
  // Words of a window come without gaps, so a word after an idle cycle is
  // word 0.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      load_valid <= 1'b0;
      load_last  <= 1'b0;
      load_addr  <= '0;
    end else begin
      load_valid <= run_delay[LOAD_DELAY-2];
      load_last  <= last_delay[LOAD_DELAY-2];
      if (run_delay[LOAD_DELAY-2]) begin
        load_addr <= load_valid ? load_addr + 9'd1 : '0;
      end
    end
  end

endmodule
