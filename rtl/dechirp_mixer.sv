// ============================================================================
// dechirp_mixer.sv
// Sample times conjugate chirp, rounded to 16 bits
// ============================================================================

module dechirp_mixer
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic signed [7:0]  sample_i,
  input  logic signed [7:0]  sample_q,
  input  logic signed [12:0] cosine,
  input  logic signed [12:0] sine,
  output logic signed [15:0] re,
  output logic signed [15:0] im
);

  logic signed [20:0] i_cos;
  logic signed [20:0] q_sin;
  logic signed [20:0] q_cos;
  logic signed [20:0] i_sin;
  logic signed [20:0] re_sum;
  logic signed [20:0] im_sum;

  // Products
  always_ff @(posedge clk) begin
    i_cos <= sample_i * cosine;
    q_sin <= sample_q * sine;
    q_cos <= sample_q * cosine;
    i_sin <= sample_i * sine;
  end

  // Sums and rounding
  // Each product is within 2^18, so the sums fit 21 bits and the results 16.
  assign re_sum = i_cos + q_sin + 21'sd16;
  assign im_sum = q_cos - i_sin + 21'sd16;

  always_ff @(posedge clk) begin
    re <= 16'(re_sum >>> 5);
    im <= 16'(im_sum >>> 5);
  end

endmodule
