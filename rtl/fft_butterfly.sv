// ============================================================================
// fft_butterfly.sv
// Pipelined radix-2 butterfly with twiddle multiply
// ============================================================================

module fft_butterfly (
  input  logic               clk,
  input  logic [63:0]        word,
  input  logic signed [15:0] twiddle_re,
  input  logic signed [15:0] twiddle_im,
  output logic [31:0]        even_now,
  output logic [31:0]        even_held,
  output logic [31:0]        odd_now,
  output logic [31:0]        odd_held
);

  logic signed [15:0] a_re;
  logic signed [15:0] a_im;
  logic signed [15:0] b_re;
  logic signed [15:0] b_im;

  logic signed [16:0] sum_re;
  logic signed [16:0] sum_im;
  logic signed [16:0] diff_re;
  logic signed [16:0] diff_im;

  logic signed [7:0]  w_re_high;
  logic signed [7:0]  w_im_high;
  logic signed [8:0]  w_re_low;
  logic signed [8:0]  w_im_low;

  logic signed [26:0] high_re;
  logic signed [26:0] high_im;
  logic signed [26:0] low_re;
  logic signed [26:0] low_im;

  // Input points
  assign a_re = word[15:0];
  assign a_im = word[31:16];
  assign b_re = word[47:32];
  assign b_im = word[63:48];

  // Sum and difference
  always_ff @(posedge clk) begin
    sum_re  <= {a_re[15], a_re} + {b_re[15], b_re};
    sum_im  <= {a_im[15], a_im} + {b_im[15], b_im};
    diff_re <= {a_re[15], a_re} - {b_re[15], b_re};
    diff_im <= {a_im[15], a_im} - {b_im[15], b_im};
  end

  // Even output, (u + 1) >>> 1
  assign even_now = {16'((sum_im + 17'sd1) >>> 1), 16'((sum_re + 17'sd1) >>> 1)};

  // Twiddle products
  // The 17x16 products are split at bit 8 of the twiddle so that each stage
  // holds one 17x9 product sum. The low byte is taken as unsigned.
  assign w_re_high = twiddle_re[15:8];
  assign w_im_high = twiddle_im[15:8];
  assign w_re_low  = $signed({1'b0, twiddle_re[7:0]});
  assign w_im_low  = $signed({1'b0, twiddle_im[7:0]});

  always_ff @(posedge clk) begin
    high_re <= diff_re * w_re_high - diff_im * w_im_high;
    high_im <= diff_re * w_im_high + diff_im * w_re_high;
    low_re  <= diff_re * w_re_low - diff_im * w_im_low;
    low_im  <= diff_re * w_im_low + diff_im * w_re_low;
  end

  // Odd output, (v * W + 2^14) >>> 15
  assign odd_now = {16'(((34'(high_im) <<< 8) + 34'(low_im) + 34'sd16384) >>> 15),
                    16'(((34'(high_re) <<< 8) + 34'(low_re) + 34'sd16384) >>> 15)};

  // Held outputs for the word pairing
  always_ff @(posedge clk) begin
    even_held <= even_now;
    odd_held  <= odd_now;
  end

endmodule
