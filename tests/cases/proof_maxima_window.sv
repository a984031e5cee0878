// ============================================================================
// proof_maxima_window.sv
// Bin maxima seen as the transform engine sees them
// ============================================================================

// The transform engine feeds the bin maxima one window at a time: the pairs
// of a window's last pass come in consecutive cycles, the first with the
// first flag and the last with the final flag, and the peak is sampled only
// while done is high. The wrapper follows the flags as the peak stage sees
// them, three cycles late. A valid pair that is neither a first pair nor
// inside a window, or a cycle without a pair inside a window, is out of
// protocol, and from then on the wrapper hides the peak. Outside done it
// shows a peak of zero. With HIDE_OUT_OF_PROTOCOL at 0 it hides the peak
// only outside done and keeps the protocol flag for a property check.
module fft_maxima_window #(
  parameter bit HIDE_OUT_OF_PROTOCOL = 1'b1
) (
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

  logic [2:0]  late_valid;
  logic [2:0]  late_first;
  logic [2:0]  late_final;
  logic        window_open;
  logic        stray;
  logic        out_of_protocol;
  logic [16:0] inner_peak_mag;
  logic [9:0]  inner_peak_bin;

  assign stray = late_valid[2] ? (!late_first[2] && !window_open) : window_open;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_valid      <= '0;
      late_first      <= '0;
      late_final      <= '0;
      window_open     <= 1'b0;
      out_of_protocol <= 1'b0;
    end else begin
      late_valid  <= {late_valid[1:0], in_valid};
      late_first  <= {late_first[1:0], in_first};
      late_final  <= {late_final[1:0], in_final};
      window_open <= late_valid[2] && !late_final[2];
      if (stray) begin
        out_of_protocol <= 1'b1;
      end
    end
  end

  fft_maxima u_maxima (
    .clk         (clk),
    .rst_n       (rst_n),
    .scan_en     (scan_en),
    .in_valid    (in_valid),
    .in_first    (in_first),
    .in_final    (in_final),
    .in_bin_even (in_bin_even),
    .in_bin_odd  (in_bin_odd),
    .in_gray     (in_gray),
    .in_even     (in_even),
    .in_odd      (in_odd),
    .done        (done),
    .peak_mag    (inner_peak_mag),
    .peak_bin    (inner_peak_bin),
    .mag_sum     (mag_sum),
    .max0        (max0),
    .max1        (max1)
  );

  logic shown;

  assign shown    = done && !(HIDE_OUT_OF_PROTOCOL && out_of_protocol);
  assign peak_mag = shown ? inner_peak_mag : 17'd0;
  assign peak_bin = shown ? inner_peak_bin : 10'd0;

endmodule
