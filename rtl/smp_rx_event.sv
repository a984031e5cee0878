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
  localparam logic [COUNT_BITS-1:0] WAITING_MAX = '1;

  logic [COUNT_BITS-1:0] seen_gray;

  // ---------------------------------------------------------------------------
  // Event count in the sample-link domain
  // ---------------------------------------------------------------------------
  // Events are counted rather than toggled, because the core clock can be
  // stopped while frames are dropped, and a toggle then loses every pair.
  // Events come at most every third smp_clk cycle, so one Gray bit changes at
  // a time. The count stops once 255 events wait, because one more would
  // bring it back to the core's count and every waiting event would be lost.
  logic [COUNT_BITS-1:0] count;
  logic [COUNT_BITS-1:0] count_gray;
  logic [COUNT_BITS-1:0] seen_gray_sync;
  logic [COUNT_BITS-1:0] taken;
  logic [COUNT_BITS-1:0] waiting;

  for (genvar i = 0; i < COUNT_BITS; i++) begin : g_seen_sync
    synchronizer u_sync (
      .clk   (smp_clk),
      .rst_n (smp_rst_n),
      .d     (seen_gray[i]),
      .q     (seen_gray_sync[i])
    );
  end

  always_comb begin
    taken[COUNT_BITS-1] = seen_gray_sync[COUNT_BITS-1];
    for (int i = COUNT_BITS - 2; i >= 0; i--) begin
      taken[i] = taken[i+1] ^ seen_gray_sync[i];
    end
  end

  assign waiting = count - taken;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      count      <= '0;
      count_gray <= '0;
    end else begin
      if (event_in && (waiting != WAITING_MAX)) begin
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
  // taken as seen and not as events. The count of events taken returns to
  // the sample-link domain in Gray code.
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

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seen_gray <= '0;
    end else begin
      seen_gray <= seen ^ (seen >> 1);
    end
  end

endmodule
