// ============================================================================
// ctrl_timestamp.sv
// PPS count and core clock cycles since PPS
// ============================================================================

module ctrl_timestamp
  import demod_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        pps,
  output logic [31:0] timestamp
);

  logic        pps_sync;
  logic        pps_seen;
  logic        pps_rise;
  logic [4:0]  pps_count;
  logic [26:0] cycles;

  // The synchronizer and the edge flop reset high, so a PPS pulse already
  // high when the reset ends is not taken as an edge.
  synchronizer #(
    .RESET_VALUE (1'b1)
  ) u_pps_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (pps),
    .q     (pps_sync)
  );

  assign pps_rise = pps_sync && !pps_seen;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      pps_seen  <= 1'b1;
      pps_count <= 5'd0;
      cycles    <= 27'd0;
    end else begin
      pps_seen <= pps_sync;
      if (pps_rise) begin
        pps_count <= pps_count + 5'd1;
        cycles    <= 27'd0;
      end else if (cycles != '1) begin
        cycles <= cycles + 27'd1;
      end
    end
  end

  assign timestamp = {pps_count, cycles};

endmodule
