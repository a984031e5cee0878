// ============================================================================
// smp_rx_event.sv
// Event pulse from smp_clk into clk by toggle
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

  logic toggle;
  logic toggle_sync;
  logic toggle_seen;

  always_ff @(posedge smp_clk or negedge smp_rst_n) begin
    if (!smp_rst_n) begin
      toggle <= 1'b0;
    end else if (event_in) begin
      toggle <= ~toggle;
    end
  end

  synchronizer u_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (toggle),
    .q     (toggle_sync)
  );

  // A reset of the sample-link domain alone returns the toggle to 0. The
  // pulse is held off while enable is low, so that change is not an event.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      toggle_seen <= 1'b0;
      event_out   <= 1'b0;
    end else begin
      toggle_seen <= toggle_sync;
      event_out   <= enable && (toggle_sync != toggle_seen);
    end
  end

endmodule
