// ============================================================================
// fft_maxima.sv
// Bin magnitudes, peak, sum and per-bit maxima
// ============================================================================

module fft_maxima (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         in_valid,
  input  logic         in_first,
  input  logic         in_final,
  input  logic [8:0]   in_bin_even,
  input  logic [9:0]   in_bin_odd,
  input  logic [8:0]   in_gray,
  input  logic [31:0]  in_even,
  input  logic [31:0]  in_odd,

  output logic         done,
  output logic [16:0]  peak_mag,
  output logic [9:0]   peak_bin,
  output logic [26:0]  mag_sum,
  output logic [169:0] max0,
  output logic [169:0] max1
);

  logic [2:0]  stage_valid;
  logic [2:0]  stage_first;
  logic [2:0]  stage_final;
  logic [1:0][8:0] bin_even;
  logic [1:0][9:0] bin_odd;
  logic [1:0][8:0] gray;
  logic [9:0]  odd_side;

  logic [15:0] abs_even_re;
  logic [15:0] abs_even_im;
  logic [15:0] abs_odd_re;
  logic [15:0] abs_odd_im;
  logic [16:0] mag_even;
  logic [16:0] mag_odd;

  logic [16:0] pair_mag;
  logic [9:0]  pair_bin;
  logic [17:0] pair_sum;
  logic        pair_wins;

  function automatic logic [15:0] absolute(input logic [15:0] value);
    return value[15] ? (~value + 16'd1) : value;
  endfunction

  function automatic logic [16:0] fold(input logic [15:0] re, input logic [15:0] im);
    logic [15:0] larger;
    logic [15:0] smaller;
    larger  = (re > im) ? re : im;
    smaller = (re > im) ? im : re;
    return {1'b0, larger} + {2'b00, 15'(smaller >> 1)};
  endfunction

  // Stage flags
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage_valid <= '0;
      stage_first <= '0;
      stage_final <= '0;
      done        <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], in_valid};
      stage_first <= {stage_first[1:0], in_first};
      stage_final <= {stage_final[1:0], in_final};
      done        <= stage_valid[2] && stage_final[2];
    end
  end

  // Stage clocks, each opened by the valid flag of its input
  logic [3:0] stage_open;
  logic [3:0] stage_clk;

  assign stage_open = {stage_valid, in_valid};

  for (genvar s = 0; s < 4; s++) begin : g_stage_gate
    clock_gate u_gate (
      .clk         (clk),
      .enable      (stage_open[s]),
      .test_enable (scan_en),
      .gated_clk   (stage_clk[s])
    );
  end

  always_ff @(posedge stage_clk[0]) begin
    bin_even[0] <= in_bin_even;
    bin_odd[0]  <= in_bin_odd;
    gray[0]     <= in_gray;
  end

  always_ff @(posedge stage_clk[1]) begin
    bin_even[1] <= bin_even[0];
    bin_odd[1]  <= bin_odd[0];
    gray[1]     <= gray[0];
  end

  // Absolute values
  always_ff @(posedge stage_clk[0]) begin
    abs_even_re <= absolute(in_even[15:0]);
    abs_even_im <= absolute(in_even[31:16]);
    abs_odd_re  <= absolute(in_odd[15:0]);
    abs_odd_im  <= absolute(in_odd[31:16]);
  end

  // Magnitudes
  always_ff @(posedge stage_clk[1]) begin
    mag_even <= fold(abs_even_re, abs_even_im);
    mag_odd  <= fold(abs_odd_re, abs_odd_im);
  end

  // Per-bit maxima
  // The two points of a butterfly differ only in the top bin bit, so every
  // Gray-inverse bit differs too and each maximum takes exactly one of them.
  // Bit 9 of the even bin and of its Gray inverse is always 0.
  assign odd_side = {1'b0, gray[1]};

  for (genvar b = 0; b < 10; b++) begin : g_bit
    logic [16:0] candidate0;
    logic [16:0] candidate1;

    assign candidate0 = odd_side[b] ? mag_odd : mag_even;
    assign candidate1 = odd_side[b] ? mag_even : mag_odd;

    always_ff @(posedge stage_clk[2]) begin
      if (stage_first[1] || (candidate0 > max0[17*b +: 17])) begin
        max0[17*b +: 17] <= candidate0;
      end
      if (stage_first[1] || (candidate1 > max1[17*b +: 17])) begin
        max1[17*b +: 17] <= candidate1;
      end
    end
  end

  // Pair winner
  // The odd point has the higher bin, so it wins only when strictly larger.
  assign pair_wins = (mag_odd > mag_even);

  always_ff @(posedge stage_clk[2]) begin
    pair_mag <= pair_wins ? mag_odd : mag_even;
    pair_bin <= pair_wins ? bin_odd[1] : {1'b0, bin_even[1]};
    pair_sum <= {1'b0, mag_even} + {1'b0, mag_odd};
  end

  // Peak and sum
  always_ff @(posedge stage_clk[3]) begin
    if (stage_first[2] || (pair_mag > peak_mag) || ((pair_mag == peak_mag) && (pair_bin < peak_bin))) begin
      peak_mag <= pair_mag;
      peak_bin <= pair_bin;
    end
    mag_sum <= (stage_first[2] ? 27'd0 : mag_sum) + {9'd0, pair_sum};
  end

endmodule
