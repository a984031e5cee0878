// ============================================================================
// dechirp_lane.sv
// One stream: realignment, chirp phase, CORDIC and mixer
// ============================================================================

module dechirp_lane
  import demod_pkg::*;
#(
  parameter bit EARLY_PICK = 1'b0
) (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        active,

  input  logic        capture,
  input  logic [63:0] word,
  input  logic [1:0]  pick_position,

  input  logic        phase_load,
  input  logic        phase_step,
  input  logic [19:0] theta_init,
  input  logic [19:0] delta_init,
  input  logic [19:0] delta_increment,

  output logic [15:0] re,
  output logic [15:0] im
);

  logic [63:0]        held_word;
  logic [15:0]        picked;
  logic [15:0]        sample;

  logic [19:0]        theta;
  logic [19:0]        delta;
  logic signed [12:0] cosine;
  logic signed [12:0] sine;

  logic               word_clk;
  logic               phase_clk;
  logic               pipe_clk;

  // ---------------------------------------------------------------------------
  // Word register and sample pick
  // ---------------------------------------------------------------------------
  // A word is taken in the cycle before its first sample is picked and held
  // for exactly four picks, so the reads are timed to the window's offset.
  clock_gate u_word_gate (
    .clk         (clk),
    .enable      (capture),
    .test_enable (scan_en),
    .gated_clk   (word_clk)
  );

  always_ff @(posedge word_clk) begin
    held_word <= word;
  end

  // The pick, the CORDIC and the mixer are clocked only while a window's
  // points pass through them.
  clock_gate u_pipe_gate (
    .clk         (clk),
    .enable      (active),
    .test_enable (scan_en),
    .gated_clk   (pipe_clk)
  );

  always_ff @(posedge pipe_clk) begin
    for (int k = 0; k < 4; k++) begin
      if (pick_position == 2'(k)) begin
        picked <= held_word[16*k +: 16];
      end
    end
  end

  // Lane A picks one cycle ahead of lane B, because its word arrives first.
  if (EARLY_PICK) begin : g_align
    always_ff @(posedge pipe_clk) begin
      sample <= picked;
    end
  end else begin : g_direct
    assign sample = picked;
  end

  // ---------------------------------------------------------------------------
  // Chirp phase
  // ---------------------------------------------------------------------------
  // The second difference of the phase is constant, so two adders step it
  // exactly, modulo 2^20.
  clock_gate u_phase_gate (
    .clk         (clk),
    .enable      (phase_load | phase_step),
    .test_enable (scan_en),
    .gated_clk   (phase_clk)
  );

  always_ff @(posedge phase_clk) begin
    if (phase_load) begin
      theta <= theta_init;
      delta <= delta_init;
    end else begin
      theta <= theta + delta;
      delta <= delta + delta_increment;
    end
  end

  // ---------------------------------------------------------------------------
  // Cosine and sine
  // ---------------------------------------------------------------------------
  cordic u_cordic (
    .clk    (pipe_clk),
    .angle  (theta[19:6]),
    .cosine (cosine),
    .sine   (sine)
  );

  // ---------------------------------------------------------------------------
  // Complex multiply
  // ---------------------------------------------------------------------------
  dechirp_mixer u_mixer (
    .clk      (pipe_clk),
    .sample_i (sample[7:0]),
    .sample_q (sample[15:8]),
    .cosine   (cosine),
    .sine     (sine),
    .re       (re),
    .im       (im)
  );

endmodule
