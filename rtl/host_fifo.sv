// ============================================================================
// host_fifo.sv
// 64-byte record FIFO, written in clk
// ============================================================================

module host_fifo
  import demod_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       scan_en,
  input  logic       link_up,
  input  logic       wr_en,
  input  logic [7:0] wr_data,
  output logic [6:0] free,
  input  logic [6:0] read_count,
  output logic       empty,
  output logic [7:0] head_byte
);

  logic [63:0][7:0] bytes;
  logic [6:0] write_count;
  logic [6:0] write_next;
  logic       accept;

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------
  // While the host link is down the FIFO is emptied and shows no free space,
  // so no record is taken that the link cannot send.
  assign accept     = wr_en && (free != 7'd0);
  assign write_next = write_count + (accept ? 7'd1 : 7'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_count <= 7'd0;
      free        <= 7'd0;
    end else if (!link_up) begin
      write_count <= 7'd0;
      free        <= 7'd0;
    end else begin
      write_count <= write_next;
      free        <= 7'd64 - (write_next - read_count);
    end
  end

  // One gate for each entry, since a write loads exactly one of them
  for (genvar entry = 0; entry < 64; entry++) begin : g_entry
    logic entry_clk;

    clock_gate u_gate (
      .clk         (clk),
      .enable      (accept && (write_count[5:0] == 6'(entry))),
      .test_enable (scan_en),
      .gated_clk   (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      bytes[entry] <= wr_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Read port
  // ---------------------------------------------------------------------------
  // read_count comes from hclk registers. Both clocks share their edges, so
  // these are single-cycle paths in each direction.
  assign empty     = (write_count == read_count);
  assign head_byte = bytes[read_count[5:0]];

endmodule
