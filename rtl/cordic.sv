// ============================================================================
// cordic.sv
// Pipelined CORDIC cosine and sine of a phase
// ============================================================================

module cordic
  import demod_pkg::*;
(
  input  logic               clk,
  input  logic [13:0]        angle,
  output logic signed [12:0] cosine,
  output logic signed [12:0] sine
);

  localparam int STAGES = 6;
  localparam int STEPS  = 2;

  typedef logic signed [12:0] coord_t;
  typedef logic signed [15:0] residue_t;

  function automatic residue_t arctangent(input int iteration);
    case (iteration)
      0:       return 16'sd8192;
      1:       return 16'sd4836;
      2:       return 16'sd2555;
      3:       return 16'sd1297;
      4:       return 16'sd651;
      5:       return 16'sd326;
      6:       return 16'sd163;
      7:       return 16'sd81;
      8:       return 16'sd41;
      9:       return 16'sd20;
      10:      return 16'sd10;
      default: return 16'sd5;
    endcase
  endfunction

  // Signed width of the residue before an iteration. After iteration i the
  // residue is bounded by the larger of ATAN[i] and the previous bound less
  // ATAN[i], which gives 8192, 4836, 2555, 1297, 651, 326, 163, 82, 41, 21
  // and 11, so the upper bits of the 16-bit sums are never needed.
  function automatic int residue_bits(input int iteration);
    case (iteration)
      0:       return 15;
      1:       return 14;
      2:       return 14;
      3:       return 13;
      4:       return 12;
      5:       return 11;
      6:       return 10;
      7:       return 9;
      8:       return 8;
      9:       return 7;
      10:      return 6;
      default: return 5;
    endcase
  endfunction

  function automatic residue_t narrow(input residue_t value, input int iteration);
    int spare;
    spare = 16 - residue_bits(iteration);
    return (value <<< spare) >>> spare;
  endfunction

  // ---------------------------------------------------------------------------
  // Rotation stages
  // ---------------------------------------------------------------------------
  // 1244 is 2048 divided by the CORDIC gain, so the rotated vector reaches
  // 2048 at most and fits 13 bits.
  for (genvar stage = 0; stage < STAGES; stage++) begin : g_stage
    localparam int FIRST    = stage * STEPS;
    localparam int OUT_BITS = residue_bits(FIRST + STEPS);

    coord_t     x_in;
    coord_t     y_in;
    residue_t   z_in;
    logic [1:0] quadrant_in;
    coord_t     x_next;
    coord_t     y_next;
    residue_t   z_next;
    coord_t     x_q;
    coord_t     y_q;
    logic [1:0] quadrant_q;

    if (stage == 0) begin : g_start
      assign x_in        = 13'sd1244;
      assign y_in        = 13'sd0;
      assign z_in        = {2'b00, angle[11:0], 2'b00};
      assign quadrant_in = angle[13:12];
    end else begin : g_chain
      assign x_in        = g_stage[stage - 1].x_q;
      assign y_in        = g_stage[stage - 1].y_q;
      assign z_in        = residue_t'(g_stage[stage - 1].g_residue.z_q);
      assign quadrant_in = g_stage[stage - 1].quadrant_q;
    end

    always_comb begin
      coord_t   x_step;
      coord_t   y_step;
      residue_t z_step;

      x_next = x_in;
      y_next = y_in;
      z_next = z_in;
      for (int step = 0; step < STEPS; step++) begin
        x_step = x_next;
        y_step = y_next;
        z_step = narrow(z_next, FIRST + step);
        if (z_step[15]) begin
          x_next = x_step + (y_step >>> (FIRST + step));
          y_next = y_step - (x_step >>> (FIRST + step));
          z_next = z_step + arctangent(FIRST + step);
        end else begin
          x_next = x_step - (y_step >>> (FIRST + step));
          y_next = y_step + (x_step >>> (FIRST + step));
          z_next = z_step - arctangent(FIRST + step);
        end
      end
    end

    always_ff @(posedge clk) begin
      x_q        <= x_next;
      y_q        <= y_next;
      quadrant_q <= quadrant_in;
    end

    // The last stage decides its own rotations and passes no residue on.
    if (stage < STAGES - 1) begin : g_residue
      logic signed [OUT_BITS-1:0] z_q;

      always_ff @(posedge clk) begin
        z_q <= z_next[OUT_BITS-1:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Quadrant rotation
  // ---------------------------------------------------------------------------
  coord_t     x_last;
  coord_t     y_last;
  logic [1:0] quadrant_last;

  assign x_last        = g_stage[STAGES - 1].x_q;
  assign y_last        = g_stage[STAGES - 1].y_q;
  assign quadrant_last = g_stage[STAGES - 1].quadrant_q;

  always_ff @(posedge clk) begin
    case (quadrant_last)
      2'd0: begin
        cosine <= x_last;
        sine   <= y_last;
      end
      2'd1: begin
        cosine <= -y_last;
        sine   <= x_last;
      end
      2'd2: begin
        cosine <= -x_last;
        sine   <= -y_last;
      end
      default: begin
        cosine <= y_last;
        sine   <= -x_last;
      end
    endcase
  end

endmodule
