// ============================================================================
// dec_hamming.sv
// Soft-decision codeword decode over all sixteen nibbles
// ============================================================================

module dec_hamming
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        start,
  input  logic [2:0]  code_rate,
  input  logic [47:0] llr,
  output logic        done,
  output logic [3:0]  nibble,
  output logic signed [9:0] metric
);

  // ---------------------------------------------------------------------------
  // Candidate sequence
  // ---------------------------------------------------------------------------
  logic       running;
  logic [3:0] candidate;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running   <= 1'b0;
      candidate <= 4'd0;
    end else if (start) begin
      running   <= 1'b1;
      candidate <= 4'd0;
    end else if (running) begin
      candidate <= candidate + 4'd1;
      if (candidate == 4'd15) begin
        running <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Codeword and correlation of one candidate
  // ---------------------------------------------------------------------------
  logic [7:0]        codeword;
  logic [7:0]        used;
  logic signed [9:0] score;

  always_comb begin
    codeword[3:0] = candidate;
    codeword[4]   = (code_rate == 3'd1) ? ^candidate : (candidate[0] ^ candidate[1] ^ candidate[2]);
    codeword[5]   = candidate[1] ^ candidate[2] ^ candidate[3];
    codeword[6]   = candidate[0] ^ candidate[1] ^ candidate[3];
    codeword[7]   = candidate[0] ^ candidate[2] ^ candidate[3];
  end

  always_comb begin
    for (int j = 0; j < 8; j++) begin
      used[j] = (j < 4 + int'(code_rate));
    end
  end

  always_comb begin
    score = 10'sd0;
    for (int j = 0; j < 8; j++) begin
      if (used[j]) begin
        if (codeword[j]) begin
          score = score - 10'(signed'(llr[6*j +: 6]));
        end else begin
          score = score + 10'(signed'(llr[6*j +: 6]));
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Best candidate, lowest nibble among equals
  // ---------------------------------------------------------------------------
  logic              score_valid;
  logic              score_first;
  logic              score_last;
  logic [3:0]        score_nibble;
  logic signed [9:0] score_value;
  logic signed [9:0] best;

  assign metric = best;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      score_valid <= 1'b0;
      score_first <= 1'b0;
      score_last  <= 1'b0;
      done        <= 1'b0;
    end else begin
      score_valid <= running;
      score_first <= running && (candidate == 4'd0);
      score_last  <= running && (candidate == 4'd15);
      done        <= score_last;
    end
  end

  logic score_clk;
  logic best_clk;

  clock_gate u_score_gate (
    .clk         (clk),
    .enable      (running),
    .test_enable (scan_en),
    .gated_clk   (score_clk)
  );

  always_ff @(posedge score_clk) begin
    score_nibble <= candidate;
    score_value  <= score;
  end

  clock_gate u_best_gate (
    .clk         (clk),
    .enable      (score_valid),
    .test_enable (scan_en),
    .gated_clk   (best_clk)
  );

  always_ff @(posedge best_clk) begin
    if (score_first || (score_value > best)) begin
      best   <= score_value;
      nibble <= score_nibble;
    end
  end

endmodule
