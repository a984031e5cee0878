// ============================================================================
// smp_rx_event.sv
// Event count from smp_clk into clk by Gray code
// ============================================================================

module smp_rx_event
  import demod_pkg::*;
(
  input  logic smp_clk,
  input  logic smp_rst_n,
  input  logic event_in,
  input  logic clk,
  input  logic rst_n,
  input  logic enable,
  output logic event_out
);

  localparam int COUNT_BITS = 8;

  // ---------------------------------------------------------------------------
  // Event count in the sample-link domain
  // ---------------------------------------------------------------------------
  // Events are counted rather than toggled, because the core clock can be
  // stopped while frames are dropped, and a toggle then loses every pair.
  // Events come at most every third smp_clk cycle, so one Gray bit changes at
  // a time.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_gray;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      if (event_in) begin
        count <= count + 1'b1;
      end
      count_gray <= count ^ (count >> 1);
    end
  end

  // ---------------------------------------------------------------------------
  // Count in the core clock domain
  // ---------------------------------------------------------------------------
  logic [COUNT_BITS-1:0] gray_sync;
  logic [COUNT_BITS-1:0] arrived;
  logic [COUNT_BITS-1:0] seen;

  for (genvar i = 0; i < COUNT_BITS; i++) begin : g_sync
    synchronizer u_sync (
      .clk   (clk),
      .rst_n (rst_n),
      .d     (count_gray[i]),
      .q     (gray_sync[i])
    );
  end

  always_comb begin
    arrived[COUNT_BITS-1] = gray_sync[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      arrived[i] = arrived[i+1] ^ gray_sync[i];
    end
  end

  // One pulse a cycle while events are owed. A reset of the sample-link
  // domain alone returns its count to 0; enable is low then, so the jump is
  // taken as seen and not as events.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen      <= '0;
      event_out <= 1'b0;
    end else if (!enable) begin
      seen      <= arrived;
      event_out <= 1'b0;
    end else if (arrived != seen) begin
      seen      <= seen + 1'b1;
      event_out <= 1'b1;
    end else begin
      event_out <= 1'b0;
    end
  end

endmodule
